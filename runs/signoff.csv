name,figure,value
prm_lane-base,bench_runs16_cycles,3647
prm_lane-base,bench_symbol_cycles,3625
prm_lane-base,bench_traffic_from_ns,825.6
prm_lane-base,bench_traffic_to_ns,8769.4
prm_lane-base,cell_area_um2,4365.7
prm_lane-base,core_area_um2,16388.5
prm_lane-base,die_area_um2,26255.1
prm_lane-base,excepted_endpoints,0
prm_lane-base,exceptions,2
prm_lane-base,hold_slack_ns,0.00778
prm_lane-base,period_ns,0.943
prm_lane-base,power_mw,62.9396
prm_lane-base,setup_slack_ns,0.038452
prm_lane-base,synth_cells,22693
prm_lane-base,timed_endpoints,25374
prm_lane-base,wire_length_um,271776
prm_top-base,bench_runs16_cycles,3647
prm_top-base,bench_symbol_cycles,3625
prm_top-base,bench_traffic_from_ns,825.6
prm_top-base,bench_traffic_to_ns,8769.4
prm_top-base,cell_area_um2,3779.94
prm_top-base,core_area_um2,193021
prm_top-base,die_area_um2,195055
prm_top-base,excepted_endpoints,3220
prm_top-base,exceptions,15
prm_top-base,hold_slack_ns,0.005865
prm_top-base,max_delays_ns,0.943
prm_top-base,period_ns,0.943
prm_top-base,power_mw,386.975
prm_top-base,setup_slack_ns,0.040807
prm_top-base,synth_cells,16195
prm_top-base,timed_endpoints,30290
prm_top-base,wire_length_um,260810
