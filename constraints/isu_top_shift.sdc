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

# scan enable
# shift mode holds scan_en at 1, so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [get_ports -filter "direction == output" host_*]
set_load 10 [get_ports -filter "direction == output" media*]
set_load 5 [get_ports -filter "direction == output" ring_*]
set_load 5 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# core_clk: host interface
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$core -max 4000 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 4000 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# core_clk: media interfaces
set media_inputs [get_ports -filter "direction == input" media*]
set media_outputs [get_ports -filter "direction == output" media*]
set_input_delay {*}$core -max 4000 $media_inputs
set_input_delay {*}$core -min 0 $media_inputs
set_output_delay {*}$core -max 4000 $media_outputs
set_output_delay {*}$core -min 0 $media_outputs

# core_clk: scan
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 4000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# ring_clk: register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# ring_clk: scan
set ring_scan_inputs [get_ports {scan_in[4] scan_in[11]}]
set ring_scan_outputs [get_ports {scan_out[4] scan_out[11]}]
set_input_delay {*}$ring -max 4000 $ring_scan_inputs
set_input_delay {*}$ring -min 0 $ring_scan_inputs
set_output_delay {*}$ring -max 4000 $ring_scan_outputs
set_output_delay {*}$ring -min 0 $ring_scan_outputs

# asynchronous resets
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# both reset pins are asynchronous and enter isu_reset_sync in their own
# domain. Bound the pin-to-synchronizer wire to the functional core period, as
# in functional mode, and drop its hold check, which a metastable first stage
# makes meaningless.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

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
