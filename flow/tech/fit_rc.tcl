set platform_dir $::env(PLATFORM_DIR)
set output_dir [file normalize $::env(TECH_DIR)]
set limit_pct 5.0

proc solve {matrix vector} {
  set n [llength $vector]
  for {set i 0} {$i < $n} {incr i} {
    lset matrix $i [concat [lindex $matrix $i] [lindex $vector $i]]
  }
  for {set column 0} {$column < $n} {incr column} {
    set pivot $column
    for {set row [expr {$column + 1}]} {$row < $n} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
        set pivot $row
      }
    }
    if {abs([lindex $matrix $pivot $column]) < 1e-30} {
      error "layer [lindex $::fitted $column] carries no independent length"
    }
    set swap [lindex $matrix $column]
    lset matrix $column [lindex $matrix $pivot]
    lset matrix $pivot $swap
    for {set row 0} {$row < $n} {incr row} {
      if {$row == $column} continue
      set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
      for {set k $column} {$k <= $n} {incr k} {
        lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
      }
    }
  }
  set result {}
  for {set i 0} {$i < $n} {incr i} {
    lappend result [expr {[lindex $matrix $i $n] / [lindex $matrix $i $i]}]
  }
  return $result
}

# routed design
source $platform_dir/liberty_suppressions.tcl
foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*] {
  read_liberty $file
}
foreach file [glob -nocomplain $platform_dir/lib/NLDM/fakeram7_64x256.lib $platform_dir/lib/NLDM/fakeregfile_64x64.lib] {
  read_liberty $file
}
read_db $::env(ROUTED_ODB)
source $output_dir/rc.tcl

# extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output_dir/rc_fit.spef
read_spef $output_dir/rc_fit.spef

# samples
# Each signal net gives its routed length on every layer, its via count on
# every cut layer, and its extracted wire resistance and capacitance.
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set samples {}
set total_length {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$db_net getWire] eq "NULL"} continue
  set lengths {}
  set via_resistance 0.0
  set index 0
  foreach amount [drt::route_layer_lengths [$db_net getWire]] {
    set layer [lindex [$tech getLayers] $index]
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING" && $amount > 0} {
      dict set lengths $name [expr {double($amount) / $micron}]
      dict incr total_length $name $amount
    } elseif {[$layer getType] eq "CUT" && $amount > 0} {
      if {[dict exists $::tech::via_resistance $name]} {
        set via_resistance [expr {$via_resistance + $amount * [dict get $::tech::via_resistance $name]}]
      }
    }
    incr index
  }
  if {![dict size $lengths]} continue
  set resistance [expr {[rsz::sum_parasitic_network_resist $net] / 1000.0 - $via_resistance}]
  set capacitance [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
  lappend samples [list $lengths $resistance $capacitance]
}

# layers to fit
# Layers with under 1% of the routed length keep their kit values, since the
# fit cannot separate them from their neighbours.
set all_length [tcl::mathop::+ {*}[dict values $total_length]]
set fitted {}
dict for {name amount} $total_length {
  if {$amount > 0.01 * $all_length} {
    lappend fitted $name
  }
}

# least squares
set n [llength $fitted]
foreach quantity {resistance capacitance} column {1 2} {
  set matrix [lrepeat $n [lrepeat $n 0.0]]
  set vector [lrepeat $n 0.0]
  foreach sample $samples {
    set lengths [lindex $sample 0]
    set value [lindex $sample $column]
    set rest 0.0
    dict for {name length} $lengths {
      if {$name ni $fitted} {
        set rest [expr {$rest + $length * [dict get [set ::tech::layer_$quantity] $name]}]
      }
    }
    set value [expr {$value - $rest}]
    for {set i 0} {$i < $n} {incr i} {
      set length_i [expr {[dict exists $lengths [lindex $fitted $i]] ? [dict get $lengths [lindex $fitted $i]] : 0.0}]
      if {$length_i == 0.0} continue
      lset vector $i [expr {[lindex $vector $i] + $length_i * $value}]
      for {set j 0} {$j < $n} {incr j} {
        set length_j [expr {[dict exists $lengths [lindex $fitted $j]] ? [dict get $lengths [lindex $fitted $j]] : 0.0}]
        lset matrix $i $j [expr {[lindex $matrix $i $j] + $length_i * $length_j}]
      }
    }
  }
  if {[info exists ::env(KIT_ONLY)] && $::env(KIT_ONLY)} {
    set solution {}
    foreach name $fitted {
      lappend solution [dict get [set ::tech::layer_$quantity] $name]
    }
  } else {
    set solution [solve $matrix $vector]
  }
  foreach name $fitted value $solution {
    dict set result $name $quantity $value
  }
}

# agreement by layer
# A layer is judged on the nets that run at least 80% of their length on it,
# as the estimate from the fitted values against the extracted sum.
set failed 0
set report [open $output_dir/rc_fit.txt w]
puts $report [format "%-6s %12s %12s %8s %8s %6s" layer r_kohm_um c_ff_um r_err_pct c_err_pct nets]
foreach name $fitted {
  set estimate {resistance 0.0 capacitance 0.0}
  set extracted {resistance 0.0 capacitance 0.0}
  set count 0
  foreach sample $samples {
    lassign $sample lengths resistance capacitance
    if {![dict exists $lengths $name]} continue
    set own [dict get $lengths $name]
    if {$own < 0.8 * [tcl::mathop::+ {*}[dict values $lengths]]} continue
    incr count
    foreach quantity {resistance capacitance} {
      set sum 0.0
      dict for {layer length} $lengths {
        set per_um [expr {[dict exists $result $layer] ? [dict get $result $layer $quantity] : [dict get [set ::tech::layer_$quantity] $layer]}]
        set sum [expr {$sum + $length * $per_um}]
      }
      dict set estimate $quantity [expr {[dict get $estimate $quantity] + $sum}]
      dict set extracted $quantity [expr {[dict get $extracted $quantity] + [set $quantity]}]
    }
  }
  set errors {}
  foreach quantity {resistance capacitance} {
    if {$count == 0 || [dict get $extracted $quantity] == 0.0} {
      lappend errors nan
      set failed 1
      continue
    }
    set error [expr {100.0 * ([dict get $estimate $quantity] - [dict get $extracted $quantity]) / [dict get $extracted $quantity]}]
    lappend errors $error
    if {abs($error) > $limit_pct} {
      set failed 1
    }
  }
  puts $report [format "%-6s %12.5e %12.5e %8s %8s %6d" $name \
    [dict get $result $name resistance] [dict get $result $name capacitance] \
    [format %.2f [lindex $errors 0]] [format %.2f [lindex $errors 1]] $count]
}
close $report

set stream [open $output_dir/rc_fitted.tcl w]
foreach name $fitted {
  puts $stream "set_layer_rc -layer $name -resistance [format %.5e [dict get $result $name resistance]] -capacitance [format %.5e [dict get $result $name capacitance]]"
}
close $stream

puts [read [open $output_dir/rc_fit.txt]]
if {$failed} {
  puts stderr "tech: a layer differs from extraction by more than $limit_pct%"
  exit 1
}
