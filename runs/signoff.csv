name,figure,value
isu_slice,bench_completion_latency_cycles,9
isu_slice,bench_read_gbps,51.2
isu_slice,bench_request_latency_cycles,8
isu_slice,bench_unmapped_share_percent,4.76
isu_slice,bench_write_gbps,51.2
isu_slice,cell_area_um2,4331.81
isu_slice,core_area_um2,20248
isu_slice,die_area_um2,20891.5
isu_slice,excepted_endpoints,528
isu_slice,exceptions,10
isu_slice,hold_slack_ns,0.007955
isu_slice,max_delays_ns,1.25
isu_slice,period_ns,1.25
isu_slice,power_mw,22.0281
isu_slice,setup_slack_ns,0.024562
isu_slice,synth_cells,18540
isu_slice,timed_endpoints,26610
isu_slice,wire_length_um,642216
isu_top,bench_completion_latency_cycles,9
isu_top,bench_read_gbps,51.2
isu_top,bench_request_latency_cycles,8
isu_top,bench_unmapped_share_percent,4.76
isu_top,bench_write_gbps,51.2
isu_top,cell_area_um2,9937.25
isu_top,core_area_um2,341483
isu_top,die_area_um2,344573
isu_top,excepted_endpoints,3772
isu_top,exceptions,14
isu_top,hold_slack_ns,0.008859
isu_top,max_delays_ns,1.25
isu_top,period_ns,1.25
isu_top,power_mw,194.432
isu_top,setup_slack_ns,-0.005058
isu_top,synth_cells,41240
isu_top,timed_endpoints,74930
isu_top,wire_length_um,1.56004e+06
