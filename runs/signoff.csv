name,figure,value
receiver,bench_symbol_cycles,4840
receiver,bench_tracking_frequency_error,1.11027e+07
receiver,bench_worst_symbol_cycles,4889
receiver,cell_area_um2,850816
receiver,core_area_um2,8.54725e+06
receiver,die_area_um2,8.92798e+06
receiver,excepted_endpoints,6247
receiver,exceptions,13
receiver,hold_slack_ns,0.08598
receiver,max_delays_ns,26.138
receiver,period_ns,8.138
receiver,power_mw,83.6783
receiver,setup_slack_ns,0.03767
receiver,synth_cells,25236
receiver,timed_endpoints,44243
receiver,wire_length_um,2.44297e+06
receiver_2,bench_symbol_cycles,4840
receiver_2,bench_tracking_frequency_error,1.03762e+07
receiver_2,bench_worst_symbol_cycles,4889
receiver_2,cell_area_um2,865766
receiver_2,core_area_um2,8.54725e+06
receiver_2,die_area_um2,8.92798e+06
receiver_2,excepted_endpoints,6285
receiver_2,exceptions,13
receiver_2,hold_slack_ns,0.07359
receiver_2,max_delays_ns,26.138
receiver_2,period_ns,8.138
receiver_2,power_mw,54.781
receiver_2,setup_slack_ns,0.318979
receiver_2,synth_cells,25760
receiver_2,timed_endpoints,44657
receiver_2,wire_length_um,2.674e+06
receiver_2_tree,bench_symbol_cycles,4840
receiver_2_tree,bench_tracking_frequency_error,1.11027e+07
receiver_2_tree,bench_worst_symbol_cycles,4889
receiver_2_tree,cell_area_um2,863992
receiver_2_tree,core_area_um2,8.54725e+06
receiver_2_tree,die_area_um2,8.92798e+06
receiver_2_tree,excepted_endpoints,6285
receiver_2_tree,exceptions,13
receiver_2_tree,hold_slack_ns,0.081596
receiver_2_tree,max_delays_ns,26.138
receiver_2_tree,period_ns,8.138
receiver_2_tree,power_mw,51.0794
receiver_2_tree,setup_slack_ns,0.454977
receiver_2_tree,synth_cells,25334
receiver_2_tree,timed_endpoints,44657
receiver_2_tree,wire_length_um,2.55291e+06
receiver_eco,bench_symbol_cycles,4840
receiver_eco,bench_tracking_frequency_error,1.11027e+07
receiver_eco,bench_worst_symbol_cycles,4889
receiver_eco,cell_area_um2,858696
receiver_eco,core_area_um2,8.54725e+06
receiver_eco,die_area_um2,8.92798e+06
receiver_eco,excepted_endpoints,6247
receiver_eco,exceptions,13
receiver_eco,hold_slack_ns,0.085976
receiver_eco,max_delays_ns,26.138
receiver_eco,period_ns,8.138
receiver_eco,power_mw,83.6819
receiver_eco,setup_slack_ns,0.037641
receiver_eco,synth_cells,25177
receiver_eco,timed_endpoints,44243
receiver_eco,wire_length_um,2.4481e+06
receiver_metal,bench_symbol_cycles,4840
receiver_metal,bench_tracking_frequency_error,1.11027e+07
receiver_metal,bench_worst_symbol_cycles,4889
receiver_metal,cell_area_um2,858696
receiver_metal,core_area_um2,8.54725e+06
receiver_metal,die_area_um2,8.92798e+06
receiver_metal,excepted_endpoints,6247
receiver_metal,exceptions,13
receiver_metal,hold_slack_ns,0.085976
receiver_metal,max_delays_ns,26.138
receiver_metal,period_ns,8.138
receiver_metal,power_mw,83.6819
receiver_metal,setup_slack_ns,0.037641
receiver_metal,synth_cells,25168
receiver_metal,timed_endpoints,44243
receiver_metal,wire_length_um,2.44883e+06
tracker,bench_symbol_cycles,4840
tracker,bench_tracking_frequency_error,1.11027e+07
tracker,bench_worst_symbol_cycles,4889
tracker,cell_area_um2,427188
tracker,core_area_um2,1.36243e+06
tracker,die_area_um2,1.41331e+06
tracker,excepted_endpoints,2640
tracker,exceptions,6
tracker,hold_slack_ns,0.068913
tracker,max_delays_ns,5
tracker,period_ns,8.138
tracker,power_mw,11.7356
tracker,setup_slack_ns,0.537343
tracker,synth_cells,25820
tracker,timed_endpoints,13407
tracker,wire_length_um,1.59351e+06
tracker_2,bench_symbol_cycles,4840
tracker_2,bench_tracking_frequency_error,1.03762e+07
tracker_2,bench_worst_symbol_cycles,4889
tracker_2,cell_area_um2,462184
tracker_2,core_area_um2,1.36243e+06
tracker_2,die_area_um2,1.41331e+06
tracker_2,excepted_endpoints,2864
tracker_2,exceptions,6
tracker_2,hold_slack_ns,0.064329
tracker_2,max_delays_ns,5
tracker_2,period_ns,8.138
tracker_2,power_mw,7.84097
tracker_2,setup_slack_ns,0.597169
tracker_2,synth_cells,26829
tracker_2,timed_endpoints,14961
tracker_2,wire_length_um,1.71961e+06
tracker_2_tree,bench_symbol_cycles,4840
tracker_2_tree,bench_tracking_frequency_error,1.11027e+07
tracker_2_tree,bench_worst_symbol_cycles,4889
tracker_2_tree,cell_area_um2,434485
tracker_2_tree,core_area_um2,1.36243e+06
tracker_2_tree,die_area_um2,1.41331e+06
tracker_2_tree,excepted_endpoints,2660
tracker_2_tree,exceptions,6
tracker_2_tree,hold_slack_ns,0.045678
tracker_2_tree,max_delays_ns,5
tracker_2_tree,period_ns,8.138
tracker_2_tree,power_mw,6.90403
tracker_2_tree,setup_slack_ns,0.800457
tracker_2_tree,synth_cells,24782
tracker_2_tree,timed_endpoints,13601
tracker_2_tree,wire_length_um,1.58728e+06
tracker_eco,bench_symbol_cycles,4840
tracker_eco,bench_tracking_frequency_error,1.11027e+07
tracker_eco,bench_worst_symbol_cycles,4889
tracker_eco,cell_area_um2,430797
tracker_eco,core_area_um2,1.36243e+06
tracker_eco,die_area_um2,1.41331e+06
tracker_eco,excepted_endpoints,2640
tracker_eco,exceptions,6
tracker_eco,hold_slack_ns,0.068913
tracker_eco,max_delays_ns,5
tracker_eco,period_ns,8.138
tracker_eco,power_mw,11.7361
tracker_eco,setup_slack_ns,0.532381
tracker_eco,synth_cells,25820
tracker_eco,timed_endpoints,13407
tracker_eco,wire_length_um,1.59559e+06
