name,figure,value
prm_lane-base,bench_runs16_cycles,3647
prm_lane-base,bench_symbol_cycles,3625
prm_lane-base,bench_traffic_from_ns,825.6
prm_lane-base,bench_traffic_to_ns,8769.4
prm_lane-base,cell_area_um2,4384.64
prm_lane-base,core_area_um2,16388.5
prm_lane-base,die_area_um2,26255.1
prm_lane-base,excepted_endpoints,0
prm_lane-base,exceptions,1
prm_lane-base,hold_slack_ns,0.008515
prm_lane-base,period_ns,0.943
prm_lane-base,power_mw,63.0661
prm_lane-base,setup_slack_ns,0.037083
prm_lane-base,synth_cells,22693
prm_lane-base,timed_endpoints,31361
prm_lane-base,wire_length_um,272286
prm_lane-eco,bench_runs16_cycles,3647
prm_lane-eco,bench_symbol_cycles,3625
prm_lane-eco,bench_traffic_from_ns,825.6
prm_lane-eco,bench_traffic_to_ns,8769.4
prm_lane-eco,cell_area_um2,4592.55
prm_lane-eco,core_area_um2,16388.5
prm_lane-eco,die_area_um2,26255.1
prm_lane-eco,excepted_endpoints,0
prm_lane-eco,exceptions,1
prm_lane-eco,hold_slack_ns,0.010517
prm_lane-eco,period_ns,0.943
prm_lane-eco,power_mw,63.2082
prm_lane-eco,setup_slack_ns,0.041368
prm_lane-eco,synth_cells,25548
prm_lane-eco,timed_endpoints,31361
prm_lane-eco,wire_length_um,279558
prm_top-base,bench_runs16_cycles,3647
prm_top-base,bench_symbol_cycles,3625
prm_top-base,bench_traffic_from_ns,825.6
prm_top-base,bench_traffic_to_ns,8769.4
prm_top-base,cell_area_um2,4457.62
prm_top-base,core_area_um2,193021
prm_top-base,die_area_um2,195055
prm_top-base,excepted_endpoints,10446
prm_top-base,exceptions,14
prm_top-base,hold_slack_ns,0.016998
prm_top-base,max_delays_ns,0.943
prm_top-base,period_ns,0.943
prm_top-base,power_mw,387.927
prm_top-base,setup_slack_ns,0.050873
prm_top-base,synth_cells,17189
prm_top-base,timed_endpoints,39532
prm_top-base,wire_length_um,274604
prm_top-eco,bench_runs16_cycles,3647
prm_top-eco,bench_symbol_cycles,3625
prm_top-eco,bench_traffic_from_ns,825.6
prm_top-eco,bench_traffic_to_ns,8769.4
prm_top-eco,cell_area_um2,4495.39
prm_top-eco,core_area_um2,193021
prm_top-eco,die_area_um2,195055
prm_top-eco,excepted_endpoints,10446
prm_top-eco,exceptions,14
prm_top-eco,hold_slack_ns,0.017161
prm_top-eco,max_delays_ns,0.943
prm_top-eco,period_ns,0.943
prm_top-eco,power_mw,389.053
prm_top-eco,setup_slack_ns,0.047652
prm_top-eco,synth_cells,17243
prm_top-eco,timed_endpoints,39532
prm_top-eco,wire_length_um,275353
prm_top-metal,bench_runs16_cycles,3647
prm_top-metal,bench_symbol_cycles,3625
prm_top-metal,bench_traffic_from_ns,825.6
prm_top-metal,bench_traffic_to_ns,8769.4
prm_top-metal,cell_area_um2,4457.62
prm_top-metal,core_area_um2,193021
prm_top-metal,die_area_um2,195055
prm_top-metal,excepted_endpoints,10446
prm_top-metal,exceptions,14
prm_top-metal,hold_slack_ns,0.016998
prm_top-metal,max_delays_ns,0.943
prm_top-metal,period_ns,0.943
prm_top-metal,power_mw,387.929
prm_top-metal,setup_slack_ns,0.049518
prm_top-metal,synth_cells,17079
prm_top-metal,timed_endpoints,39534
prm_top-metal,wire_length_um,276637
