name,figure,value
lnk_lane,bench_credit_return_cycles,22
lnk_lane,bench_cycles,35274
lnk_lane,bench_rx_cycles_per_beat,1.36
lnk_lane,bench_rx_frame_cycles_per_beat,1.55
lnk_lane,bench_rx_host_cycles_per_beat,1.57
lnk_lane,bench_tx_cycles_per_beat,1.36
lnk_lane,bench_tx_host_cycles_per_beat,1.4
lnk_lane,bench_workload_end_ns,24820
lnk_lane,bench_workload_start_ns,4820
lnk_lane,cell_area_um2,2747.09
lnk_lane,core_area_um2,4751.72
lnk_lane,die_area_um2,5062.45
lnk_lane,excepted_endpoints,1188
lnk_lane,exceptions,22
lnk_lane,hold_slack_ns,0.011965
lnk_lane,max_delays_ns,1.241
lnk_lane,period_ns,0.941
lnk_lane,power_mw,5.01728
lnk_lane,setup_slack_ns,0.039211
lnk_lane,synth_cells,17341
lnk_lane,timed_endpoints,13490
lnk_lane,wire_length_um,106730
lnk_top,bench_credit_return_cycles,22
lnk_top,bench_cycles,35274
lnk_top,bench_idle_end_ns,23019.4
lnk_top,bench_idle_start_ns,3020
lnk_top,bench_rx_cycles_per_beat,1.36
lnk_top,bench_rx_frame_cycles_per_beat,1.55
lnk_top,bench_rx_host_cycles_per_beat,1.57
lnk_top,bench_tx_cycles_per_beat,1.36
lnk_top,bench_tx_host_cycles_per_beat,1.4
lnk_top,bench_workload_end_ns,24820
lnk_top,bench_workload_start_ns,4820
lnk_top,cell_area_um2,12324.3
lnk_top,core_area_um2,104847
lnk_top,die_area_um2,106480
lnk_top,excepted_endpoints,481
lnk_top,exceptions,14
lnk_top,hold_slack_ns,0.010363
lnk_top,max_delays_ns,0.941
lnk_top,period_ns,0.941
lnk_top,power_mw,153.113
lnk_top,setup_slack_ns,0.009109
lnk_top,synth_cells,80989
lnk_top,timed_endpoints,54936
lnk_top,wire_length_um,901484
