proc fail {message} {
  puts stderr "clock tree: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc report_text {command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$code} {
    fail "$command: $message"
  }
  return $text
}

# A figure missing from a pin means the timer never reached it, which would
# pass the pin unmeasured, so it stops the run.
proc pin_figure {pin property} {
  set value [get_property [get_pins $pin] $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no $property at $pin"
  }
  return $value
}

set level [setting LEVEL]
set mode [setting MODE func]
set corner [setting CORNER]
set database [setting DATABASE]
set spef [setting SPEF]
set sdc [setting SDC constraints/${level}_$mode.sdc]
set limits_file [setting LIMITS signoff/$level.limits.toml]
set out_dir [setting OUT_DIR build/clock_tree]
if {$level ni {isu_slice isu_top}} {
  fail "LEVEL $level, expected isu_slice or isu_top"
}
if {$corner ni {slow typical fast}} {
  fail "CORNER $corner, expected slow, typical or fast"
}
foreach file [list $database $spef $sdc $limits_file] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
file mkdir $out_dir
set report_file $out_dir/${level}_${mode}_$corner.rpt
file delete $report_file

# limits
# The kit's clock pin rule of sign-off applies at the typical corner, a
# general slew limit of the level's limits at every corner, and a clock path
# limit of the SDC at every corner of its mode. Each clock network pin is held
# to the tightest that applies.
set limits [dict create]
set section ""
set kit ""
set file [open $limits_file]
foreach line [split [read $file] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {[regexp {^\[+([^\]]+)\]+$} $line -> section]} continue
  if {$section eq "" && [regexp {^kit\s*=\s*"([^"]+)"$} $line -> kit]} continue
  if {$section eq "timing" && [regexp {^max_slew_ns\s*=\s*(\S+)$} $line -> value]} {
    if {![string is double -strict $value]} {
      fail "max_slew_ns '$value' in $limits_file is not a number"
    }
    dict set limits "max_slew_ns of $limits_file" [expr {$value * 1000.0}]
  }
}
close $file
if {$kit eq ""} {
  fail "no kit in $limits_file"
}
if {$corner eq "typical"} {
  dict set limits "clock pin slew at typical for $kit" [dict get {asap7 60.0} $kit]
}
set file [open $sdc]
set sdc_text [read $file]
close $file
foreach line [split $sdc_text "\n"] {
  set line [string trim $line]
  if {![string match set_max_transition* $line] || [lsearch -exact $line -clock_path] < 0} continue
  set value [lindex $line 1]
  if {![string is double -strict $value]} {
    fail "cannot read the clock path limit from '$line' in $sdc"
  }
  dict set limits "clock path limit of $sdc" [expr {double($value)}]
}
if {[dict size $limits] > 0} {
  set limit [tcl::mathfunc::min {*}[dict values $limits]]
} else {
  set limit ""
}

# views of the corner
set corners [list $corner]
if {$level eq "isu_top"} {
  source flow/top/corners.tcl
} else {
  source flow/slice/corners.tcl
}
suppress_msg 1212
read_db $database

