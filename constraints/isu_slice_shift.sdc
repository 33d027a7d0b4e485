set_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memory macros have only a typical view, so their delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# scan enable
# shift mode holds scan_en at 1, so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
if {[info exists ::timing_view] && $::timing_view} {
  # write_timing_model counts a clock pin's driving cell into every arc of the
  # slice's views, so a session that writes them sets timing_view to 1 and gets
  # the top's clock slew limit of 60 ps instead.
  set_input_transition 60 [get_ports {core_clk ring_clk}]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# media inputs come through the top's own port buffers, which this cell stands
# for. Their delay is left out of the media input budget below.
set media_inputs [get_ports -filter "direction == input" media_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $media_inputs

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# core_clk: request broadcast and completion
set request_inputs [get_ports {core_rst_n tier_strap req_* cpl_ready}]
set completion_outputs [get_ports {cfg_tier cpl_valid cpl_write cpl_poison cpl_tag[*] cpl_data[*] cpl_arriving write_hold}]
set_input_delay {*}$core -max 4000 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 4000 $completion_outputs
set_output_delay {*}$core -min 0 $completion_outputs

# core_clk: media interface
set media_outputs [get_ports -filter "direction == output" media_*]
set_input_delay {*}$core -max 4000 $media_inputs
set_input_delay {*}$core -min 0 $media_inputs
set_output_delay {*}$core -max 4000 $media_outputs
set_output_delay {*}$core -min 0 $media_outputs

# core_clk: scan
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 4000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# ring_clk: register ring
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] ring_active}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# ring_clk: scan
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

# clock crossings
# core_clk and ring_clk stay asynchronous in shift mode. Every path between
# them ends in an isu_sync2 first stage or in a ring-node register that samples
# data held stable under the four-phase handshake. Keep the functional bound of
# one core period, so the layout meets one bound in both modes, and drop hold,
# which no phase relation defines.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
