# Procedures of the fix stages (flow/common/fix.tcl and fix_route.tcl).
# The caller sets eco_label, level, corners and block, and sources
# flow/common/eco_procs.tcl first.
# clock tree
source flow/common/port_registers.tcl

# The clock cells of a tree, each with the cells that its output drives.
proc fix_clock_children {root_net} {
  set children {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      dict lappend children $driver [$inst getName]
      # the tree runs through buffers, inverters and clock gates only
      if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $children
}

proc fix_clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# The faster threshold voltage of a master with the same layout, or "".
proc fix_faster_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base flavor]} { return "" }
  set next [dict get {R L L SL SL {}} $flavor]
  if {$next eq ""} { return "" }
  set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  if {$faster eq "NULL"} { return "" }
  if {[$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} { return "" }
  return $faster
}

# Moves the port registers of a clock towards the mean: each round takes,
# on each side of the mean, the clock cells with a port register under them
# off the mean by more than the target and none within the guard of the
# mean, keeps the highest of them that can still be changed, and gives each
# a faster threshold voltage above late registers and a slower one above
# early registers. Stops when no port register is over the target, or no
# such cell is left. The early side was added after the slice's tree stage
# gave the right edge's gates early branches (slice-cts-5), which left the
# ingress data registers 67.7 ps early at global route.
proc fix_port_skew {clock_name root_net target_ps guard_ps rounds} {
  global block
  set registers [port_registers $clock_name]
  puts "fix: $clock_name: [dict size $registers] port registers"
  set children [fix_clock_children $root_net]
  set parent {}
  dict for {driver kids} $children {
    foreach kid $kids { dict set parent $kid $driver }
  }
  # port registers under each clock cell
  set under {}
  proc fix_collect {name children registers under_var} {
    upvar $under_var under
    if {[dict exists $under $name]} { return [dict get $under $name] }
    set found {}
    if {[dict exists $registers $name]} { lappend found $name }
    if {[dict exists $children $name]} {
      foreach kid [dict get $children $name] {
        lappend found {*}[fix_collect $kid $children $registers under]
      }
    }
    dict set under $name $found
    return $found
  }
  fix_collect "" $children $registers under
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set arrivals {}
    set sum 0.0
    dict for {name inst} $registers {
      set arrival [fix_clock_arrival $inst]
      dict set arrivals $name $arrival
      set sum [expr {$sum + $arrival}]
    }
    set mean [expr {$sum / [dict size $arrivals]}]
    set worst 0.0
    set off {late 0 early 0}
    dict for {name arrival} $arrivals {
      set worst [expr {max($worst, abs($arrival - $mean))}]
      if {$arrival - $mean > $target_ps} { dict incr off late }
      if {$mean - $arrival > $target_ps} { dict incr off early }
    }
    puts [format "fix: %s round %d: mean %.1f ps, worst %.1f ps from it, %d port registers later and %d earlier than %.1f ps" \
      $clock_name $round $mean $worst [dict get $off late] [dict get $off early] $target_ps]
    if {[dict get $off late] == 0 && [dict get $off early] == 0} break
    set changed 0
    foreach {side sign} {late 1 early -1} {
      if {[dict get $off $side] == 0} continue
      # Clock cells with a port register under them off the mean by more
      # than the target on this side, and none that is not off by the guard
      # on it: a faster cell moves each of them earlier by a few
      # picoseconds, a slower one later, which brings none of them to the
      # other side.
      set candidates {}
      dict for {name regs} $under {
        if {$name eq "" || [dict exists $registers $name] || [llength $regs] == 0} continue
        set any_off 0
        set all_over_guard 1
        foreach reg $regs {
          set offset [expr {$sign * ([dict get $arrivals $reg] - $mean)}]
          if {$offset > $target_ps} { set any_off 1 }
          if {$offset <= $guard_ps} { set all_over_guard 0; break }
        }
        if {$any_off && $all_over_guard} { dict set candidates $name 1 }
      }
      # the highest of them that can still be changed
      set swap [expr {$sign > 0 ? "fix_faster_master" : "fix_slower_master"}]
      set chosen {}
      dict for {name _} $candidates {
        if {[$swap [[$block findInst $name] getMaster]] eq ""} continue
        set top 1
        set up $name
        while {[dict exists $parent $up]} {
          set up [dict get $parent $up]
          if {[dict exists $candidates $up] && [$swap [[$block findInst $up] getMaster]] ne ""} {
            set top 0
            break
          }
        }
        if {$top} { lappend chosen $name }
      }
      foreach name $chosen {
        set inst [$block findInst $name]
        set master [$swap [$inst getMaster]]
        if {$master eq ""} continue
        puts "fix:   $name [[$inst getMaster] getName] -> [$master getName], [llength [dict get $under $name]] port registers $side"
        replace_cell $name [$master getName]
        incr changed
        incr swapped
      }
    }
    if {$changed == 0} {
      puts "fix: $clock_name: no clock cell above the port registers off the mean can be changed"
      break
    }
  }
  return $swapped
}

