source flow/common/libraries.tcl
source flow/common/scan.tcl

read_db $::env(BUILD_DIR)/pdn.odb
source $tech_dir/rc.tcl
read_sdc $::env(SDC)
set_dont_use $tech::dont_use
set_routing_layers -signal [join [dict get $tech::signal_layers isu_slice] -] \
  -clock [join [dict get $tech::clock_layers isu_slice] -]

# tie cells
foreach {tie port} {TIEHIx1 H TIELOx1 L} {
  foreach flavor {R L SL} {
    if {[llength [get_cells -quiet -hierarchical -filter "ref_name == ${tie}_ASAP7_75t_$flavor"]] > 0} {
      repair_tie_fanout [get_name [get_property [get_lib_cells */${tie}_ASAP7_75t_$flavor] library]]/${tie}_ASAP7_75t_$flavor/$port
    }
  }
}

# pins by connectivity
# A quick placement without the pins gives the pin order, then the timed
# placement starts again from it.
set density 0.50
global_placement -skip_io -density $density
source flow/slice/pins.tcl

# global placement
global_placement -timing_driven -routability_driven -density $density \
  -pad_left 1 -pad_right 1
write_db $::env(BUILD_DIR)/global_place.odb

# scan chains
scan_stitch {
  core_clk {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
  ring_clk {scan_in[4] scan_out[4]}
}

# port buffers
# They go in after the chains, so the scan ports get theirs too.
buffer_ports -inputs -outputs

# repair
# Placement timed the functional paths alone. The scan enable is freed for
# repair_design, so that its net, which reaches every register, is built as a
# fanout tree, then held at 0 again for setup repair as in functional mode.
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
