source flow/common/libraries.tcl
source flow/common/scan.tcl
read_lef $::env(SLICE_DIR)/isu_slice.lef
read_liberty $::env(SLICE_DIR)/isu_slice.lib

read_db $::env(BUILD_DIR)/pdn.odb
source flow/top/edge_blockages.tcl
source $tech_dir/rc.tcl
read_sdc $::env(SDC)
set_dont_use $tech::dont_use
set_routing_layers -signal [join [dict get $tech::signal_layers isu_top] -] \
  -clock [join [dict get $tech::clock_layers isu_top] -]

# tie cells
foreach {tie port} {TIEHIx1 H TIELOx1 L} {
  foreach flavor {R L SL} {
    if {[llength [get_cells -quiet -hierarchical -filter "ref_name == ${tie}_ASAP7_75t_$flavor"]] > 0} {
      repair_tie_fanout [get_name [get_property [get_lib_cells */${tie}_ASAP7_75t_$flavor] library]]/${tie}_ASAP7_75t_$flavor/$port
    }
  }
}

# global placement
# Routability mode stalled near 78% overflow on this outline after its last
# inflation round, so the top is placed by timing alone.
set density 0.50
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
write_db $::env(BUILD_DIR)/global_place.odb

# scan chains
# Chains 0 to 4 pass through the slices as the rtl wires them. The top's own
# registers make chains 5 to 11.
scan_stitch {
  core_clk {scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7]
    scan_in[8] scan_out[8] scan_in[9] scan_out[9] scan_in[10] scan_out[10]}
  ring_clk {scan_in[11] scan_out[11]}
}

# port buffers
buffer_ports -inputs -outputs

# repair
# As in the slice, the scan enable is free for repair_design only.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design
report_checks -through [get_ports scan_en] -format end
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin [dict get $tech::setup_margin_ps placement] \
  -repair_tns 100 -max_passes 10000

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input fanout} -digits 1
report_checks -path_delay max -group_path_count 20 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(BUILD_DIR)/place.odb
