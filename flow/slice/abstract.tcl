source flow/common/libraries.tcl

read_db $::env(BUILD_DIR)/place.odb
source $tech_dir/rc.tcl
read_sdc $::env(SDC)

# Every layer that the slice uses is closed to the top, which crosses it on
# M7 only.
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/isu_slice.lef

# timing view at the slow corner, from placement parasitics and ideal clocks
estimate_parasitics -placement
write_timing_model -library_name isu_slice_slow $::env(BUILD_DIR)/isu_slice.lib
