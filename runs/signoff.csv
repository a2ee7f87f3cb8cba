name,figure,value
hoolock_pse,bench_cycles,10454
hoolock_pse,bench_gap_checks,1583
hoolock_pse,bench_group_checks,295
hoolock_pse,bench_latency_checks,88
hoolock_pse,bench_old_weight_picks_1_ahead,4
hoolock_pse,bench_old_weight_picks_2_ahead,4
hoolock_pse,bench_old_weight_picks_3_ahead,4
hoolock_pse,bench_old_weight_picks_4_ahead,0
hoolock_pse,bench_ops_per_kcycle,1000
hoolock_pse,bench_peak_inflight,192
hoolock_pse,bench_ready_checks,2532
hoolock_pse,bench_reset_core_entries,170
hoolock_pse,bench_reset_core_releases,121
hoolock_pse,bench_reset_ring_entries,28
hoolock_pse,bench_reset_ring_releases,24
hoolock_pse,bench_workload_end_ns,10979.3
hoolock_pse,bench_workload_start_ns,9867.3
hoolock_pse,cell_area_um2,7012.15
hoolock_pse,core_area_um2,19606.1
hoolock_pse,die_area_um2,20870.3
hoolock_pse,excepted_endpoints,8855
hoolock_pse,exceptions,19
hoolock_pse,hold_slack_ns,0.007692
hoolock_pse,max_delays_ns,15.111
hoolock_pse,period_ns,1.111
hoolock_pse,power_mw,81.2638
hoolock_pse,setup_slack_ns,0.013616
hoolock_pse,synth_cells,45575
hoolock_pse,timed_endpoints,37359
hoolock_pse,wire_length_um,343090
hoolock_pse_eco,bench_cycles,10454
hoolock_pse_eco,bench_gap_checks,1583
hoolock_pse_eco,bench_group_checks,295
hoolock_pse_eco,bench_latency_checks,88
hoolock_pse_eco,bench_old_weight_picks_1_ahead,4
hoolock_pse_eco,bench_old_weight_picks_2_ahead,4
hoolock_pse_eco,bench_old_weight_picks_3_ahead,4
hoolock_pse_eco,bench_old_weight_picks_4_ahead,0
hoolock_pse_eco,bench_ops_per_kcycle,1000
hoolock_pse_eco,bench_peak_inflight,192
hoolock_pse_eco,bench_ready_checks,2532
hoolock_pse_eco,bench_reset_core_entries,170
hoolock_pse_eco,bench_reset_core_releases,121
hoolock_pse_eco,bench_reset_ring_entries,28
hoolock_pse_eco,bench_reset_ring_releases,24
hoolock_pse_eco,bench_workload_end_ns,10979.3
hoolock_pse_eco,bench_workload_start_ns,9867.3
hoolock_pse_eco,cell_area_um2,7020.12
hoolock_pse_eco,core_area_um2,19606.1
hoolock_pse_eco,die_area_um2,20870.3
hoolock_pse_eco,excepted_endpoints,8855
hoolock_pse_eco,exceptions,19
hoolock_pse_eco,hold_slack_ns,0.005021
hoolock_pse_eco,max_delays_ns,15.111
hoolock_pse_eco,period_ns,1.111
hoolock_pse_eco,power_mw,81.3424
hoolock_pse_eco,setup_slack_ns,0.005329
hoolock_pse_eco,synth_cells,45575
hoolock_pse_eco,timed_endpoints,37359
hoolock_pse_eco,wire_length_um,345898
