name,figure,value
hunan_pce,bench_symbol_period_cycles,7438
hunan_pce,cell_area_um2,11342.7
hunan_pce,core_area_um2,65844
hunan_pce,die_area_um2,67089.2
hunan_pce,excepted_endpoints,2382
hunan_pce,exceptions,13
hunan_pce,hold_slack_ns,0.005645
hunan_pce,max_delays_ns,1
hunan_pce,multicycles,8
hunan_pce,period_ns,1
hunan_pce,power_mw,60.9702
hunan_pce,setup_slack_ns,0.00236
hunan_pce,synth_cells,58623
hunan_pce,timed_endpoints,63564
hunan_pce,wire_length_um,579224
