name,figure,value
hoolock_pse,bench_cycles,10454
hoolock_pse,bench_gap_checks,1614
hoolock_pse,bench_latency_checks,12
hoolock_pse,bench_ops_per_kcycle,1000
hoolock_pse,bench_peak_inflight,196
hoolock_pse,bench_ready_checks,2532
hoolock_pse,bench_workload_end_ns,10979.3
hoolock_pse,bench_workload_start_ns,9867.3
hoolock_pse,cell_area_um2,8483.81
hoolock_pse,core_area_um2,19606.1
hoolock_pse,die_area_um2,20870.3
hoolock_pse,excepted_endpoints,14920
hoolock_pse,exceptions,17
hoolock_pse,hold_slack_ns,0.005633
hoolock_pse,max_delays_ns,15.111
hoolock_pse,period_ns,1.111
hoolock_pse,power_mw,81.5063
hoolock_pse,setup_slack_ns,-0.106343
hoolock_pse,synth_cells,51518
hoolock_pse,timed_endpoints,34478
hoolock_pse,wire_length_um,388416
