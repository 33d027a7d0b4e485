name,figure,value
isu_slice,bench_completion_latency_cycles,5
isu_slice,bench_merge_share_random_error_percent,0
isu_slice,bench_merge_share_ratio_0_4,4
isu_slice,bench_merge_share_ratio_4_6,1
isu_slice,bench_merge_share_ratio_nonvolatile,1
isu_slice,bench_read_gbps,51.2
isu_slice,bench_request_latency_cycles,8
isu_slice,bench_slice_rate_2way_gbps,51.2
isu_slice,bench_slice_rate_4way_gbps,51.2
isu_slice,bench_slice_read_rate_trip1,1
isu_slice,bench_slice_read_rate_trip100,0.5981
isu_slice,bench_slice_read_rate_trip200,0.3092
isu_slice,bench_slice_read_rate_trip30,1
isu_slice,bench_slice_read_rate_trip350_450,0.1536
isu_slice,bench_slice_read_rate_trip400,0.1572
isu_slice,bench_slice_write_rate_trip1,1
isu_slice,bench_slice_write_rate_trip100,0.5981
isu_slice,bench_slot_overhead_cycles,7
isu_slice,bench_slot_overhead_write_cycles,7
isu_slice,bench_unmapped_share_percent,4.76
isu_slice,bench_write_gbps,51.2
isu_slice,bench_write_rate_after_stall_1,1
isu_slice,bench_write_rate_after_stall_2,1
isu_slice,bench_write_rate_after_stall_40,1
isu_slice,bench_write_rate_after_stall_7,1
isu_slice,bench_write_rate_stall_01pct,0.9925
isu_slice,bench_write_rate_stall_1pct,0.928
isu_slice,bench_write_stall_cost_01pct,9
isu_slice,bench_write_stall_cost_1pct,8.15
isu_slice,cell_area_um2,4237.17
isu_slice,core_area_um2,20882.4
isu_slice,die_area_um2,21535.2
isu_slice,excepted_endpoints,528
isu_slice,exceptions,10
isu_slice,hold_slack_ns,0.002583
isu_slice,max_delays_ns,1.25
isu_slice,period_ns,1.25
isu_slice,power_mw,21.852
isu_slice,setup_slack_ns,0.051565
isu_slice,synth_cells,20139
isu_slice,timed_endpoints,26650
isu_slice,wire_length_um,634750
isu_top,bench_completion_latency_cycles,5
isu_top,bench_merge_share_random_error_percent,0
isu_top,bench_merge_share_ratio_0_4,4
isu_top,bench_merge_share_ratio_4_6,1
isu_top,bench_merge_share_ratio_nonvolatile,1
isu_top,bench_read_gbps,51.2
isu_top,bench_request_latency_cycles,8
isu_top,bench_slice_rate_2way_gbps,51.2
isu_top,bench_slice_rate_4way_gbps,51.2
isu_top,bench_slice_read_rate_trip1,1
isu_top,bench_slice_read_rate_trip100,0.5981
isu_top,bench_slice_read_rate_trip200,0.3092
isu_top,bench_slice_read_rate_trip30,1
isu_top,bench_slice_read_rate_trip350_450,0.1536
isu_top,bench_slice_read_rate_trip400,0.1572
isu_top,bench_slice_write_rate_trip1,1
isu_top,bench_slice_write_rate_trip100,0.5981
isu_top,bench_slot_overhead_cycles,7
isu_top,bench_slot_overhead_write_cycles,7
isu_top,bench_unmapped_share_percent,4.76
isu_top,bench_write_gbps,51.2
isu_top,bench_write_rate_after_stall_1,1
isu_top,bench_write_rate_after_stall_2,1
isu_top,bench_write_rate_after_stall_40,1
isu_top,bench_write_rate_after_stall_7,1
isu_top,bench_write_rate_stall_01pct,0.9925
isu_top,bench_write_rate_stall_1pct,0.928
isu_top,bench_write_stall_cost_01pct,9
isu_top,bench_write_stall_cost_1pct,8.15
isu_top,cell_area_um2,10085.3
isu_top,core_area_um2,341483
isu_top,die_area_um2,344573
isu_top,excepted_endpoints,3772
isu_top,exceptions,14
isu_top,hold_slack_ns,0.008905
isu_top,max_delays_ns,1.25
isu_top,period_ns,1.25
isu_top,power_mw,194.362
isu_top,setup_slack_ns,0.01159
isu_top,synth_cells,40807
isu_top,timed_endpoints,74986
isu_top,wire_length_um,1.57314e+06