# Gives the drivers of nets with a slew or capacitance violation a faster
# threshold voltage of the same layout, a round at a time, while any such
# driver is left.
proc fix_violation_drivers {rounds} {
  global block
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [eco_violating_pins]
    set drivers {}
    foreach pin $pins {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set changed 0
    dict for {name _} $drivers {
      set inst [$block findInst $name]
      set faster [fix_faster_master [$inst getMaster]]
      if {$faster eq ""} continue
      replace_cell $name [$faster getName]
      incr changed
    }
    puts "fix: slew round $round: [llength $pins] pins over, $changed of [dict size $drivers] drivers given a faster threshold voltage"
    incr swapped $changed
    if {$changed == 0} break
  }
  return $swapped
}

# The next larger drive of a buffer or inverter master in the same
# threshold voltage, at least one and a half times its drive, or "".
proc fix_larger_master {master} {
  set name [$master getName]
  if {![regexp {^(BUF|INV)x(p?)([0-9]+)f?_ASAP7_75t_(R|L|SL)$} $name -> kind fraction drive flavor]} {
    return ""
  }
  set current [expr {$fraction eq "p" ? double("0.$drive") : double($drive)}]
  set pattern [format {^%sx([0-9]+)f?_ASAP7_75t_%s$} $kind $flavor]
  set best ""
  set best_drive 0.0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {![regexp $pattern $other_name -> other_drive]} continue
      if {[lsearch -exact $tech::dont_use $other_name] >= 0} continue
      if {$other_drive < 1.5 * $current} continue
      if {$best eq "" || $other_drive < $best_drive} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# The slower threshold voltage of a master with the same layout, or "".
proc fix_slower_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base flavor]} { return "" }
  set next [dict get {SL L L R R {}} $flavor]
  if {$next eq ""} { return "" }
  set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  if {$slower eq "NULL"} { return "" }
  if {[$slower getWidth] != [$master getWidth] || [$slower getHeight] != [$master getHeight]} { return "" }
  return $slower
}

# The cells of the paths that report_checks gives with the arguments, one
# list a path, from the launching register to the last cell before the
# endpoint, each name as the database spells it. The report is read as
# text: a first version of this stage that walked find_timing_paths' path
# objects and read the library cells' properties stopped with an assertion
# in the timing graph's edge table on slice-eco-7, and the cause was not
# isolated.
proc fix_report_paths {args} {
  global eco_label
  sta::redirect_string_begin
  report_checks {*}$args -format full -digits 1
  set text [sta::redirect_string_end]
  set paths {}
  set cells {}
  set in_path 0
  foreach line [split $text \n] {
    if {[regexp {^Startpoint:} $line]} {
      set cells {}
      set in_path 1
      continue
    }
    if {!$in_path} continue
    if {[regexp {data arrival time} $line]} {
      # the endpoint's own pin is the path's last line, and no cell of it drives
      set cells [lrange $cells 0 end-1]
      lappend paths $cells
      set in_path 0
      continue
    }
    if {[regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)\s*$} $line -> inst pin master]} {
      set name [string map {[ \\[ ] \\]} $inst]
      if {[[ord::get_db_block] findInst $name] eq "NULL"} {
        error "$eco_label: the path report names cell $inst, which the database does not hold"
      }
      if {[lindex $cells end] ne $name} { lappend cells $name }
    }
  }
  if {$in_path} {
    error "$eco_label: a path of the report has no data arrival time"
  }
  if {[llength $paths] == 0 && [regexp {VIOLATED} $text]} {
    error "$eco_label: the path report has violations in a form that this stage does not read"
  }
  return $paths
}

# The worst slack of a cell's output pins, of max or min paths, in every
# corner and in the mode that the case analysis then in force gives.
proc fix_cell_slack {name property} {
  set worst ""
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin $property]
    if {$slack eq "" || ![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return 1e9 }
  return $worst
}

