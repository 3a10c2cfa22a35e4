name,figure,value
laxfield_ctx,bench_burst_save_stalls,0
laxfield_ctx,bench_core_cycles_per_restore,1.25
laxfield_ctx,bench_core_cycles_per_save,1.25
laxfield_ctx,bench_cycles,13688
laxfield_ctx,bench_forward_latency_max,5
laxfield_ctx,bench_lane_stall_core_cycles_per_restore,1.25
laxfield_ctx,bench_restore_accept_latency_max,11.11
laxfield_ctx,bench_save_accept_max,3
laxfield_ctx,bench_table_entries,36
laxfield_ctx,bench_window_end_ns,13424
laxfield_ctx,bench_window_start_ns,923
laxfield_ctx,cell_area_um2,11831.2
laxfield_ctx,core_area_um2,41972.9
laxfield_ctx,die_area_um2,43810.7
laxfield_ctx,excepted_endpoints,436
laxfield_ctx,exceptions,16
laxfield_ctx,hold_slack_ns,0.009836
laxfield_ctx,max_delays_ns,2.25
laxfield_ctx,period_ns,1
laxfield_ctx,power_mw,105.759
laxfield_ctx,setup_slack_ns,0.020209
laxfield_ctx,synth_cells,62879
laxfield_ctx,timed_endpoints,64466
laxfield_ctx,wire_length_um,768636
laxfield_ctx-eco1,bench_burst_save_stalls,0
laxfield_ctx-eco1,bench_core_cycles_per_restore,1.25
laxfield_ctx-eco1,bench_core_cycles_per_save,1.25
laxfield_ctx-eco1,bench_cycles,13688
laxfield_ctx-eco1,bench_forward_latency_max,5
laxfield_ctx-eco1,bench_lane_stall_core_cycles_per_restore,1.25
laxfield_ctx-eco1,bench_restore_accept_latency_max,11.11
laxfield_ctx-eco1,bench_save_accept_max,3
laxfield_ctx-eco1,bench_table_entries,36
laxfield_ctx-eco1,bench_window_end_ns,13424
laxfield_ctx-eco1,bench_window_start_ns,923
laxfield_ctx-eco1,cell_area_um2,11831.9
laxfield_ctx-eco1,core_area_um2,41972.9
laxfield_ctx-eco1,die_area_um2,43810.7
laxfield_ctx-eco1,excepted_endpoints,436
laxfield_ctx-eco1,exceptions,16
laxfield_ctx-eco1,hold_slack_ns,0.009839
laxfield_ctx-eco1,max_delays_ns,2.25
laxfield_ctx-eco1,period_ns,1
laxfield_ctx-eco1,power_mw,105.761
laxfield_ctx-eco1,setup_slack_ns,0.020209
laxfield_ctx-eco1,synth_cells,62327
laxfield_ctx-eco1,timed_endpoints,64470
laxfield_ctx-eco1,wire_length_um,768705
laxfield_ctx-lp,bench_burst_save_stalls,0
laxfield_ctx-lp,bench_core_cycles_per_restore,1.25
laxfield_ctx-lp,bench_core_cycles_per_save,1.25
laxfield_ctx-lp,bench_cycles,13688
laxfield_ctx-lp,bench_forward_latency_max,5
laxfield_ctx-lp,bench_lane_stall_core_cycles_per_restore,1.25
laxfield_ctx-lp,bench_restore_accept_latency_max,11.11
laxfield_ctx-lp,bench_save_accept_max,3
laxfield_ctx-lp,bench_table_entries,36
laxfield_ctx-lp,bench_window_end_ns,13424
laxfield_ctx-lp,bench_window_start_ns,923
laxfield_ctx-lp,cell_area_um2,10854
laxfield_ctx-lp,core_area_um2,41972.9
laxfield_ctx-lp,die_area_um2,43810.7
laxfield_ctx-lp,excepted_endpoints,436
laxfield_ctx-lp,exceptions,16
laxfield_ctx-lp,hold_slack_ns,0.00129
laxfield_ctx-lp,max_delays_ns,2.25
laxfield_ctx-lp,period_ns,1
laxfield_ctx-lp,power_mw,72.114
laxfield_ctx-lp,setup_slack_ns,0.036295
laxfield_ctx-lp,synth_cells,52293
laxfield_ctx-lp,timed_endpoints,66504
laxfield_ctx-lp,wire_length_um,706651
