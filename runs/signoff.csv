name,figure,value
ces_top,bench_cycles,59296
ces_top,bench_ingress_words_per_kcycle,1000
ces_top,bench_sample_queue_hwm,3
ces_top,cell_area_um2,577913
ces_top,core_area_um2,4.86534e+06
ces_top,die_area_um2,4.96034e+06
ces_top,excepted_endpoints,3362
ces_top,exceptions,14
ces_top,hold_slack_ns,0.057171
ces_top,max_delays_ns,12
ces_top,multicycles,44
ces_top,period_ns,12
ces_top,power_mw,73.3222
ces_top,setup_slack_ns,0
ces_top,synth_cells,45329
ces_top,timed_endpoints,48189
ces_top,wire_length_um,3.39496e+06
