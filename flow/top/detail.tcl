set corners {slow fast}
source flow/top/corners.tcl

read_db $::env(BUILD_DIR)/global_route.odb
source $tech_dir/rc.tcl
set_routing_layers -signal [join [dict get $tech::signal_layers isu_top] -] \
  -clock [join [dict get $tech::clock_layers isu_top] -]

# detailed route
detailed_route -output_drc $::env(BUILD_DIR)/route_drc.rpt \
  -output_maze $::env(BUILD_DIR)/route_maze.log \
  -verbose 1
check_antennas -report_file $::env(BUILD_DIR)/route_antennas.rpt

report_design_area
write_db $::env(BUILD_DIR)/route.odb
