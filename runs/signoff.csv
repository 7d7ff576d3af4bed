name,figure,value
ballarat,bench_error_loop_cycles,9
ballarat,bench_hop_cycles,48956
ballarat,cell_area_um2,1.10474e+06
ballarat,core_area_um2,1.15222e+07
ballarat,die_area_um2,1.81175e+07
ballarat,excepted_endpoints,930
ballarat,exceptions,20
ballarat,hold_slack_ns,0.027801
ballarat,max_delays_ns,11.428
ballarat,multicycles,3
ballarat,period_ns,11.428
ballarat,power_mw,25.3583
ballarat,setup_slack_ns,1.03622
ballarat,synth_cells,50764
ballarat,timed_endpoints,49107
ballarat,wire_length_um,3.68333e+06
