set corners {slow fast}
source flow/top/corners.tcl

read_db $::env(BUILD_DIR)/place.odb
source $tech_dir/rc.tcl
set_routing_layers -signal [join [dict get $tech::signal_layers isu_top] -] \
  -clock [join [dict get $tech::clock_layers isu_top] -]
set_dont_use $tech::dont_use
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::scan_enable_free 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5

# trunk
# The slices are clocked through a trunk of their own and the top's
# registers through the stock tree, and the two are balanced after. The
# slice pins come off the clock nets first, so that the tree builder sees
# registers and clock gates only. The trunk is a star: a root buffer at the
# clock pin drives one branch buffer per slice beside it, each branch runs to
# a buffer at its slice's pin, and the short branches are padded until all
# eight arrive within one pad of each other.
set slice_pins {}
foreach clock {core_clk ring_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "isu_slice"} {
      lappend slice_pins $clock $iterm
      $iterm disconnect
    }
  }
}

# register trees
clock_tree_synthesis -buf_list [lsearch -all -inline $tech::clock_buffers BUFx12*] \
  -root_buf $tech::clock_root_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none

# star
# the latest arrival of the rising edge at a pin, which the slow corner sets
proc clock_arrival_at {name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  return [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
}

# A delay buffer goes ahead of a buffer, which then still drives its own wire.
# Every net made here is named apart from its driver: a net that shares an
# instance's name is read back from SPEF as pins of that instance, and 81
# trunk nets lost their parasitics so in top-route-1.
proc delay_ahead {inst master} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set net [$input getNet]
  set name [$inst getName]_pad[llength [$block getInsts]]
  set buffer [odb::dbInst_create $block $master $name]
  set padded [odb::dbNet_create $block ${name}_net]
  $padded setSigType CLOCK
  $input disconnect
  $input connect $padded
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $padded
  lassign [$inst getLocation] x y
  $buffer setLocation [expr {$x + [$block getDbUnitsPerMicron]}] $y
  $buffer setPlacementStatus PLACED
}

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set root_master [[ord::get_db] findMaster $tech::clock_root_buffer]
set branch_master [[ord::get_db] findMaster [lindex $tech::clock_buffers end]]
set branches {}
foreach clock {core_clk ring_clk} {
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set root_y [expr {[$box yMin] - 6 * $units}]
  set trunk [clock_buffer trunk_root_$clock $root_master $root_x $root_y [$port getNet]]
  set index 0
  foreach {pin_clock iterm} $slice_pins {
    if {$pin_clock ne $clock} continue
    set slice [[$iterm getInst] getName]
    set branch [clock_buffer trunk_${clock}_$slice $branch_master \
      [expr {$root_x + (($index % 4) - 2) * 2 * $units}] [expr {$root_y - (2 + $index / 4) * $units}] $trunk]
    incr index

    # the leaf stands just outside the slice edge that holds the pin
    set pin_box [$iterm getBBox]
    set slice_box [[$iterm getInst] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$pin_x - [$slice_box xMin] < [$slice_box xMax] - $pin_x} {
      set leaf_x [expr {[$slice_box xMin] - 4 * $units}]
    } else {
      set leaf_x [expr {[$slice_box xMax] + 3 * $units}]
    }
    set leaf [clock_buffer trunk_leaf_${clock}_$slice $branch_master $leaf_x $pin_y $branch]
    $iterm connect $leaf
    lappend branches $clock $slice $iterm
  }
}
global_connect
set_propagated_clock [all_clocks]

# repeaters on the long branches, then padding
# At 120 um the ring tree's leaf wires, which reach 100 um past their last
# repeater to the ring node, left 133 clock pins over 60 ps at the slow
# corner (111 ps worst); at 60 um, 34 pins and 69 ps.
repair_clock_nets -max_wire_length 60
set ::clock_tree_built 1
read_sdc $::env(SDC)
set pad_master [[ord::get_db] findMaster [lindex $tech::clock_buffers 0]]
foreach clock {core_clk ring_clk} {
  for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach {pin_clock slice iterm} $branches {
      if {$pin_clock ne $clock} continue
      lappend arrivals [list [clock_arrival_at $slice/$clock] $slice]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set latest [lindex $arrivals end 0]
    puts [format "cts: %s trunk arrivals %.1f to %.1f ps" $clock [lindex $arrivals 0 0] $latest]
    # a pad adds about 20 ps, so the branches are matched to within one pad
    if {$latest - [lindex $arrivals 0 0] < 25.0} break
    foreach entry $arrivals {
      lassign $entry time slice
      if {$latest - $time >= 15.0} {
        delay_ahead [$block findInst trunk_${clock}_$slice] $pad_master
      }
    }
  }
}