# Setup by threshold voltage. Each round takes the paths that miss setup at
# the corner in the functional mode (scan_en held at 0), one a failing
# endpoint, and gives each logic cell on them a faster threshold voltage of
# the same layout while its hold slack, read with scan_en free in every
# corner, is above hold_gate_ps. A cell whose hold slack then falls under
# hold_floor_ps is put back. Registers, latches and clock gates keep their
# masters, since their clock pins load the tree. Stops when no path misses
# or no cell can be changed.
proc fix_setup_vt {corner rounds hold_gate_ps hold_floor_ps} {
  global block
  set scan_enable [get_ports scan_en]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set_case_analysis 0 $scan_enable
    set paths [fix_report_paths -path_delay max -corner $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max 0.0]
    set worst [sta::worst_slack -max -scene $corner]
    set cells {}
    foreach path $paths {
      foreach name $path {
        if {[regexp {^(ICG|SDF|DFF|DHL|DLL)} [[[$block findInst $name] getMaster] getName]]} continue
        dict set cells $name 1
      }
    }
    unset_case_analysis $scan_enable
    puts [format "fix: setup round %d: worst %.1f ps, %d endpoints missing, %d logic cells on their paths" \
      $round $worst [llength $paths] [dict size $cells]]
    if {[llength $paths] == 0} break
    set changed {}
    set held 0
    dict for {name _} $cells {
      set inst [$block findInst $name]
      set faster [fix_faster_master [$inst getMaster]]
      if {$faster eq ""} continue
      if {[fix_cell_slack $name slack_min] <= $hold_gate_ps} {
        incr held
        continue
      }
      lappend changed $name [[$inst getMaster] getName]
      replace_cell $name [$faster getName]
    }
    set restored 0
    foreach {name before} $changed {
      if {[fix_cell_slack $name slack_min] < $hold_floor_ps} {
        replace_cell $name $before
        incr restored
      }
    }
    set count [expr {[llength $changed] / 2 - $restored}]
    puts "fix: setup round $round: $count cells given a faster threshold voltage, $held kept for their hold slack, $restored put back"
    incr swapped $count
    if {$count == 0} break
  }
  return $swapped
}

# Hold by threshold voltage. Each round takes the paths that miss hold in
# any corner with scan_en free, one a failing endpoint, and on each gives
# the cell with the most setup slack (functional mode, every corner) above
# setup_gate_ps a slower threshold voltage of the same layout; the
# launching register counts as one of the path's cells. Stops when no path
# misses or no cell can be changed.
proc fix_hold_vt {rounds setup_gate_ps} {
  global block
  set scan_enable [get_ports scan_en]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set candidates [fix_report_paths -path_delay min -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max 0.0]
    set worst [sta::worst_slack -min]
    puts [format "fix: hold round %d: worst %.1f ps, %d endpoints missing" $round $worst [llength $candidates]]
    if {[llength $candidates] == 0} break
    set_case_analysis 0 $scan_enable
    set chosen {}
    foreach path_cells $candidates {
      set best ""
      set best_slack $setup_gate_ps
      foreach name $path_cells {
        if {[dict exists $chosen $name]} { set best ""; break }
        set inst [$block findInst $name]
        if {[fix_slower_master [$inst getMaster]] eq ""} continue
        set slack [fix_cell_slack $name slack_max]
        if {$slack > $best_slack} {
          set best $name
          set best_slack $slack
        }
      }
      if {$best ne ""} { dict set chosen $best $best_slack }
    }
    unset_case_analysis $scan_enable
    dict for {name slack} $chosen {
      set inst [$block findInst $name]
      set slower [fix_slower_master [$inst getMaster]]
      puts [format "fix:   %s %s -> %s, setup slack %.1f ps" $name [[$inst getMaster] getName] [$slower getName] $slack]
      replace_cell $name [$slower getName]
    }
    incr swapped [dict size $chosen]
    if {[dict size $chosen] == 0} break
  }
  return $swapped
}

