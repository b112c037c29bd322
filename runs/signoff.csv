name,figure,value
ces_top,bench_cycles,59296
ces_top,bench_ingress_words_per_kcycle,1000
ces_top,bench_sample_queue_hwm,3
ces_top,cell_area_um2,645432
ces_top,core_area_um2,4.86534e+06
ces_top,die_area_um2,4.96034e+06
ces_top,excepted_endpoints,3688
ces_top,exceptions,14
ces_top,hold_slack_ns,0.090229
ces_top,max_delays_ns,12
ces_top,multicycles,44
ces_top,period_ns,12
ces_top,power_mw,83.2014
ces_top,setup_slack_ns,0
ces_top,synth_cells,48528
ces_top,timed_endpoints,55341
ces_top,wire_length_um,3.63188e+06
