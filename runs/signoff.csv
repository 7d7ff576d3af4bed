name,figure,value
ballarat,bench_error_loop_cycles,9
ballarat,bench_hop_cycles,48951
ballarat,cell_area_um2,1.10866e+06
ballarat,core_area_um2,1.15204e+07
ballarat,die_area_um2,1.8115e+07
ballarat,excepted_endpoints,833
ballarat,exceptions,16
ballarat,hold_slack_ns,0.11462
ballarat,max_delays_ns,11.428
ballarat,period_ns,11.428
ballarat,power_mw,24.5986
ballarat,setup_slack_ns,1.0206
ballarat,synth_cells,50937
ballarat,timed_endpoints,49304
ballarat,wire_length_um,3.7197e+06
ballarat-eco,bench_error_loop_cycles,9
ballarat-eco,bench_hop_cycles,48951
ballarat-eco,cell_area_um2,1.11119e+06
ballarat-eco,core_area_um2,1.15204e+07
ballarat-eco,die_area_um2,1.8115e+07
ballarat-eco,excepted_endpoints,833
ballarat-eco,exceptions,16
ballarat-eco,hold_slack_ns,0.114323
ballarat-eco,max_delays_ns,11.428
ballarat-eco,period_ns,11.428
ballarat-eco,power_mw,24.9768
ballarat-eco,setup_slack_ns,1.10048
ballarat-eco,synth_cells,50983
ballarat-eco,timed_endpoints,49289
ballarat-eco,wire_length_um,3.70674e+06
