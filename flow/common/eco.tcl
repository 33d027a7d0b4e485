read_db $::env(BUILD_DIR)/route.odb
source $tech_dir/rc.tcl
set_dont_use $tech::dont_use
unset_dont_use $tech::hold_buffers
set_routing_layers -signal [join [dict get $tech::signal_layers $level] -] \
  -clock [join [dict get $tech::clock_layers $level] -]
set block [ord::get_db_block]

source flow/common/eco_procs.tcl

# the route stage's guides, for the nets that the ECO leaves alone
set route_guides [eco_guides_snapshot]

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
set state_before [eco_state]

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

# Nets that repair_design leaves over the slew limit
# repair_design places a net's repeaters by its Steiner tree and judges them
# on the placement estimate, so a net whose route detours keeps its slew. On
# slice-eco-5, net13902 (two pins 99 um apart, driven by a BUFx16f of an
# earlier stage's repair) had been routed over about 280 um, mostly on M2
# and M3, since the route stage (53.9 fF and 9.6 kohm extracted before and
# after the ECO), and its far pin read 655 ps against the 320 ps limit after
# every stage; net13833 (a span of 103 um, 481 ps) likewise. Such a net is
# repaired again with repeaters spaced by its span and its slew
# (eco_repair_by_span).
eco_step "repair of detoured nets"
set detoured 0
dict for {name over} [eco_slew_ratios] {
  lassign $over ratio net
  eco_repair_by_span $net $ratio
  incr detoured
}
puts "eco: $detoured nets over the slew limit after repair_design repaired again by their span"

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
eco_step legalization
eco_legalize $state_before

# global route of changed nets
eco_step "global route of changed nets"
set changed_nets [eco_changed_nets $state_before]
eco_end_global_route $changed_nets $::env(BUILD_DIR)/eco_congestion.rpt

# second repair, on the global route's estimate
# The incremental global route reroutes not only the nets that repair
# changed but also others round them, to make room, and on slice-eco-3 it
# took long nets from M6 down to M2 to M4 with detours: the guide of
# net8019 (two pins, 144 um apart, which repair had not touched) went from
# 56 boxes, 139 um of them on M6, to 309 spread over M2 to M6, and its
# extracted load from 38.9 to 57.8 fF. Of the 25 nets over the slew limit
# after the detailed route, the global route's estimate puts 16 over it and
# 6 more within 10% of it (slice-fix-1), where repair had judged them on
# the extraction or their placement estimate. The nets over a limit on
# that estimate are therefore repaired again, in rounds, each judged on the
# estimate after the previous round's route, until no net is over a limit
# there or three rounds have run.
# Each round judges first and repairs then on the placement estimate: the
# router's incremental mode must start before the repair, so that the
# router sees what the repair changes, and once started it loads every
# route from the guides in the database, which stop short of pins, and
# repair_design and the resizer cannot build a buffer tree on such a route
# (RSZ-0074 on _12166_ of slice-fix-1). A net over the slew limit gets
# repeaters spaced by its span and its slew on the global route's estimate
# (eco_repair_by_span), since the placement estimate misses its detour.
# Started after the repair, as in slice-eco-5, the router routed nothing
# again: the nets that the first round changed had no route to their new
# buffers (EST-0026), the estimate then saw no pin over a limit, and on the
# next trial a net whose cell the round had resized was left with no guide
# at all.
eco_step "repair on the global route's estimate"
estimate_parasitics -global_routing
eco_figures "before the second repair, global route's estimate"
for {set round 1} {$round <= 3} {incr round} {
  set over [eco_violating_nets]
  if {[dict size $over] == 0} break
  set ratios [eco_slew_ratios]
  set state_global [eco_state]
  global_route -start_incremental
  estimate_parasitics -placement
  set by_span 0
  dict for {name net} $over {
    if {[dict exists $ratios $name]} {
      eco_repair_by_span $net [lindex [dict get $ratios $name] 0]
      incr by_span
    } else {
      rsz::repair_net_cmd $net 0 10 10
    }
  }
  puts "eco: second repair, round $round: [dict size $over] nets over a limit repaired, $by_span of them over the slew limit by their span"
  eco_legalize $state_global
  set changed_again [eco_changed_nets $state_global]
  eco_end_global_route $changed_again $::env(BUILD_DIR)/eco_congestion_2.rpt
  estimate_parasitics -global_routing
  eco_figures "after round $round of the second repair, global route's estimate"
}

# the route stage's guides again on the nets that the ECO left alone
# The incremental global route reroutes nets round the ones that changed, to
# make room, and the detailed route then did not converge where they
# crowd: on slice-eco-4, 841 nets that the ECO had not changed had new guides,
# 205 of them in the age matrix, and the detailed route left 16 violations
# there after twenty passes, where the route stage's own had converged.
# Those nets go back to the route stage's guides, which its detailed route
# routed clean, and only the changed nets keep the new ones.
puts "eco: the route stage's guides put back on [eco_restore_guides $route_guides] nets that the ECO left alone"
unset route_guides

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
# At most 64 passes, the router's default, and it stops once clean. With the
# route stage's limit of twenty, slice-eco-5 stopped at 14 violations while
# its last passes still lowered the count (26, 26, 17, 16, 14), where the
# route stage's own had gone from 41 to 1 and 0 in its last two.
# Every pass leaves its own report (eco_drc.rpt-N.rpt).
eco_step "detailed route"
detailed_route -output_drc $::env(BUILD_DIR)/eco_drc.rpt \
  -output_maze $::env(BUILD_DIR)/eco_maze.log \
  -drc_report_iter_step 1 \
  -droute_end_iter 64 \
  -verbose 1

# No repair of the last violations follows. Routing again the nets that the
# router's report names, among the others held fixed, did not lower them:
# on the slice, 12 violations after the twentieth pass became 14 after two
# such rounds, which took 47 minutes (slice-fix-1), and the 162 nets round
# the age matrix gave 946 after eight passes in a trial (slice-fix-1).
puts "eco: [drt::detailed_route_num_drvs] router violations left"
check_antennas -report_file $::env(BUILD_DIR)/eco_antennas.rpt
report_design_area

write_db $::env(BUILD_DIR)/eco.odb

# extracted timing after the ECO
eco_step extraction
eco_extract $::env(BUILD_DIR)/eco_after.spef
eco_figures "after, extracted"
eco_step done
