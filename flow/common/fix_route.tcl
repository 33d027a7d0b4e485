# Second fix stage: the nets that the first (flow/common/fix.tcl) leaves
# over a slew or capacitance limit are repaired and routed again, and setup
# and hold are fixed by threshold voltage on the new extraction.
#
# A net still over a limit once its driver has the fastest threshold
# voltage gets a larger drive of the same function where that brings it
# under the limit, and otherwise repeaters spaced by its span and slew;
# only those nets are routed again. A larger drive serves a net whose
# slew comes from its driver: on slice-eco-6, BUFx3 to BUFx5 on net7985
# (145 um, 325 ps against 320) routed clean in two passes, in 8 minutes.
# It does not serve one whose slew comes from its wire: on slice-eco-7 a
# BUFx3 hold buffer 47 um from its one load read 433 ps at that load at
# the slow corner, and would still read 401 ps with a BUFx5 and 377 ps
# with a BUFx12.
# Setup and hold then follow as in the first stage, on the extraction
# after that route and, at the top, on the finished slice's views.
#
# The caller sets level and corners, sources its corners file and then this
# file. Reads fix_vt.odb and eco_after.spef, whose wires the first stage
# left as they were, and writes fix.odb in BUILD_DIR.

read_db $::env(BUILD_DIR)/fix_vt.odb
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

# nets still over a limit
eco_step "repair of nets over a limit"
set repaired [fix_repair_nets]
puts "fix: $repaired nets repaired and routed again"
if {$repaired > 0} {
  eco_figures "after the repair of nets, extracted again"
}

# setup and hold by threshold voltage again
# At the top this is the first timing on the finished slice's views.
eco_step "setup and hold again"
puts "fix: [fix_setup_vt slow 4 25.0 5.0] cells given a faster threshold voltage for setup"
puts "fix: [fix_hold_vt 4 40.0] cells given a slower threshold voltage for hold"
puts "fix: [fix_violation_drivers 2] drivers given a faster threshold voltage"
eco_figures "after the threshold voltages again, extracted"

write_db $::env(BUILD_DIR)/fix.odb
eco_step done
