# Fix stages: the last misses of the routed ECO database, judged on its
# extraction. This first stage (fix_vt.odb) changes threshold voltages
# only, so that no wire moves; the second (flow/common/fix_route.tcl,
# fix.odb) repairs the few nets that it leaves over a limit with new
# repeaters or larger drives and routes again.
#
# 1. Port register skew. The clock cells above late port registers are
#    given a faster threshold voltage of the same layout.
# 2. Slew and capacitance. The drivers of nets over their limits are given
#    a faster threshold voltage of the same layout.
# 3. Setup. The logic cells on the paths that miss setup in the functional
#    mode at the slow corner are given a faster threshold voltage, each only
#    while its hold slack in every mode and corner stays above a floor.
# 4. Hold. On each path that misses hold, the cell with the most setup
#    slack is given a slower threshold voltage, launching register
#    included.
#
# A master of another threshold voltage has the same size and pin shapes,
# so the routing stays as it is and only the GDS changes. Buffering would
# route many nets again among the others, and such a detailed route did not
# converge in the age matrix: 162 nets routed again after repair_design on
# the extraction left 946 violations there after eight passes (slice-fix-1).
# The caller sets level, corners and fix_clocks (pairs of a clock's name and
# the net at its root; empty where no port register skew is to be fixed),
# sources its corners file and then this file. Reads eco.odb and
# eco_after.spef, writes fix_vt.odb in BUILD_DIR.

read_db $::env(BUILD_DIR)/eco.odb
source $tech_dir/rc.tcl
set_dont_use $tech::dont_use
set block [ord::get_db_block]

set eco_label fix
source flow/common/eco_procs.tcl
source flow/common/fix_procs.tcl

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
puts "fix: $clock_cells clock cells given another threshold voltage for the port skew"

# slew and capacitance
eco_step "slew and capacitance"
puts "fix: [fix_violation_drivers 2] drivers given a faster threshold voltage"

# setup and hold by threshold voltage
# A cell is made faster only while its hold slack is above 25 ps, and put
# back under 5 ps: on slice-eco-7 the failing setup paths run through the
# completion path's age pick, whose cells have 110 ps and more of hold slack
# at the fast corner, a hold buffer of the tree stage among them. A cell is
# made slower only with 40 ps of setup slack, twice the ECO stage's setup
# margin.
eco_step "setup and hold"
puts "fix: [fix_setup_vt slow 4 25.0 5.0] cells given a faster threshold voltage for setup"
puts "fix: [fix_hold_vt 4 40.0] cells given a slower threshold voltage for hold"
eco_figures "after the threshold voltages, extracted"
write_db $::env(BUILD_DIR)/fix_vt.odb
eco_step done
