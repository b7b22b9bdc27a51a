name,figure,value
hwc,bench_cycles,40146
hwc,bench_dir_ops_per_cycle,2
hwc,bench_idle_end_ns,3516.5
hwc,bench_idle_start_ns,184.5
hwc,bench_latency_stream_gbps,16
hwc,bench_stream_gbps,37.2
hwc,bench_stream_window_end_ns,27666.8
hwc,bench_stream_window_start_ns,6528.6
hwc,cell_area_um2,8646.07
hwc,core_area_um2,173490
hwc,die_area_um2,175576
hwc,die_aspect,3
hwc,excepted_endpoints,1646
hwc,exceptions,17
hwc,hold_slack_ns,0.010151
hwc,max_delays_ns,14.166
hwc,period_ns,0.833
hwc,power_mw,170.576
hwc,setup_slack_ns,0.0016
hwc,synth_cells,39333
hwc,timed_endpoints,51017
hwc,wire_length_um,1.04491e+06
hwc_b0,bench_cycles,40146
hwc_b0,bench_dir_ops_per_cycle,2
hwc_b0,bench_idle_end_ns,3516.5
hwc_b0,bench_idle_start_ns,184.5
hwc_b0,bench_latency_stream_gbps,16
hwc_b0,bench_stream_gbps,37.2
hwc_b0,bench_stream_window_end_ns,27666.8
hwc_b0,bench_stream_window_start_ns,6528.6
hwc_b0,cell_area_um2,8705.67
hwc_b0,core_area_um2,152390
hwc_b0,die_area_um2,154506
hwc_b0,excepted_endpoints,1646
hwc_b0,exceptions,17
hwc_b0,hold_slack_ns,0.009892
hwc_b0,max_delays_ns,14.166
hwc_b0,period_ns,0.833
hwc_b0,power_mw,171.902
hwc_b0,setup_slack_ns,0.009554
hwc_b0,synth_cells,39333
hwc_b0,timed_endpoints,51017
hwc_b0,wire_length_um,1.08607e+06
hwc_slice,bench_cycles,40146
hwc_slice,bench_dir_ops_per_cycle,2
hwc_slice,bench_idle_end_ns,3516.5
hwc_slice,bench_idle_start_ns,184.5
hwc_slice,bench_latency_stream_gbps,16
hwc_slice,bench_stream_gbps,37.2
hwc_slice,bench_stream_window_end_ns,27666.8
hwc_slice,bench_stream_window_start_ns,6528.6
hwc_slice,cell_area_um2,7690.69
hwc_slice,core_area_um2,15013
hwc_slice,die_area_um2,15557.4
hwc_slice,excepted_endpoints,0
hwc_slice,exceptions,4
hwc_slice,hold_slack_ns,0.010065
hwc_slice,period_ns,0.833
hwc_slice,power_mw,17.4021
hwc_slice,setup_slack_ns,0.077638
hwc_slice,synth_cells,44805
hwc_slice,timed_endpoints,35952
hwc_slice,wire_length_um,379787
hwc_slice_b0,bench_cycles,40146
hwc_slice_b0,bench_dir_ops_per_cycle,2
hwc_slice_b0,bench_idle_end_ns,3516.5
hwc_slice_b0,bench_idle_start_ns,184.5
hwc_slice_b0,bench_latency_stream_gbps,16
hwc_slice_b0,bench_stream_gbps,37.2
hwc_slice_b0,bench_stream_window_end_ns,27666.8
hwc_slice_b0,bench_stream_window_start_ns,6528.6
hwc_slice_b0,cell_area_um2,7741.16
hwc_slice_b0,core_area_um2,13721.5
hwc_slice_b0,die_area_um2,14247.3
hwc_slice_b0,excepted_endpoints,0
hwc_slice_b0,exceptions,4
hwc_slice_b0,hold_slack_ns,0.010095
hwc_slice_b0,period_ns,0.833
hwc_slice_b0,power_mw,17.4176
hwc_slice_b0,setup_slack_ns,0.095976
hwc_slice_b0,synth_cells,44805
hwc_slice_b0,timed_endpoints,35952
hwc_slice_b0,wire_length_um,386587
