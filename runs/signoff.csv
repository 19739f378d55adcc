name,figure,value
lnk_lane,bench_credit_return_cycles,20
lnk_lane,bench_cycles,31247
lnk_lane,bench_rx_cycles_per_beat,1.36
lnk_lane,bench_rx_host_cycles_per_beat,1.57
lnk_lane,bench_tx_cycles_per_beat,1.36
lnk_lane,bench_tx_host_cycles_per_beat,1.4
lnk_lane,bench_workload_end_ns,24780
lnk_lane,bench_workload_start_ns,4780
lnk_lane,cell_area_um2,2818.81
lnk_lane,core_area_um2,4347.54
lnk_lane,die_area_um2,4644.97
lnk_lane,excepted_endpoints,1188
lnk_lane,exceptions,22
lnk_lane,hold_slack_ns,0.006255
lnk_lane,max_delays_ns,1.241
lnk_lane,period_ns,0.941
lnk_lane,power_mw,4.9662
lnk_lane,setup_slack_ns,0.075503
lnk_lane,synth_cells,17866
lnk_lane,timed_endpoints,13538
lnk_lane,wire_length_um,107013
