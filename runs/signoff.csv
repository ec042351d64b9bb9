name,figure,value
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
