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
lbs_reorder,cell_area_um2,8089.82
lbs_reorder,core_area_um2,34904.5
lbs_reorder,die_area_um2,35100.9
lbs_reorder,excepted_endpoints,0
lbs_reorder,exceptions,2
lbs_reorder,hold_slack_ns,-0.118561
lbs_reorder,period_ns,0.943
lbs_reorder,power_mw,92.5442
lbs_reorder,setup_slack_ns,-0.114573
lbs_reorder,synth_cells,37678
lbs_reorder,timed_endpoints,49992
lbs_reorder,wire_length_um,662592
lbs_tile,bench_cycles,4284
lbs_tile,bench_desc_latency_cycles,2
lbs_tile,bench_lone_cell_latency_cycles,23
lbs_tile,bench_periodic_throughput_permille,1000
lbs_tile,bench_random_throughput_permille,966
lbs_tile,bench_single_flow_permille,1000
lbs_tile,bench_throughput_permille,1000
lbs_tile,bench_window_end_ns,3792
lbs_tile,bench_window_start_ns,1906
lbs_tile,cell_area_um2,2054.73
lbs_tile,core_area_um2,18055.9
lbs_tile,die_area_um2,18182.9
lbs_tile,excepted_endpoints,0
lbs_tile,exceptions,2
lbs_tile,hold_slack_ns,-0.019779
lbs_tile,period_ns,0.943
lbs_tile,power_mw,45.6895
lbs_tile,setup_slack_ns,-0.027479
lbs_tile,synth_cells,9339
lbs_tile,timed_endpoints,12186
lbs_tile,wire_length_um,328075
