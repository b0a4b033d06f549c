name,figure,value
receiver,bench_symbol_cycles,4840
receiver,bench_tracking_frequency_error,1.11027e+07
receiver,bench_worst_symbol_cycles,4889
receiver,cell_area_um2,843992
receiver,core_area_um2,8.61824e+06
receiver,die_area_um2,8.98704e+06
receiver,excepted_endpoints,6247
receiver,exceptions,13
receiver,hold_slack_ns,0.093552
receiver,max_delays_ns,26.138
receiver,period_ns,8.138
receiver,power_mw,83.3423
receiver,setup_slack_ns,0.081972
receiver,synth_cells,25236
receiver,timed_endpoints,44243
receiver,wire_length_um,2.51402e+06
tracker,bench_symbol_cycles,4840
tracker,bench_tracking_frequency_error,1.11027e+07
tracker,bench_worst_symbol_cycles,4889
tracker,cell_area_um2,424401
tracker,core_area_um2,1.39416e+06
tracker,die_area_um2,1.44561e+06
tracker,excepted_endpoints,2640
tracker,exceptions,6
tracker,hold_slack_ns,0.074582
tracker,max_delays_ns,5
tracker,period_ns,8.138
tracker,power_mw,11.6912
tracker,setup_slack_ns,0.707488
tracker,synth_cells,25820
tracker,timed_endpoints,13407
tracker,wire_length_um,1.58949e+06
