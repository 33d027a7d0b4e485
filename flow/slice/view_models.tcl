# Timing models of the slice: the view and the hold view of a corner
#
# write_timing_model gives each arc one value per corner, which the top
# reads for both setup and hold, and its checks at the inputs are scalars
# that hold for the input transition of the session that writes them. Two
# gaps between the views and flat timing of both netlists follow, and the
# two models close them:
#
#   - clocked outputs: the arc comes from the latest arrival at the port.
#     The earliest is earlier: on the slice's global route at the fast
#     corner, min and max analysis differ by 13.5 ps at most of the
#     completion data ports and by 20.3 ps at cfg_tier, since the min
#     analysis carries the earliest slews along the tree and the data path.
#     The views' 60 ps clock transition, where the top's tree gives about
#     14 ps at a slice's clock pin, adds about 4 ps more. Together they made
#     the top read hold at its merge FIFOs about 23 ps better through the
#     views than flat timing did (top-eco-6).
#   - inputs: with no driving cell (which write_timing_model would count
#     into every arc) the data inputs switch in no time, and the setup arcs
#     hold only for that. On the slice's global route at the slow corner an
#     input transition of 60 ps raised the setup arcs by 17.9 ps (median of
#     1,125 inputs; 21.6 ps at most) and one of 150 ps by 51.0 ps (55.5 ps at
#     most). The top, timed through the views, met setup at SS by 11.6 ps on
#     top-eco-6 where flat timing missed it by 36.2 ps on scan_in[3] into
#     slice 0, and by 11.9 ps on media0_req_ready.
#
# The view, which the top reads for max delays and sign-off and the
# hand-off read as the corner's Liberty, has its input checks written with
# an input transition of input_transition_ps on every data input, and
# states that transition as each data input's max_transition, so that the
# top's repair and sign-off hold the top's nets to it. Its clocked output
# arcs are write_timing_model's.
#
# The hold view, which the top reads for min delays, has its input checks
# written with no input transition, which makes the data inside the slice
# earliest and the hold arcs largest, and its clocked output arcs lowered,
# rise and fall apart, by the port's latest arrival as the view has it less
# its earliest arrival with a clock transition of hold_clock_transition_ps,
# both with the derates and the port delays and loads set aside, as
# write_timing_model sets them aside. Both models keep the 60 ps clock
# transition of the view's constraints for their input checks, which makes
# the clock inside the slice later and the input hold arcs larger.
#
# Both models' input checks then take the slice's own derates and the
# clock transition of hold_clock_transition_ps, which write_timing_model
# leaves out: it writes the same checks with the derates unset as with them
# set, and the top's derates apply to the views' delays but not to their
# checks, where flat timing derates every cell and net of the slice. On the
# slice's global route at the fast corner the derates alone lowered the hold
# slack at media_rsp_data[3] from 58.9 to 33.0 ps. Each data input's setup
# checks in the view are raised by its setup slack with the derates unset
# and the views' clock transition less that with the derates and
# hold_clock_transition_ps, at the view's input transition; its hold checks
# in the hold view likewise by its hold slack, at no input transition. A
# check is never lowered.
#
# The top's hand-off views are written the same way (flow/top/views.tcl).
#
# The caller has read the design, its parasitics and the view's constraints.
# An arc that cannot be matched to an arrival, or a clocked output arc of a
# kind that is not read here, stops the session.

set input_transition_ps 80.0
set hold_clock_transition_ps 10.0
# the clock transition that the slice's view constraints and the top's views
# set, and that write_timing_model times in
set view_clock_transition_ps 60.0

# A timing property of an object, rise and fall, as {rise fall}, "" where
# it has no finite value.
proc view_rise_fall {object property} {
  set values {}
  foreach rf {rise fall} {
    set value [get_property $object ${property}_$rf]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      set value ""
    }
    lappend values $value
  }
  return $values
}