# parasitics
read_spef $spef
set annotation [report_text {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
  fail "cannot read the unannotated driver count from:\n$annotation"
}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Shift mode holds scan_en at 1, and the timer then passes no clock edge
# through the clock gates, whose test enable it drives. The clock network is
# the one of functional mode, so the case is lifted to time it.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# clock network
# Each clock is followed from its source port through the cells that pass it
# on (buffers, inverters and gates) to the pins that take it as a register
# clock. A tree builder's dummy load, with no output in use, ends a branch,
# as does a cell whose output net has no load, which is listed; such a net
# has no extraction to read.
set block [ord::get_db_block]
set network {}
set sinks {}
set unloaded_cells {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      fail "clock $clock_name has a source ([get_full_name $source]) that is not a port"
    }
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set driver_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
      } else {
        set driver_pin [get_full_name $source]
      }
      if {[dict exists $unannotated $driver_pin]} {
        fail "clock net [$net getName] ($clock_name) has no parasitics from $spef"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        lappend network $clock_name $pin
        if {[[$inst getMaster] isBlock]} {
          lappend sinks $clock_name macro $pin
          continue
        }
        if {[get_property [get_pins $pin] is_register_clock]} {
          lappend sinks $clock_name register $pin
          continue
        }
        set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
        set passes [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] \
          || [get_property [get_pins $pin] is_clock]}]
        set outputs {}
        set unloaded 0
        foreach other [$inst getITerms] {
          if {![$other isOutputSignal] || [$other getNet] eq "NULL"} continue
          set loads [llength [[$other getNet] getBTerms]]
          foreach load [[$other getNet] getITerms] {
            if {![$load isOutputSignal]} {
              incr loads
            }
          }
          if {$loads > 0} {
            lappend outputs $other
          } else {
            incr unloaded
          }
        }
        if {$unloaded > 0} {
          lappend unloaded_cells $clock_name [$inst getName]
        }
        if {[llength $outputs] == 0} continue
        if {!$passes} {
          fail "$clock_name reaches $pin, which neither clocks a register nor passes the clock on"
        }
        foreach output $outputs {
          lappend network $clock_name [$inst getName]/[[$output getMTerm] getName]
          lappend queue [$output getNet]
        }
      }
    }
  }
}
if {[llength $sinks] == 0} {
  fail "no register or macro clock pin is reached from any clock"
}

# figures
# A sink's latency lies midway between its early and late arrival of the
# rising edge, as sign-off measures port budgets. Registers and macros are
# taken apart: at the top a macro is a slice, timed at its pin, and the
# slice's own insertion comes on top of that.
set channel [open $report_file w]
puts $channel "clock tree of $level, mode $mode, corner $corner"
puts $channel "database $database"
puts $channel "parasitics $spef"
puts $channel ""
set summary {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach kind {register macro} {
    set latencies {}
    foreach {name sink_kind pin} $sinks {
      if {$name ne $clock_name || $sink_kind ne $kind} continue
      lappend latencies [expr {([pin_figure $pin arrival_min_rise] + [pin_figure $pin arrival_max_rise]) / 2.0}]
    }
    if {[llength $latencies] == 0} continue
    set line [format "%s %s clock pins %d: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $clock_name $kind [llength $latencies] [tcl::mathfunc::min {*}$latencies] \
      [tcl::mathfunc::max {*}$latencies] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
      [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
    puts $channel $line
    lappend summary $line
  }
}
set skew_text [report_text {report_clock_skew -digits 1}]
puts $channel "\n$skew_text"

# slew at every clock network pin
set over {}
set worst 0.0
set worst_pin ""
foreach {clock_name pin} $network {
  set slew [expr {max([pin_figure $pin slew_max_rise], [pin_figure $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $pin
  }
  if {$limit ne "" && $slew > $limit} {
    lappend over [list $slew $clock_name $pin]
  }
}
if {$limit eq ""} {
  set line [format "clock network pins %d: worst slew %.1f ps at %s, no limit at this corner" \
    [expr {[llength $network] / 2}] $worst $worst_pin]
} else {
  set line [format "clock network pins %d: worst slew %.1f ps at %s, limit %.1f ps (%s), %d over" \
    [expr {[llength $network] / 2}] $worst $worst_pin $limit \
    [join [dict keys [dict filter $limits value $limit]] ", "] [llength $over]]
}
puts $channel $line
lappend summary $line
foreach item [lsort -real -decreasing -index 0 $over] {
  lassign $item slew clock_name pin
  puts $channel [format "  over %6.1f ps  %s  %s" $slew $clock_name $pin]
}
set line "clock network cells whose output drives no load: [expr {[llength $unloaded_cells] / 2}]"
puts $channel "\n$line"
lappend summary $line
foreach {clock_name cell} $unloaded_cells {
  puts $channel "  $clock_name  $cell"
}
close $channel

foreach line $summary {
  puts "clock tree: $level $mode $corner: $line"
}
if {[llength $over] > 0} {
  fail "$level $mode $corner: [llength $over] clock network pins over the slew limit, see $report_file"
}
puts "clock tree: $level $mode $corner passed"
exit 0
