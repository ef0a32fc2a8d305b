name,figure,value
hunan_pce,bench_symbol_period_cycles,7438
hunan_pce,cell_area_um2,11568.4
hunan_pce,core_area_um2,65844
hunan_pce,die_area_um2,67089.2
hunan_pce,excepted_endpoints,2382
hunan_pce,exceptions,13
hunan_pce,hold_slack_ns,0.006328
hunan_pce,max_delays_ns,1
hunan_pce,multicycles,8
hunan_pce,period_ns,1
hunan_pce,power_mw,60.8919
hunan_pce,setup_slack_ns,0.000115
hunan_pce,synth_cells,58623
hunan_pce,timed_endpoints,63564
hunan_pce,wire_length_um,598558
