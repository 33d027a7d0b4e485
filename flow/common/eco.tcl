read_db $::env(BUILD_DIR)/route.odb
source $tech_dir/rc.tcl
set_dont_use $tech::dont_use
unset_dont_use $tech::hold_buffers
set_routing_layers -signal [join [dict get $tech::signal_layers $level] -] \
  -clock [join [dict get $tech::clock_layers $level] -]
set block [ord::get_db_block]

proc eco_step {name} {
  global eco_clock
  set now [clock seconds]
  if {[info exists eco_clock]} {
    puts [format "eco: %s took %d s" $eco_clock(step) [expr {$now - $eco_clock(start)}]]
  }
  set eco_clock(step) $name
  set eco_clock(start) $now
}

# Prints setup and TNS in functional mode, hold in functional mode and with
# scan_en free, and the pins over their slew and capacitance limits, one
# corner a line.
proc eco_figures {label} {
  global corners
  set scan_enable [get_ports scan_en]
  puts "eco: $label"
  puts [format "eco:   %-6s %10s %12s %10s %14s %10s %9s" corner setup tns hold "hold (shift)" "slew pins" "cap pins"]
  foreach corner $corners {
    set_case_analysis 0 $scan_enable
    set setup [sta::worst_slack -max -scene $corner]
    set tns [sta::total_negative_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    set counts {}
    foreach check {-max_slew -max_capacitance} {
      sta::redirect_string_begin
      report_check_types -scenes $corner $check -violators
      lappend counts [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
    }
    unset_case_analysis $scan_enable
    set shift_hold [sta::worst_slack -min -scene $corner]
    puts [format "eco:   %-6s %10.1f %12.1f %10.1f %14.1f %10d %9d" $corner $setup $tns $hold $shift_hold {*}$counts]
  }
}

# Reads one OpenRCX extraction into every corner, as the finish does.
# OpenRCX orders every wire before it extracts, which merges the router's
# segments and drops its patches, and a detailed route on such wires met
# 800,000 violations in its first pass. Each wire is therefore copied first
# and put back once the parasitics are written, and the extraction's own RC
# network is removed from the database.
proc eco_extract {spef} {
  global block corners platform_dir
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend copies $net $copy
  }

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef

  foreach {net copy} $copies {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered 0
    $net destroyParasitics
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# extraction
eco_step extraction
define_process_corner -ext_model_index 0 X
eco_extract $::env(BUILD_DIR)/eco_before.spef
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc $::env(SDC)
eco_figures "before, extracted"

# incremental global route
# The route stage left its guides in the database. The router loads them as
# its routes, so only the nets that the ECO changes are routed again.
# Setting the route stage's layer reserve first changed nothing: the first
# pass of the detailed route met 38,903 violations either way (slice-eco-3).
eco_step "incremental global route"
global_route -start_incremental

# parasitics of changed nets
# The extraction stays on every net that repair leaves alone. A net that
# repair changes falls back on the placement estimate. The guides loaded from
# the database stop short of many pins (EST-0026), and repair_design then
# cannot build a buffer tree on them (RSZ-0074), so the global route estimate
# is no use here.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD_DIR)/eco_before.spef
}

# state before repair
set masters_before {}
set places_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

proc net_connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set connections_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connections_before [$net getName] [net_connections $net]
}

# clock changes of the level
# They come after the state above is taken, so that their nets are routed
# again, and those nets fall back on placement estimates like repair's.
# The extraction is read again over the nets that the clock changes
# altered, though it describes their old pins. Leaving their networks out
# does not help: the placement estimate gives a clock net no wire at all
# (5.7 fF on the clock entry net against 50.5 fF extracted on slice-route-10),
# which put the whole tree 110 ps early in repair's view.
if {[info exists eco_clock_changes]} {
  source $eco_clock_changes
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $::env(BUILD_DIR)/eco_before.spef
  }
}

# repair
# Slew and capacitance are repaired 10% inside their limits, because a
# repaired net is judged on its placement estimate, which misses the detours
# of its new route.
eco_step repair_design
repair_design -slew_margin 10 -cap_margin 10

# Buffers are not removed. The router merges the routes of the two nets, and
# the routes loaded from the guides do not reach every pin (GRT-0703).
eco_step "setup repair"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin [dict get $tech::setup_margin_ps eco] -repair_tns 100 \
  -skip_buffer_removal