# branch balance
# The register branch should clock the top's registers when the slices'
# registers are clocked: the trunk's arrival at a slice pin plus the slice's
# own insertion delay, midway between the min and max clock tree paths of
# its slow view.
# Delay buffers go ahead of the branch that comes early, one at a time.
proc slice_insertion {clock} {
  set file [open $::slice_views/isu_slice_slow.lib]
  set text [read $file]
  close $file
  if {![regexp -indices "pin\\(\"?$clock\"?\\)" $text position]} {
    puts stderr "cts: no pin $clock in the slice's slow view"
    exit 1
  }
  set times {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)}]
    if {![regexp $pattern [string range $text [lindex $position 0] end] -> value]} {
      puts stderr "cts: no ${side}_clock_tree_path for $clock in the slice's slow view"
      exit 1
    }
    lappend times $value
  }
  set value [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    puts stderr "cts: no time unit in the slice's slow view"
    exit 1
  }
  return [expr {$unit eq "ns" ? $value * 1000.0 : $value}]
}

proc slice_arrival {clock} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "isu_slice"} continue
    lappend times [clock_arrival_at [$inst getName]/$clock]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The register branch is every load of the clock pin's net but the trunk.
# A clock buffer beside the trunk's root takes them over once, and the delay
# cells then go ahead of it, so no delay cell drives the long wire to the
# tree's root. A delay cell left on that wire gave the root 420 ps of slew.
proc delay_registers {clock master} {
  set block [ord::get_db_block]
  set drive [$block findInst ${clock}_registers]
  if {$drive eq "NULL"} {
    set net [[$block findBTerm $clock] getNet]
    set drive [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tech::clock_buffers end]] ${clock}_registers]
    set branch [odb::dbNet_create $block ${clock}_registers_net]
    $branch setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[string match trunk_root_${clock}* [[$iterm getInst] getName]]} continue
      $iterm disconnect
      $iterm connect $branch
    }
    [$drive findITerm A] connect $net
    [$drive findITerm Y] connect $branch
    lassign [[$block findInst trunk_root_$clock] getLocation] x y
    $drive setLocation [expr {$x + 4 * [$block getDbUnitsPerMicron]}] $y
    $drive setPlacementStatus PLACED
  }
  delay_ahead $drive $master
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
# Gaps of more than 60 ps take the kit's largest delay cell, smaller ones the
# smallest clock buffer.
set delay_master [[ord::get_db] findMaster [lindex $tech::clock_buffers 0]]
set long_delay_master [[ord::get_db] findMaster [lindex [lsort [lsearch -all -inline $tech::hold_buffers HB*]] end]]
foreach clock {core_clk ring_clk} {
  set insertion [slice_insertion $clock]
  for {set round 0} {$round < 30} {incr round} {
    estimate_parasitics -placement
    set registers [mean_clock_arrival $clock slow]
    lassign [slice_arrival $clock] earliest latest
    set slices [expr {($earliest + $latest) / 2.0 + $insertion}]
    puts [format "cts: %s registers at %.1f ps, slice registers at %.1f ps (pins %.1f to %.1f, insertion %.1f)" \
      $clock $registers $slices $earliest $latest $insertion]
    if {abs($registers - $slices) < 20.0} break
    set master [expr {abs($registers - $slices) > 60.0 ? $long_delay_master : $delay_master}]
    if {$registers < $slices} {
      delay_registers $clock $master
    } else {
      delay_ahead [$block findInst trunk_root_$clock] $master
    }
  }
}

# repair
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
unset_dont_use $tech::hold_buffers
# setup in functional mode, hold with the scan enable free
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin [dict get $tech::setup_margin_ps cts] \
  -repair_tns 100 -max_passes 10000
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin [dict get $tech::hold_margin_ps cts] \
  -max_buffer_percent 30

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# reports in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $corners {
  report_checks -scenes $corner -path_delay min_max -format slack_only
}
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(BUILD_DIR)/cts.odb
