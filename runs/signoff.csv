name,figure,value
hunan_pce,bench_symbol_period_cycles,7503
hunan_pce,cell_area_um2,10623.4
hunan_pce,core_area_um2,65844
hunan_pce,die_area_um2,67089.2
hunan_pce,excepted_endpoints,2717
hunan_pce,exceptions,14
hunan_pce,hold_slack_ns,0.001804
hunan_pce,max_delays_ns,1
hunan_pce,multicycles,9
hunan_pce,period_ns,1
hunan_pce,power_mw,55.1608
hunan_pce,setup_slack_ns,0.001706
hunan_pce,synth_cells,51032
hunan_pce,timed_endpoints,64594
hunan_pce,wire_length_um,583473
hunan_pce8,bench_symbol_period_cycles,7075
hunan_pce8,cell_area_um2,11353.4
hunan_pce8,core_area_um2,72345.7
hunan_pce8,die_area_um2,73650.6
hunan_pce8,excepted_endpoints,2915
hunan_pce8,exceptions,14
hunan_pce8,hold_slack_ns,0.001611
hunan_pce8,max_delays_ns,1
hunan_pce8,multicycles,9
hunan_pce8,period_ns,1
hunan_pce8,power_mw,60.2352
hunan_pce8,setup_slack_ns,0.001573
hunan_pce8,synth_cells,54326
hunan_pce8,timed_endpoints,69458
hunan_pce8,wire_length_um,629748
hunan_pce8_b,bench_symbol_period_cycles,7075
hunan_pce8_b,cell_area_um2,11353.4
hunan_pce8_b,core_area_um2,72345.7
hunan_pce8_b,die_area_um2,73650.6
hunan_pce8_b,excepted_endpoints,2915
hunan_pce8_b,exceptions,14
hunan_pce8_b,hold_slack_ns,0.001611
hunan_pce8_b,max_delays_ns,1
hunan_pce8_b,multicycles,9
hunan_pce8_b,period_ns,1
hunan_pce8_b,power_mw,60.236
hunan_pce8_b,setup_slack_ns,0.001522
hunan_pce8_b,synth_cells,54654
hunan_pce8_b,timed_endpoints,69458
hunan_pce8_b,wire_length_um,630378