# The largest slew at a net's load pins, in every corner.
proc fix_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# The repairs that bring each net still over a limit under it: a larger
# drive where the extraction, with the larger master in place, puts the
# net's worst load under 95% of the limit (the slew over the limit scaled
# by the worst load's slew with the larger master over that without); otherwise repeaters spaced by the
# net's span and slew. Returns a list of {kind net driver master ratio}.
proc fix_plan_repairs {} {
  global block
  set plan {}
  set ratios [eco_slew_ratios]
  set nets {}
  foreach pin [eco_violating_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict set nets [get_full_name $net] $net }
  }
  dict for {name net} $nets {
    set ratio [expr {[dict exists $ratios $name] ? [lindex [dict get $ratios $name] 0] : 0.0}]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      lappend plan [list span $name "" "" $ratio]
      continue
    }
    set driver [get_full_name [get_cells -of_objects $drivers]]
    set inst [$block findInst $driver]
    set before [[$inst getMaster] getName]
    set larger [fix_larger_master [$inst getMaster]]
    set kind span
    if {$larger ne ""} {
      set old [fix_net_slew $net]
      replace_cell $driver [$larger getName]
      set new [fix_net_slew $net]
      replace_cell $driver $before
      # a net over the capacitance limit only (ratio 0) takes the drive
      set estimate [expr {$old > 0.0 ? $ratio * $new / $old : $ratio}]
      puts [format "fix:   %s: %s drives it, slew %.2f times the limit, about %.2f with %s" \
        $name $before $ratio $estimate [$larger getName]]
      if {$estimate < 0.95} { set kind drive }
    }
    if {$kind eq "drive"} {
      lappend plan [list drive $name $driver [$larger getName] $ratio]
    } else {
      lappend plan [list span $name $driver "" $ratio]
    }
  }
  return $plan
}

# Detailed route of the changed nets among the others' wires. Returns the
# router's violations, or -1 where it stopped. It can stop on a pin of a net
# that the stage did not touch and find it without an access point
# (DRT-1231). On slice-eco-7, with the incremental global route's guides
# left on every net, a retry that removed the wires of the named pin's net
# found one more such pin further on in the router's order each time (a
# scan enable branch, then scan inputs in the age matrix), and once the
# wires of every net on those cells had been removed, a clock leaf's among
# them, the route stood at 101 violations round them from the first pass to
# the 64th. So there is no retry, and the route stops after 16 passes,
# where one net routed on slice-eco-6 was clean after two.
proc fix_detailed_route {} {
  sta::redirect_string_begin
  set failed [catch {
    detailed_route -output_drc $::env(BUILD_DIR)/fix_drc.rpt \
      -drc_report_iter_step 1 \
      -droute_end_iter 16 \
      -verbose 1
  } message]
  puts -nonewline [sta::redirect_string_end]
  if {$failed} {
    puts "fix: the route among the old wires stopped: $message"
    return -1
  }
  set violations [drt::detailed_route_num_drvs]
  puts "fix: $violations router violations left by the route among the old wires"
  return $violations
}

# Detailed route of every signal net from its guides, as in the ECO stage,
# whose route of the whole slice converged (slice-eco-6, slice-eco-7).
proc fix_full_detailed_route {} {
  global block
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "fix: wires of $removed nets removed, every net routed again from its guides"
  detailed_route -output_drc $::env(BUILD_DIR)/fix_full_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter 64 \
    -verbose 1
  # as in the ECO stage, violations left stand for the sign-off's routing
  # check to report
  puts "fix: [drt::detailed_route_num_drvs] router violations left after the full route"
}

# Repairs the nets still over a limit as fix_plan_repairs plans, routes
# them again, globally and in detail, and reads a new extraction. Returns
# the count of nets so repaired.
proc fix_repair_nets {} {
  global block corners level
  set plan [fix_plan_repairs]
  if {[llength $plan] == 0} { return 0 }
  set state [eco_state]
  set_routing_layers -signal [join [dict get $tech::signal_layers $level] -] \
    -clock [join [dict get $tech::clock_layers $level] -]
  global_route -start_incremental
  # The repeaters are placed on the placement estimate, as in the ECO
  # stage; the extraction is read again after the route.
  estimate_parasitics -placement
  foreach item $plan {
    lassign $item kind name driver master ratio
    if {$kind eq "drive"} {
      puts "fix:   $name: $driver to $master"
      replace_cell $driver $master
    } else {
      eco_repair_by_span [get_nets $name] [expr {max($ratio, 1.0)}]
    }
  }
  eco_legalize $state
  eco_end_global_route [eco_changed_nets $state] $::env(BUILD_DIR)/fix_congestion.rpt
  # The route among the old wires is tried first, and a route of every net
  # from its guides follows where it stops or leaves violations. Putting the
  # ECO stage's guides back on the nets that this stage left alone, as the
  # ECO stage does, changed none of them and did not stop DRT-1231 on
  # slice-eco-7.
  if {[fix_detailed_route] != 0} {
    fix_full_detailed_route
  }
  define_process_corner -ext_model_index 0 X
  eco_extract $::env(BUILD_DIR)/fix.spef
  return [llength $plan]
}