# The worst slack at each data input, rise and fall, as a dict from port
# name to {rise fall}, "" where no path is timed.
proc view_input_slacks {min_max} {
  set slacks [dict create]
  foreach port [all_inputs -no_clocks] {
    dict set slacks [get_full_name $port] [view_rise_fall $port slack_$min_max]
  }
  return $slacks
}

# The checks of one timing type of a model's lines, each data input's raised
# by its slack in the state that write_timing_model times in less its slack
# in the state of the model. Returns the lines.
proc view_check_lines {lines check plain actual} {
  set out {}
  set pin ""
  set timing_type ""
  set table ""
  set raised 0
  set largest 0.0
  set largest_at ""
  foreach line $lines {
    if {[regexp {^    (pin|bus)\("([^"]+)"\) \{$} $line -> kind pin]} {
      set timing_type ""
    } elseif {[regexp {^\s+timing\(\) \{$} $line]} {
      set timing_type ""
    } elseif {[regexp {^\s+timing_type : (\S+);$} $line -> timing_type]} {
    } elseif {[regexp {^\s+(rise_constraint|fall_constraint)\(} $line -> table]} {
    } elseif {[regexp {^(\s+values\(")([^"]*)("\);)$} $line -> head values tail] && $timing_type eq $check
              && $table in {rise_constraint fall_constraint}} {
      set index [expr {$table eq "rise_constraint" ? 0 : 1}]
      set table ""
      if {![dict exists $plain $pin] || ![dict exists $actual $pin]} {
        puts stderr "view models: $pin has a $check check but is not a data input"
        exit 1
      }
      set before [lindex [dict get $plain $pin] $index]
      set after [lindex [dict get $actual $pin] $index]
      if {$before eq "" || $after eq ""} {
        lappend out $line
        continue
      }
      set raise [expr {max(0.0, $before - $after)}]
      set new {}
      foreach value [split $values ,] {
        lappend new [format "%.5f" [expr {[string trim $value] + $raise}]]
      }
      set line "$head[join $new ,]$tail"
      incr raised
      if {$raise > $largest} {
        set largest $raise
        set largest_at "$pin [lindex {rise fall} $index]"
      }
    }
    lappend out $line
  }
  if {$raised == 0} {
    puts stderr "view models: the model has no $check check on a timed data input"
    exit 1
  }
  puts [format "view models: %d %s tables raised by up to %.1f ps (%s)" $raised $check $largest $largest_at]
  return $out
}

# The latest or earliest arrival at each output port's driver, rise and
# fall, as a dict from port name to {rise fall}.
proc view_arrivals {min_max} {
  set arrivals [dict create]
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    dict set arrivals $name [view_rise_fall $driver arrival_$min_max]
  }
  return $arrivals
}

proc view_read {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

proc view_write_lines {path lines} {
  set channel [open $path.tmp w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  file rename -force $path.tmp $path
}

# Adds max_transition to every data input pin of a written model. Returns
# the lines and the count of pins.
proc view_input_limits {lines limit_ps clock_ports} {
  set out {}
  set pin ""
  set count 0
  foreach line $lines {
    if {[regexp {^    (pin|bus)\("([^"]+)"\) \{$} $line -> kind name]} {
      set pin [expr {$kind eq "pin" ? $name : ""}]
    }
    lappend out $line
    if {$pin ne "" && $pin ni $clock_ports && $line eq "      direction : input;"} {
      lappend out [format "      max_transition : %.4f;" $limit_ps]
      incr count
    }
  }
  return [list $out $count]
}

# The hold view's lines: the model written without input transitions, named
# apart, with its clocked output tables lowered by the spread between the
# latest and the earliest arrival at each port.
proc view_hold_lines {lines latest earliest} {
  set out {}
  set pin ""
  set timing_type ""
  set table ""
  set lowered 0
  set largest 0.0
  set largest_at ""
  foreach line $lines {
    if {[regexp {^library \((\S+)\) \{$} $line -> library]} {
      set line "library (${library}_hold) \{"
    } elseif {[regexp {^    (pin|bus)\("([^"]+)"\) \{$} $line -> kind pin]} {
      set timing_type ""
    } elseif {[regexp {^\s+timing\(\) \{$} $line]} {
      set timing_type ""
    } elseif {[regexp {^\s+timing_type : (\S+);$} $line -> timing_type]} {
      if {$timing_type in {falling_edge combinational combinational_rise combinational_fall}} {
        puts stderr "view models: a $timing_type arc at $pin, which the hold view does not lower"
        exit 1
      }
    } elseif {[regexp {^\s+(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {[regexp {^(\s+values\(")([^"]*)("\);)$} $line -> head values tail] && $timing_type eq "rising_edge"
              && $table in {cell_rise cell_fall}} {
      set index [expr {$table eq "cell_rise" ? 0 : 1}]
      if {![dict exists $latest $pin] || ![dict exists $earliest $pin]} {
        puts stderr "view models: no arrival at the driver of $pin"
        exit 1
      }
      set late [lindex [dict get $latest $pin] $index]
      set early [lindex [dict get $earliest $pin] $index]
      if {$late eq "" || $early eq ""} {
        puts stderr "view models: $pin has a clocked arc but no [lindex {rise fall} $index] arrival"
        exit 1
      }
      set lower [expr {$late - $early}]
      if {$lower < 0.0} {
        puts stderr [format "view models: %s arrives earlier in max analysis than in min (%.2f ps)" $pin $lower]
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
    lappend out $line
  }
  if {$lowered == 0} {
    puts stderr "view models: the model has no clocked output arc"
    exit 1
  }
  puts [format "view models: %d clocked output tables of the hold view lowered, by up to %.1f ps (%s)" \
    $lowered $largest $largest_at]
  return $out
}

proc view_models {views corner cell} {
  global input_transition_ps hold_clock_transition_ps view_clock_transition_ps
  set view $views/${cell}_$corner.lib
  set hold_view $views/${cell}_${corner}_hold.lib
  set clock_ports {core_clk ring_clk}
  set data_inputs [all_inputs -no_clocks]

  # hold view's model: data inputs switch in no time
  set_input_transition 0 $data_inputs
  write_timing_model -library_name ${cell}_$corner $hold_view.model
  # view: data inputs at the budget
  set_input_transition $input_transition_ps $data_inputs
  write_timing_model -library_name ${cell}_$corner $view.model

  # input slacks with the derates and the clock transition of the top's
  # tree, then in the state that write_timing_model times in
  set_input_transition $hold_clock_transition_ps [get_ports $clock_ports]
  set_input_transition 0 $data_inputs
  set hold_actual [view_input_slacks min]
  set_input_transition $input_transition_ps $data_inputs
  set setup_actual [view_input_slacks max]
  set_input_transition $view_clock_transition_ps [get_ports $clock_ports]
  unset_timing_derate
  set_input_transition 0 $data_inputs
  set hold_plain [view_input_slacks min]
  set_input_transition $input_transition_ps $data_inputs
  set setup_plain [view_input_slacks max]

  # arrivals at the outputs, in the state that write_timing_model times in
  unset_input_delay $data_inputs
  set_load 0 [all_outputs]
  set latest [view_arrivals max]
  set_input_transition $hold_clock_transition_ps [get_ports $clock_ports]
  set earliest [view_arrivals min]

  set lines [view_check_lines [view_read $view.model] setup_rising $setup_plain $setup_actual]
  lassign [view_input_limits $lines $input_transition_ps $clock_ports] lines count
  view_write_lines $view $lines
  puts [format "view models: %s, %d data inputs limited to %.0f ps" $view $count $input_transition_ps]
  set lines [view_hold_lines [view_read $hold_view.model] $latest $earliest]
  set lines [view_check_lines $lines hold_rising $hold_plain $hold_actual]
  lassign [view_input_limits $lines $input_transition_ps $clock_ports] lines count
  view_write_lines $hold_view $lines
  puts [format "view models: %s, %d data inputs limited to %.0f ps" $hold_view $count $input_transition_ps]
  file delete $view.model $hold_view.model
}