# Hold repair keeps a buffer while the design's worst setup slack stays
# above its margin or does not fall. With scan_en free the worst setup path
# can be the scan enable's own fanout, timed at the functional clock, and a
# buffer on any other path then goes unchecked: on slice-route-10, 48 hold
# buffers took setup in functional mode from +24.8 ps to -112.5 ps.
# Hold is therefore repaired in functional mode first, where the scan hops
# are timed as well, and then with scan_en free for the scan enable's own
# paths.
eco_step "hold repair"
repair_timing -hold -hold_margin [dict get $tech::hold_margin_ps eco]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin [dict get $tech::hold_margin_ps eco]
eco_figures "after repair, estimated"
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
unset_case_analysis [get_ports scan_en]

# legalization
# Every cell that repair left as it was is locked, so only new and resized
# cells move.
eco_step legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} continue
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed nets
# A net is routed again when its pins changed, or when one of its cells is
# new, moved, or resized to a master whose pin shapes differ. A change of
# threshold voltage alone keeps the layout of every pin, so those nets keep
# their wires.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set database [ord::get_db]
set new_cells 0
set resized_cells 0
set moved_cells 0
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr new_cells
    lappend changed_cells $inst
    continue
  }
  set master_before [dict get $masters_before $name]
  set master [$inst getMaster]
  if {$master_before ne [$master getName]} {
    incr resized_cells
    if {[pin_shapes [$database findMaster $master_before]] ne [pin_shapes $master]} {
      lappend changed_cells $inst
      continue
    }
  }
  if {[dict get $places_before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved_cells
    lappend changed_cells $inst
  }
}

set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne [net_connections $net]} {
    dict set changed_nets $name $net
  }
}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed_nets [$net getName] $net
  }
}
puts "eco: $new_cells new cells, $resized_cells resized, $moved_cells moved by legalization"
puts "eco: [llength $changed_cells] cells with new pin shapes or places, [dict size $changed_nets] nets to route again"

# global route of changed nets
eco_step "global route of changed nets"
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set congestion_report $::env(BUILD_DIR)/eco_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -verbose -congestion_report_file $congestion_report

# Every signal wire is removed, and the detailed route starts again from the
# guides: those of the route stage on the nets that the ECO left alone, and
# the incremental global route's on the others. An incremental detailed
# route among the old wires did not converge on either level: on
# slice-route-10 it ended at 37 violations after twenty passes at best, and
# at 3,613 once a pin without access point (DRT-1231, on a net that the ECO
# had not touched) restarted it; at the top it stalled near 4,620
# (slice-eco-2, top-eco-1). The full detailed route of the route stage
# converges on both levels (slice-route-10, top-route-3).
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: wires of $removed nets removed"

set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  puts stderr "eco: [llength $unguided] nets have no guide, first [lrange $unguided 0 9]"
  exit 1
}

# The database before the detailed route lets a trial of the router start
# here.
write_db $::env(BUILD_DIR)/eco_global_route.odb

# detailed route
# As in the route stage: at most twenty passes, and it stops once clean.
# Every pass leaves its own report (eco_drc.rpt-N.rpt).
eco_step "detailed route"
detailed_route -output_drc $::env(BUILD_DIR)/eco_drc.rpt \
  -output_maze $::env(BUILD_DIR)/eco_maze.log \
  -drc_report_iter_step 1 \
  -droute_end_iter 20 \
  -verbose 1

# last violations
# The nets that the router's report names are routed again among the
# others, at most twice (flow/common/route_repair.tcl).
source flow/common/route_repair.tcl
for {set round 1} {$round <= 2 && [drt::detailed_route_num_drvs] > 0} {incr round} {
  eco_step "route repair, round $round"
  route_violating_nets $block $::env(BUILD_DIR)/eco_drc.rpt 20 \
    -output_maze $::env(BUILD_DIR)/eco_maze.log
}
puts "eco: [drt::detailed_route_num_drvs] router violations left"
check_antennas -report_file $::env(BUILD_DIR)/eco_antennas.rpt
report_design_area

write_db $::env(BUILD_DIR)/eco.odb

# extracted timing after the ECO
eco_step extraction
eco_extract $::env(BUILD_DIR)/eco_after.spef
eco_figures "after, extracted"
eco_step done
