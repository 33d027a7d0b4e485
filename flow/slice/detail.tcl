set corners {slow fast}
source flow/slice/corners.tcl

read_db $::env(BUILD_DIR)/global_route.odb
source $tech_dir/rc.tcl
set_routing_layers -signal [join [dict get $tech::signal_layers isu_slice] -] \
  -clock [join [dict get $tech::clock_layers isu_slice] -]

# detailed route
# The passes are limited to ten. On the slice of slice-route-5 the count fell
# from 19,758 to 763 in nine passes and then stayed near 757 at six minutes a
# pass, so later passes only delay the database that sign-off reads.
detailed_route -output_drc $::env(BUILD_DIR)/route_drc.rpt \
  -output_maze $::env(BUILD_DIR)/route_maze.log \
  -droute_end_iter 10 \
  -verbose 1

# antennas
# The ASAP7 technology LEF has no antenna rules, so this check cannot find a
# violation. It runs to show that.
check_antennas -report_file $::env(BUILD_DIR)/route_antennas.rpt

report_design_area
write_db $::env(BUILD_DIR)/route.odb
