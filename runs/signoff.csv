name,figure,value
lbs_reorder,bench_cycles,4284
lbs_reorder,bench_desc_latency_cycles,2
lbs_reorder,bench_lone_cell_latency_cycles,23
lbs_reorder,bench_periodic_throughput_permille,1000
lbs_reorder,bench_random_throughput_permille,966
lbs_reorder,bench_single_flow_permille,1000
lbs_reorder,bench_throughput_permille,1000
lbs_reorder,bench_window_end_ns,3792
lbs_reorder,bench_window_start_ns,1906
lbs_reorder,cell_area_um2,8197.01
lbs_reorder,core_area_um2,35429.4
lbs_reorder,die_area_um2,35627.9
lbs_reorder,excepted_endpoints,0
lbs_reorder,exceptions,2
lbs_reorder,hold_slack_ns,-0.144782
lbs_reorder,period_ns,0.943
lbs_reorder,power_mw,93.7149
lbs_reorder,setup_slack_ns,-0.05656
lbs_reorder,synth_cells,37678
lbs_reorder,timed_endpoints,49988
lbs_reorder,wire_length_um,641947
lbs_slice,bench_cycles,4284
lbs_slice,bench_desc_latency_cycles,2
lbs_slice,bench_lone_cell_latency_cycles,23
lbs_slice,bench_periodic_throughput_permille,1000
lbs_slice,bench_random_throughput_permille,966
lbs_slice,bench_single_flow_permille,1000
lbs_slice,bench_throughput_permille,1000
lbs_slice,bench_window_end_ns,3792
lbs_slice,bench_window_start_ns,1906
lbs_slice,cell_area_um2,9644.54
lbs_slice,core_area_um2,150710
lbs_slice,die_area_um2,151250
lbs_slice,excepted_endpoints,0
lbs_slice,exceptions,2
lbs_slice,hold_slack_ns,-0.061622
lbs_slice,period_ns,0.943
lbs_slice,power_mw,321.585
lbs_slice,setup_slack_ns,-0.08053
lbs_slice,synth_cells,43302
lbs_slice,timed_endpoints,61032
lbs_slice,wire_length_um,712233
lbs_tile,bench_cycles,4284
lbs_tile,bench_desc_latency_cycles,2
lbs_tile,bench_lone_cell_latency_cycles,23
lbs_tile,bench_periodic_throughput_permille,1000
lbs_tile,bench_random_throughput_permille,966
lbs_tile,bench_single_flow_permille,1000
lbs_tile,bench_throughput_permille,1000
lbs_tile,bench_window_end_ns,3792
lbs_tile,bench_window_start_ns,1906
lbs_tile,cell_area_um2,2205.66
lbs_tile,core_area_um2,17675.3
lbs_tile,die_area_um2,17800.8
lbs_tile,excepted_endpoints,0
lbs_tile,exceptions,2
lbs_tile,hold_slack_ns,-0.000835
lbs_tile,period_ns,0.943
lbs_tile,power_mw,46.6439
lbs_tile,setup_slack_ns,-0.01094
lbs_tile,synth_cells,9339
lbs_tile,timed_endpoints,12184
lbs_tile,wire_length_um,305501
