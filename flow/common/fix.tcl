# Fix stage: the last misses of the routed ECO database, judged on its
# extraction, by changes that move no wire first, and by larger drives on
# the few nets that those leave.
#
# 1. Port register skew. The clock cells above late port registers are
#    given a faster threshold voltage of the same layout.
# 2. Slew and capacitance. The drivers of nets over their limits are given
#    a faster threshold voltage of the same layout.
#
# A master of another threshold voltage has the same size and pin shapes,
# so the routing stays as it is and only the GDS changes. Buffering would
# route many nets again among the others, and such a detailed route did not
# converge in the age matrix: 162 nets routed again after repair_design on
# the extraction left 946 violations there after eight passes (slice-fix-1).
# 3. A driver whose net is still over a limit once it has the fastest
#    threshold voltage gets a larger drive of the same function, and only
#    its nets are routed again: on slice-eco-6, BUFx3 to BUFx5 on the one
#    net left (net7985, 145 um, 325 ps against 320) routed clean in two
#    passes of the detailed route, in 8 minutes.
#
# The caller sets level, corners and fix_clocks (pairs of a clock's name and
# the net at its root; empty where no port register skew is to be fixed),
# sources its corners file and then this file. Reads eco.odb and
# eco_after.spef, writes fix.odb in BUILD_DIR.

read_db $::env(BUILD_DIR)/eco.odb
source $tech_dir/rc.tcl
set_dont_use $tech::dont_use
set block [ord::get_db_block]

set eco_label fix
source flow/common/eco_procs.tcl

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

# Moves the late port registers of a clock towards the mean: each round
# takes the clock cells with a port register under them later than the
# mean by more than the target and none within the guard of the mean,
# keeps the highest of them that can still be made faster, and gives each
# a faster threshold voltage. Stops when no port register is over the
# target, or no such cell is left.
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
    set late {}
    set worst 0.0
    dict for {name arrival} $arrivals {
      set worst [expr {max($worst, abs($arrival - $mean))}]
      if {$arrival - $mean > $target_ps} { dict set late $name 1 }
    }
    puts [format "fix: %s round %d: mean %.1f ps, worst %.1f ps from it, %d port registers later than %.1f ps" \
      $clock_name $round $mean $worst [dict size $late] $target_ps]
    if {[dict size $late] == 0} break
    # Clock cells with a late port register under them and none that is
    # not later than the mean by the guard: a faster cell moves each of
    # them earlier by a few picoseconds, which brings none of them to the
    # early side.
    set candidates {}
    dict for {name regs} $under {
      if {$name eq "" || [dict exists $registers $name] || [llength $regs] == 0} continue
      set any_late 0
      set all_over_guard 1
      foreach reg $regs {
        set offset [expr {[dict get $arrivals $reg] - $mean}]
        if {$offset > $target_ps} { set any_late 1 }
        if {$offset <= $guard_ps} { set all_over_guard 0; break }
      }
      if {$any_late && $all_over_guard} { dict set candidates $name 1 }
    }
    # the highest of them that can still be made faster
    set chosen {}
    dict for {name _} $candidates {
      if {[fix_faster_master [[$block findInst $name] getMaster]] eq ""} continue
      set top 1
      set up $name
      while {[dict exists $parent $up]} {
        set up [dict get $parent $up]
        if {[dict exists $candidates $up] && [fix_faster_master [[$block findInst $up] getMaster]] ne ""} {
          set top 0
          break
        }
      }
      if {$top} { lappend chosen $name }
    }
    set changed 0
    foreach name $chosen {
      set inst [$block findInst $name]
      set faster [fix_faster_master [$inst getMaster]]
      if {$faster eq ""} continue
      puts "fix:   $name [[$inst getMaster] getName] -> [$faster getName], [llength [dict get $under $name]] port registers"
      replace_cell $name [$faster getName]
      incr changed
      incr swapped
    }
    if {$changed == 0} {
      puts "fix: $clock_name: no clock cell above the late port registers can be made faster"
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

# Gives the drivers of the nets still over a limit a larger drive, routes
# their nets again, globally and in detail, and reads a new extraction.
# Returns the count of drivers so changed.
proc fix_upsize_drivers {} {
  global block corners level
  set pins [eco_violating_pins]
  if {[llength $pins] == 0} { return 0 }
  set state [eco_state]
  set_routing_layers -signal [join [dict get $tech::signal_layers $level] -] \
    -clock [join [dict get $tech::clock_layers $level] -]
  global_route -start_incremental
  set changed 0
  set left {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      set inst [$block findInst $name]
      if {[dict get $state masters $name] ne [[$inst getMaster] getName]} continue
      set larger [fix_larger_master [$inst getMaster]]
      if {$larger eq ""} {
        lappend left $name
        continue
      }
      puts "fix:   $name [[$inst getMaster] getName] -> [$larger getName]"
      replace_cell $name [$larger getName]
      incr changed
    }
  }
  if {[llength $left] > 0} {
    puts "fix: [llength $left] drivers of nets over a limit have no larger drive here: [lrange $left 0 9]"
  }
  if {$changed == 0} {
    global_route -end_incremental
    return 0
  }
  eco_legalize $state
  eco_end_global_route [eco_changed_nets $state] $::env(BUILD_DIR)/fix_congestion.rpt

  # The router can stop on a pin of a net that the stage did not touch and
  # find it without an access point (DRT-1231, slice-eco-7). The error names
  # the pin only in the log, so the route's output is captured, that net's
  # wires are removed as well, and the route runs again.
  for {set attempt 1} {1} {incr attempt} {
    sta::redirect_string_begin
    set failed [catch {
      detailed_route -output_drc $::env(BUILD_DIR)/fix_drc.rpt \
        -drc_report_iter_step 1 \
        -droute_end_iter 64 \
        -verbose 1
    } message]
    set route_log [sta::redirect_string_end]
    puts -nonewline $route_log
    if {!$failed} break
    if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      error $message
    }
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set db_net NULL
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
      if {$iterm ne "NULL"} {
        set db_net [$iterm getNet]
      }
    }
    if {$db_net eq "NULL"} {
      error "fix: no net on $pin_name, which the router found without an access point"
    }
    puts "fix: $pin_name has no access point, so the wires of [$db_net getName] are removed and the route runs again"
    set wire [$db_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set violations [drt::detailed_route_num_drvs]
  puts "fix: $violations router violations left"
  if {$violations > 0} {
    error "fix: the detailed route of the upsized drivers' nets left $violations violations"
  }
  define_process_corner -ext_model_index 0 X
  eco_extract $::env(BUILD_DIR)/fix.spef
  return $changed
}

