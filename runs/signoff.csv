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
hunan_pce8,bench_symbol_period_cycles,7065
hunan_pce8,cell_area_um2,11030.8
hunan_pce8,core_area_um2,72345.7
hunan_pce8,die_area_um2,73650.6
hunan_pce8,excepted_endpoints,2916
hunan_pce8,exceptions,14
hunan_pce8,hold_slack_ns,0.001569
hunan_pce8,max_delays_ns,1
hunan_pce8,multicycles,9
hunan_pce8,period_ns,1
hunan_pce8,power_mw,60.2416
hunan_pce8,setup_slack_ns,0.002815
hunan_pce8,synth_cells,54118
hunan_pce8,timed_endpoints,68638
hunan_pce8,wire_length_um,611698
hunan_pce8_b,bench_symbol_period_cycles,7065
hunan_pce8_b,cell_area_um2,11030.8
hunan_pce8_b,core_area_um2,72345.7
hunan_pce8_b,die_area_um2,73650.6
hunan_pce8_b,excepted_endpoints,2916
hunan_pce8_b,exceptions,14
hunan_pce8_b,hold_slack_ns,0.001569
hunan_pce8_b,max_delays_ns,1
hunan_pce8_b,multicycles,9
hunan_pce8_b,period_ns,1
hunan_pce8_b,power_mw,60.2427
hunan_pce8_b,setup_slack_ns,0.002351
hunan_pce8_b,synth_cells,53893
hunan_pce8_b,timed_endpoints,68638
hunan_pce8_b,wire_length_um,612902
