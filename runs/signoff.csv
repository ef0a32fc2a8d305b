name,figure,value
hunan_pce,bench_symbol_period_cycles,7438
hunan_pce,cell_area_um2,10179.2
hunan_pce,core_area_um2,65844
hunan_pce,die_area_um2,67089.2
hunan_pce,excepted_endpoints,2718
hunan_pce,exceptions,14
hunan_pce,hold_slack_ns,0.003218
hunan_pce,max_delays_ns,1
hunan_pce,multicycles,9
hunan_pce,period_ns,1
hunan_pce,power_mw,54.9309
hunan_pce,setup_slack_ns,0.001253
hunan_pce,synth_cells,50531
hunan_pce,timed_endpoints,63866
hunan_pce,wire_length_um,572352
