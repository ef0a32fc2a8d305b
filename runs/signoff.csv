name,figure,value
hunan_pce,bench_symbol_period_cycles,7503
hunan_pce,cell_area_um2,10527.8
hunan_pce,core_area_um2,65844
hunan_pce,die_area_um2,67089.2
hunan_pce,excepted_endpoints,2764
hunan_pce,exceptions,14
hunan_pce,hold_slack_ns,0.001488
hunan_pce,max_delays_ns,1
hunan_pce,multicycles,9
hunan_pce,period_ns,1
hunan_pce,power_mw,55.3752
hunan_pce,setup_slack_ns,0.001023
hunan_pce,synth_cells,53430
hunan_pce,timed_endpoints,64464
hunan_pce,wire_length_um,595393
hunan_pce8,bench_symbol_period_cycles,7075
hunan_pce8,cell_area_um2,11405.1
hunan_pce8,core_area_um2,72345.7
hunan_pce8,die_area_um2,73650.6
hunan_pce8,excepted_endpoints,2968
hunan_pce8,exceptions,14
hunan_pce8,hold_slack_ns,0.002501
hunan_pce8,max_delays_ns,1
hunan_pce8,multicycles,9
hunan_pce8,period_ns,1
hunan_pce8,power_mw,60.8528
hunan_pce8,setup_slack_ns,0.00254
hunan_pce8,synth_cells,56543
hunan_pce8,timed_endpoints,69316
hunan_pce8,wire_length_um,638184
hunan_pce8_b,bench_symbol_period_cycles,7075
hunan_pce8_b,cell_area_um2,11405.1
hunan_pce8_b,core_area_um2,72345.7
hunan_pce8_b,die_area_um2,73650.6
hunan_pce8_b,excepted_endpoints,2968
hunan_pce8_b,exceptions,14
hunan_pce8_b,hold_slack_ns,0.001568
hunan_pce8_b,max_delays_ns,1
hunan_pce8_b,multicycles,9
hunan_pce8_b,period_ns,1
hunan_pce8_b,power_mw,60.8537
hunan_pce8_b,setup_slack_ns,0.001535
hunan_pce8_b,synth_cells,56611
hunan_pce8_b,timed_endpoints,69316
hunan_pce8_b,wire_length_um,639091
