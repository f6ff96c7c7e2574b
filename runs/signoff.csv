name,figure,value
prm_lane-base,bench_runs16_cycles,3647
prm_lane-base,bench_symbol_cycles,3625
prm_lane-base,bench_traffic_from_ns,825.6
prm_lane-base,bench_traffic_to_ns,8769.4
prm_lane-base,cell_area_um2,4477.75
prm_lane-base,core_area_um2,16388.5
prm_lane-base,die_area_um2,26255.1
prm_lane-base,excepted_endpoints,0
prm_lane-base,exceptions,1
prm_lane-base,hold_slack_ns,0.008173
prm_lane-base,period_ns,0.943
prm_lane-base,power_mw,25.0205
prm_lane-base,setup_slack_ns,0.064076
prm_lane-base,synth_cells,23123
prm_lane-base,timed_endpoints,31418
prm_lane-base,wire_length_um,276698
prm_lane-eco,bench_runs16_cycles,3647
prm_lane-eco,bench_symbol_cycles,3625
prm_lane-eco,bench_traffic_from_ns,825.6
prm_lane-eco,bench_traffic_to_ns,8769.4
prm_lane-eco,cell_area_um2,4639.98
prm_lane-eco,core_area_um2,16388.5
prm_lane-eco,die_area_um2,26255.1
prm_lane-eco,excepted_endpoints,0
prm_lane-eco,exceptions,1
prm_lane-eco,hold_slack_ns,0.008341
prm_lane-eco,period_ns,0.943
prm_lane-eco,power_mw,25.1183
prm_lane-eco,setup_slack_ns,0.038158
prm_lane-eco,synth_cells,25963
prm_lane-eco,timed_endpoints,31418
prm_lane-eco,wire_length_um,283171
prm_lane-fast,bench_runs16_cycles,3647
prm_lane-fast,bench_symbol_cycles,3625
prm_lane-fast,bench_traffic_from_ns,825.1
prm_lane-fast,bench_traffic_to_ns,7842.3
prm_lane-fast,cell_area_um2,4457.34
prm_lane-fast,core_area_um2,16388.5
prm_lane-fast,die_area_um2,26255.1
prm_lane-fast,excepted_endpoints,0
prm_lane-fast,exceptions,1
prm_lane-fast,hold_slack_ns,0.008828
prm_lane-fast,period_ns,0.833
prm_lane-fast,power_mw,25.6941
prm_lane-fast,setup_slack_ns,0.017668
prm_lane-fast,synth_cells,29602
prm_lane-fast,timed_endpoints,31418
prm_lane-fast,wire_length_um,303144
prm_top-base,bench_runs16_cycles,3647
prm_top-base,bench_symbol_cycles,3625
prm_top-base,bench_traffic_from_ns,825.6
prm_top-base,bench_traffic_to_ns,8769.4
prm_top-base,cell_area_um2,4577.97
prm_top-base,core_area_um2,193021
prm_top-base,die_area_um2,195055
prm_top-base,excepted_endpoints,10626
prm_top-base,exceptions,14
prm_top-base,hold_slack_ns,0.015387
prm_top-base,max_delays_ns,0.943
prm_top-base,period_ns,0.943
prm_top-base,power_mw,159.932
prm_top-base,setup_slack_ns,0.019278
prm_top-base,synth_cells,17985
prm_top-base,timed_endpoints,40410
prm_top-base,wire_length_um,294197
prm_top-eco,bench_runs16_cycles,3647
prm_top-eco,bench_symbol_cycles,3625
prm_top-eco,bench_traffic_from_ns,825.6
prm_top-eco,bench_traffic_to_ns,8769.4
prm_top-eco,cell_area_um2,4651.05
prm_top-eco,core_area_um2,193021
prm_top-eco,die_area_um2,195055
prm_top-eco,excepted_endpoints,10626
prm_top-eco,exceptions,14
prm_top-eco,hold_slack_ns,0.017189
prm_top-eco,max_delays_ns,0.943
prm_top-eco,period_ns,0.943
prm_top-eco,power_mw,160.821
prm_top-eco,setup_slack_ns,0.023941
prm_top-eco,synth_cells,18047
prm_top-eco,timed_endpoints,40410
prm_top-eco,wire_length_um,295888
prm_top-fast,bench_runs16_cycles,3647
prm_top-fast,bench_symbol_cycles,3625
prm_top-fast,bench_traffic_from_ns,825.1
prm_top-fast,bench_traffic_to_ns,7842.3
prm_top-fast,cell_area_um2,4379.28
prm_top-fast,core_area_um2,193021
prm_top-fast,die_area_um2,195055
prm_top-fast,excepted_endpoints,10626
prm_top-fast,exceptions,14
prm_top-fast,hold_slack_ns,0.00477
prm_top-fast,max_delays_ns,0.833
prm_top-fast,period_ns,0.833
prm_top-fast,power_mw,166.715
prm_top-fast,setup_slack_ns,0.001502
prm_top-fast,synth_cells,18637
prm_top-fast,timed_endpoints,40410
prm_top-fast,wire_length_um,275955
prm_top-metal,bench_runs16_cycles,3647
prm_top-metal,bench_symbol_cycles,3625
prm_top-metal,bench_traffic_from_ns,825.6
prm_top-metal,bench_traffic_to_ns,8769.4
prm_top-metal,cell_area_um2,4577.97
prm_top-metal,core_area_um2,193021
prm_top-metal,die_area_um2,195055
prm_top-metal,excepted_endpoints,10626
prm_top-metal,exceptions,14
prm_top-metal,hold_slack_ns,0.01545
prm_top-metal,max_delays_ns,0.943
prm_top-metal,period_ns,0.943
prm_top-metal,power_mw,159.934
prm_top-metal,setup_slack_ns,0.019195
prm_top-metal,synth_cells,18046
prm_top-metal,timed_endpoints,40412
prm_top-metal,wire_length_um,296104
