name,figure,value
prm_lane-base,bench_runs16_cycles,3647
prm_lane-base,bench_symbol_cycles,3625
prm_lane-base,bench_traffic_from_ns,825.6
prm_lane-base,bench_traffic_to_ns,8769.4
prm_lane-base,cell_area_um2,4380.18
prm_lane-base,core_area_um2,16388.5
prm_lane-base,die_area_um2,26255.1
prm_lane-base,excepted_endpoints,0
prm_lane-base,exceptions,1
prm_lane-base,hold_slack_ns,0.011598
prm_lane-base,period_ns,0.943
prm_lane-base,power_mw,62.9357
prm_lane-base,setup_slack_ns,0.031258
prm_lane-base,synth_cells,22693
prm_lane-base,timed_endpoints,31325
prm_lane-base,wire_length_um,271387
prm_lane-eco,bench_runs16_cycles,3647
prm_lane-eco,bench_symbol_cycles,3625
prm_lane-eco,bench_traffic_from_ns,825.6
prm_lane-eco,bench_traffic_to_ns,8769.4
prm_lane-eco,cell_area_um2,4570.04
prm_lane-eco,core_area_um2,16388.5
prm_lane-eco,die_area_um2,26255.1
prm_lane-eco,excepted_endpoints,0
prm_lane-eco,exceptions,1
prm_lane-eco,hold_slack_ns,0.011818
prm_lane-eco,period_ns,0.943
prm_lane-eco,power_mw,63.0713
prm_lane-eco,setup_slack_ns,0.036121
prm_lane-eco,synth_cells,25548
prm_lane-eco,timed_endpoints,31325
prm_lane-eco,wire_length_um,278633
prm_top-base,bench_runs16_cycles,3647
prm_top-base,bench_symbol_cycles,3625
prm_top-base,bench_traffic_from_ns,825.6
prm_top-base,bench_traffic_to_ns,8769.4
prm_top-base,cell_area_um2,4469.59
prm_top-base,core_area_um2,193021
prm_top-base,die_area_um2,195055
prm_top-base,excepted_endpoints,10430
prm_top-base,exceptions,14
prm_top-base,hold_slack_ns,0.017846
prm_top-base,max_delays_ns,0.943
prm_top-base,period_ns,0.943
prm_top-base,power_mw,388.038
prm_top-base,setup_slack_ns,0.036556
prm_top-base,synth_cells,17084
prm_top-base,timed_endpoints,39484
prm_top-base,wire_length_um,270180
prm_top-eco,bench_runs16_cycles,3647
prm_top-eco,bench_symbol_cycles,3625
prm_top-eco,bench_traffic_from_ns,825.6
prm_top-eco,bench_traffic_to_ns,8769.4
prm_top-eco,cell_area_um2,4511.65
prm_top-eco,core_area_um2,193021
prm_top-eco,die_area_um2,195055
prm_top-eco,excepted_endpoints,10430
prm_top-eco,exceptions,14
prm_top-eco,hold_slack_ns,0.013628
prm_top-eco,max_delays_ns,0.943
prm_top-eco,period_ns,0.943
prm_top-eco,power_mw,389.135
prm_top-eco,setup_slack_ns,0.031215
prm_top-eco,synth_cells,17136
prm_top-eco,timed_endpoints,39484
prm_top-eco,wire_length_um,271040
