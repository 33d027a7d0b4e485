# Hold views of the slice
#
# write_timing_model gives each clocked output one arc per corner, from the
# latest arrival at the port, and the top reads that arc for hold too. The
# earliest arrival is earlier: on the slice's global route at the fast
# corner, min and max analysis differ by 13.5 ps at most of the completion
# data ports and by 20.3 ps at cfg_tier, since the min analysis carries the
# earliest slews along the clock tree and the data path. The views' 60 ps
# clock transition, where the top's tree gives about 14 ps at a slice's
# clock pin, adds about 4 ps more. Together they made the top read hold at
# its merge FIFOs about 23 ps better through the views than flat timing of
# both netlists did (top-eco-6).
#
# The hold view is the view of the corner with every clocked output arc
# lowered, rise and fall apart, by its port's latest arrival as the view
# has it less its earliest arrival with a clock transition of
# hold_clock_transition_ps, both with the derates and the port delays and
# loads set aside, as write_timing_model sets them aside. Its setup and hold
# arcs at the inputs stay as written, with the 60 ps clock transition, which
# makes the clock inside the slice later and the input hold arcs larger.
# The flow reads the hold view for min delays and the view for max delays;
# sign-off reads the view.
#
# The caller has read the design, its parasitics and the view's constraints
# and written the view. Writes the hold view beside it. A port arc that
# cannot be matched to an arrival, or a clocked output arc of a kind that is
# not read here, stops the session.

set hold_clock_transition_ps 10.0

# The latest or earliest arrival at each output port's driver, rise and
# fall, as a dict from port name to {rise fall}.
proc hold_view_arrivals {min_max} {
  set arrivals [dict create]
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set values {}
    foreach rf {rise fall} {
      set value [get_property $driver arrival_${min_max}_$rf]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        set value ""
      }
      lappend values $value
    }
    dict set arrivals $name $values
  }
  return $arrivals
}

proc hold_view_write {view hold_view} {
  global hold_clock_transition_ps
  # the state that write_timing_model times in
  unset_timing_derate
  unset_input_delay [all_inputs -no_clocks]
  set_load 0 [all_outputs]
  set latest [hold_view_arrivals max]
  set_input_transition $hold_clock_transition_ps [get_ports {core_clk ring_clk}]
  set earliest [hold_view_arrivals min]

  set in [open $view]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $hold_view.tmp w]
  set pin ""
  set timing_type ""
  set table ""
  set lowered 0
  set largest 0.0
  set largest_at ""
  foreach line $lines {
    if {[regexp {^library \((\S+)\) \{$} $line -> library]} {
      set line "library (${library}_hold) \{"
    } elseif {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
      set timing_type ""
    } elseif {[regexp {^\s+timing\(\) \{$} $line]} {
      set timing_type ""
    } elseif {[regexp {^\s+timing_type : (\S+);$} $line -> timing_type]} {
      if {$timing_type in {falling_edge combinational combinational_rise combinational_fall}} {
        puts stderr "hold view: $view has a $timing_type arc at $pin, which the hold view does not lower"
        exit 1
      }
    } elseif {[regexp {^\s+(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {[regexp {^(\s+values\(")([^"]*)("\);)$} $line -> head values tail] && $timing_type eq "rising_edge"
              && $table in {cell_rise cell_fall}} {
      set index [expr {$table eq "cell_rise" ? 0 : 1}]
      if {![dict exists $latest $pin] || ![dict exists $earliest $pin]} {
        puts stderr "hold view: no arrival at the driver of $pin"
        exit 1
      }
      set late [lindex [dict get $latest $pin] $index]
      set early [lindex [dict get $earliest $pin] $index]
      if {$late eq "" || $early eq ""} {
        puts stderr "hold view: $pin has a clocked arc but no [lindex {rise fall} $index] arrival"
        exit 1
      }
      set lower [expr {$late - $early}]
      if {$lower < 0.0} {
        puts stderr [format "hold view: %s arrives earlier in max analysis than in min (%.2f ps)" $pin $lower]
        exit 1
      }
      set new {}
      foreach value [split $values ,] {
        lappend new [format "%.5f" [expr {[string trim $value] - $lower}]]
      }
      set line "$head[join $new ,]$tail"
      incr lowered
      if {$lower > $largest} {
        set largest $lower
        set largest_at "$pin [lindex {rise fall} $index]"
      }
      set table ""
    }
    puts $out $line
  }
  close $out
  if {$lowered == 0} {
    puts stderr "hold view: $view has no clocked output arc"
    file delete $hold_view.tmp
    exit 1
  }
  file rename -force $hold_view.tmp $hold_view
  puts [format "hold view: %d clocked output tables lowered, by up to %.1f ps (%s), in %s" \
    $lowered $largest $largest_at $hold_view]
}
