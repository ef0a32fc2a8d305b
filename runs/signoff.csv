name,figure,value
hunan_pce,bench_symbol_period_cycles,7503
hunan_pce,cell_area_um2,10673.1
hunan_pce,core_area_um2,65844
hunan_pce,die_area_um2,67089.2
hunan_pce,excepted_endpoints,2507
hunan_pce,exceptions,14
hunan_pce,hold_slack_ns,0.00105
hunan_pce,max_delays_ns,1
hunan_pce,multicycles,9
hunan_pce,period_ns,1
hunan_pce,power_mw,54.5776
hunan_pce,setup_slack_ns,0.001813
hunan_pce,synth_cells,51307
hunan_pce,timed_endpoints,64972
hunan_pce,wire_length_um,589395
hunan_pce8,bench_symbol_period_cycles,7075
hunan_pce8,cell_area_um2,11506.8
hunan_pce8,core_area_um2,72345.7
hunan_pce8,die_area_um2,73650.6
hunan_pce8,excepted_endpoints,2675
hunan_pce8,exceptions,14
hunan_pce8,hold_slack_ns,0.000393
hunan_pce8,max_delays_ns,1
hunan_pce8,multicycles,9
hunan_pce8,period_ns,1
hunan_pce8,power_mw,60.0947
hunan_pce8,setup_slack_ns,0.000725
hunan_pce8,synth_cells,54894
hunan_pce8,timed_endpoints,69882
hunan_pce8,wire_length_um,652177
hunan_pce8_b,bench_symbol_period_cycles,7075
hunan_pce8_b,cell_area_um2,11506.8
hunan_pce8_b,core_area_um2,72345.7
hunan_pce8_b,die_area_um2,73650.6
hunan_pce8_b,excepted_endpoints,2675
hunan_pce8_b,exceptions,14
hunan_pce8_b,hold_slack_ns,0.000142
hunan_pce8_b,max_delays_ns,1
hunan_pce8_b,multicycles,9
hunan_pce8_b,period_ns,1
hunan_pce8_b,power_mw,60.0953
hunan_pce8_b,setup_slack_ns,0.000468
hunan_pce8_b,synth_cells,55114
hunan_pce8_b,timed_endpoints,69882
hunan_pce8_b,wire_length_um,652774
