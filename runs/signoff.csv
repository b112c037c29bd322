name,figure,value
ces_top,bench_cycles,59296
ces_top,bench_ingress_words_per_kcycle,1000
ces_top,bench_sample_queue_hwm,3
ces_top,cell_area_um2,636297
ces_top,core_area_um2,4.86534e+06
ces_top,die_area_um2,4.96034e+06
ces_top,excepted_endpoints,3368
ces_top,exceptions,14
ces_top,hold_slack_ns,0.058562
ces_top,max_delays_ns,12
ces_top,multicycles,44
ces_top,period_ns,12
ces_top,power_mw,82.5843
ces_top,setup_slack_ns,0
ces_top,synth_cells,48071
ces_top,timed_endpoints,55114
ces_top,wire_length_um,3.57168e+06
ces_top_lock_hysteresis,bench_cycles,59296
ces_top_lock_hysteresis,bench_ingress_words_per_kcycle,1000
ces_top_lock_hysteresis,bench_sample_queue_hwm,3
ces_top_lock_hysteresis,cell_area_um2,639526
ces_top_lock_hysteresis,core_area_um2,4.86534e+06
ces_top_lock_hysteresis,die_area_um2,4.96034e+06
ces_top_lock_hysteresis,excepted_endpoints,3400
ces_top_lock_hysteresis,exceptions,14
ces_top_lock_hysteresis,hold_slack_ns,0.059486
ces_top_lock_hysteresis,max_delays_ns,12
ces_top_lock_hysteresis,multicycles,44
ces_top_lock_hysteresis,period_ns,12
ces_top_lock_hysteresis,power_mw,82.6704
ces_top_lock_hysteresis,setup_slack_ns,0
ces_top_lock_hysteresis,synth_cells,48151
ces_top_lock_hysteresis,timed_endpoints,55302
ces_top_lock_hysteresis,wire_length_um,3.6369e+06