# extraction of the ECO's routed database, in every corner
eco_step extraction
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD_DIR)/eco_after.spef
}
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc $::env(SDC)
eco_figures "before, extracted"

# port register skew
# Port registers are those of the functional mode, with scan_en held at 0.
# On ASAP7 the sign-off holds them within 5% of the clock's period of their
# mean arrival (62.5 ps for core_clk). The target leaves 10 ps under that
# for the sign-off's own figure, which read 4 ps more than this stage's on
# slice-eco-3; the guard of 20 ps keeps a register near the mean in place.
eco_step "port register skew"
set_case_analysis 0 [get_ports scan_en]
set clock_cells 0
foreach {clock_name root} $fix_clocks {
  set limit_ps [expr {0.05 * [get_property [get_clocks $clock_name] period]}]
  incr clock_cells [fix_port_skew $clock_name [$block findNet $root] \
    [expr {$limit_ps - 10.0}] 20.0 8]
}
unset_case_analysis [get_ports scan_en]
puts "fix: $clock_cells clock cells given a faster threshold voltage"

# slew and capacitance
eco_step "slew and capacitance"
puts "fix: [fix_violation_drivers 2] drivers given a faster threshold voltage"
eco_figures "after the threshold voltages, extracted"

# larger drives
eco_step "larger drives"
set upsized [fix_upsize_drivers]
puts "fix: $upsized drivers given a larger drive"
if {$upsized > 0} {
  eco_figures "after the larger drives, extracted again"
}

write_db $::env(BUILD_DIR)/fix.odb
eco_step done
