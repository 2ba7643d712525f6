name,figure,value
rpc,bench_cycles,1527
rpc,bench_prims_per_cycle,1
rpc,bench_quads_per_cycle,4
rpc,bench_window_end_ns,1289.1
rpc,bench_window_start_ns,397.2
rpc,cell_area_um2,8563.91
rpc,core_area_um2,20309.8
rpc,die_area_um2,21585.2
rpc,excepted_endpoints,488
rpc,exceptions,14
rpc,hold_slack_ns,0.012659
rpc,max_delays_ns,1.111
rpc,period_ns,1.111
rpc,power_mw,82.6636
rpc,setup_slack_ns,0.136986
rpc,synth_cells,53411
rpc,timed_endpoints,43862
rpc,wire_length_um,634220
rpc_1ghz,bench_cycles,1527
rpc_1ghz,bench_prims_per_cycle,1
rpc_1ghz,bench_quads_per_cycle,4
rpc_1ghz,bench_window_end_ns,1289.1
rpc_1ghz,bench_window_start_ns,397.2
rpc_1ghz,cell_area_um2,8539.58
rpc_1ghz,core_area_um2,20309.8
rpc_1ghz,die_area_um2,21585.2
rpc_1ghz,excepted_endpoints,488
rpc_1ghz,exceptions,14
rpc_1ghz,hold_slack_ns,0.010828
rpc_1ghz,max_delays_ns,1
rpc_1ghz,period_ns,1
rpc_1ghz,power_mw,86.3558
rpc_1ghz,setup_slack_ns,0.134736
rpc_1ghz,synth_cells,51068
rpc_1ghz,timed_endpoints,43862
rpc_1ghz,wire_length_um,619067
rpc_eco,bench_cycles,1527
rpc_eco,bench_prims_per_cycle,1
rpc_eco,bench_quads_per_cycle,4
rpc_eco,bench_window_end_ns,1289.1
rpc_eco,bench_window_start_ns,397.2
rpc_eco,cell_area_um2,8569.07
rpc_eco,core_area_um2,20309.8
rpc_eco,die_area_um2,21585.2
rpc_eco,eco_cells_added_or_moved,96
rpc_eco,excepted_endpoints,488
rpc_eco,exceptions,14
rpc_eco,hold_slack_ns,0.01268
rpc_eco,max_delays_ns,1.111
rpc_eco,period_ns,1.111
rpc_eco,power_mw,82.666
rpc_eco,setup_slack_ns,0.116907
rpc_eco,synth_cells,53331
rpc_eco,timed_endpoints,43866
rpc_eco,wire_length_um,634996
rpc_eco_1ghz,bench_cycles,1527
rpc_eco_1ghz,bench_prims_per_cycle,1
rpc_eco_1ghz,bench_quads_per_cycle,4
rpc_eco_1ghz,bench_window_end_ns,1289.1
rpc_eco_1ghz,bench_window_start_ns,397.2
rpc_eco_1ghz,cell_area_um2,8551.59
rpc_eco_1ghz,core_area_um2,20309.8
rpc_eco_1ghz,die_area_um2,21585.2
rpc_eco_1ghz,eco_cells_added_or_moved,138
rpc_eco_1ghz,excepted_endpoints,488
rpc_eco_1ghz,exceptions,14
rpc_eco_1ghz,hold_slack_ns,0.010714
rpc_eco_1ghz,max_delays_ns,1
rpc_eco_1ghz,period_ns,1
rpc_eco_1ghz,power_mw,86.4017
rpc_eco_1ghz,setup_slack_ns,0.106823
rpc_eco_1ghz,synth_cells,53349
rpc_eco_1ghz,timed_endpoints,43866
rpc_eco_1ghz,wire_length_um,620089
rpc_eco_metal,bench_cycles,1527
rpc_eco_metal,bench_prims_per_cycle,1
rpc_eco_metal,bench_quads_per_cycle,4
rpc_eco_metal,bench_window_end_ns,1289.1
rpc_eco_metal,bench_window_start_ns,397.2
rpc_eco_metal,cell_area_um2,8569.07
rpc_eco_metal,core_area_um2,20309.8
rpc_eco_metal,die_area_um2,21585.2
rpc_eco_metal,excepted_endpoints,488
rpc_eco_metal,exceptions,14
rpc_eco_metal,hold_slack_ns,0.012666
rpc_eco_metal,max_delays_ns,1.111
rpc_eco_metal,period_ns,1.111
rpc_eco_metal,power_mw,82.671
rpc_eco_metal,setup_slack_ns,0.116027
rpc_eco_metal,synth_cells,53379
rpc_eco_metal,timed_endpoints,43866
rpc_eco_metal,wire_length_um,636609
rpc_eco_metal_1ghz,bench_cycles,1527
rpc_eco_metal_1ghz,bench_prims_per_cycle,1
rpc_eco_metal_1ghz,bench_quads_per_cycle,4
rpc_eco_metal_1ghz,bench_window_end_ns,1289.1
rpc_eco_metal_1ghz,bench_window_start_ns,397.2
rpc_eco_metal_1ghz,cell_area_um2,8551.59
rpc_eco_metal_1ghz,core_area_um2,20309.8
rpc_eco_metal_1ghz,die_area_um2,21585.2
rpc_eco_metal_1ghz,excepted_endpoints,488
rpc_eco_metal_1ghz,exceptions,14
rpc_eco_metal_1ghz,hold_slack_ns,0.010741
rpc_eco_metal_1ghz,max_delays_ns,1
rpc_eco_metal_1ghz,period_ns,1
rpc_eco_metal_1ghz,power_mw,86.4051
rpc_eco_metal_1ghz,setup_slack_ns,0.106861
rpc_eco_metal_1ghz,synth_cells,51004
rpc_eco_metal_1ghz,timed_endpoints,43866
rpc_eco_metal_1ghz,wire_length_um,621120
rpc_metal,bench_cycles,1527
rpc_metal,bench_prims_per_cycle,1
rpc_metal,bench_quads_per_cycle,4
rpc_metal,bench_window_end_ns,1289.1
rpc_metal,bench_window_start_ns,397.2
rpc_metal,cell_area_um2,8563.91
rpc_metal,core_area_um2,20309.8
rpc_metal,die_area_um2,21585.2
rpc_metal,excepted_endpoints,488
rpc_metal,exceptions,14
rpc_metal,hold_slack_ns,0.012651
rpc_metal,max_delays_ns,1.111
rpc_metal,period_ns,1.111
rpc_metal,power_mw,82.6689
rpc_metal,setup_slack_ns,0.136964
rpc_metal,synth_cells,53378
rpc_metal,timed_endpoints,43862
rpc_metal,wire_length_um,635836
rpc_metal_1ghz,bench_cycles,1527
rpc_metal_1ghz,bench_prims_per_cycle,1
rpc_metal_1ghz,bench_quads_per_cycle,4
rpc_metal_1ghz,bench_window_end_ns,1289.1
rpc_metal_1ghz,bench_window_start_ns,397.2
rpc_metal_1ghz,cell_area_um2,8539.58
rpc_metal_1ghz,core_area_um2,20309.8
rpc_metal_1ghz,die_area_um2,21585.2
rpc_metal_1ghz,excepted_endpoints,488
rpc_metal_1ghz,exceptions,14
rpc_metal_1ghz,hold_slack_ns,0.010595
rpc_metal_1ghz,max_delays_ns,1
rpc_metal_1ghz,period_ns,1
rpc_metal_1ghz,power_mw,86.3596
rpc_metal_1ghz,setup_slack_ns,0.13492
rpc_metal_1ghz,synth_cells,51009
rpc_metal_1ghz,timed_endpoints,43862
rpc_metal_1ghz,wire_length_um,620098
