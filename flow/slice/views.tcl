set corner $::env(CORNER)
set corners [list $corner]
source flow/slice/corners.tcl

# The top's tree and route time the slices through views of the global-route
# database, so that they need not wait for the slice's detailed route. Its
# finish and sign-off read the views of the finished slice.
set stage $::env(VIEW_STAGE)
set views $::env(VIEWS_DIR)
read_db $::env(BUILD_DIR)/$stage.odb
source $tech_dir/rc.tcl

# abstract and parasitics
# The slow session of the finished slice writes both, and the other corners
# read its extraction.
if {$stage eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/isu_slice.lef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views/isu_slice.spef
  }
  read_spef $views/isu_slice.spef
}

# The views take the clock pins' 60 ps transition in place of their driving
# cell, which write_timing_model would count into every arc.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC)

# timing models (flow/slice/view_models.tcl)
report_worst_slack -max
report_worst_slack -min
source flow/slice/view_models.tcl
view_models $views $corner isu_slice
