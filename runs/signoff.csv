name,figure,value
rpc,bench_cycles,1527
rpc,bench_prims_per_cycle,1
rpc,bench_quads_per_cycle,4
rpc,bench_window_end_ns,1289.1
rpc,bench_window_start_ns,397.2
rpc,cell_area_um2,8425.2
rpc,core_area_um2,20309.8
rpc,die_area_um2,21585.2
rpc,excepted_endpoints,488
rpc,exceptions,14
rpc,hold_slack_ns,0.013324
rpc,max_delays_ns,1.111
rpc,period_ns,1.111
rpc,power_mw,82.2747
rpc,setup_slack_ns,0.108587
rpc,synth_cells,50598
rpc,timed_endpoints,43862
rpc,wire_length_um,611851
rpc_1ghz,bench_cycles,1527
rpc_1ghz,bench_prims_per_cycle,1
rpc_1ghz,bench_quads_per_cycle,4
rpc_1ghz,bench_window_end_ns,1289.1
rpc_1ghz,bench_window_start_ns,397.2
rpc_1ghz,cell_area_um2,8537.49
rpc_1ghz,core_area_um2,20309.8
rpc_1ghz,die_area_um2,21585.2
rpc_1ghz,excepted_endpoints,488
rpc_1ghz,exceptions,14
rpc_1ghz,hold_slack_ns,0.013138
rpc_1ghz,max_delays_ns,1
rpc_1ghz,period_ns,1
rpc_1ghz,power_mw,86.2739
rpc_1ghz,setup_slack_ns,0.07459
rpc_1ghz,synth_cells,53437
rpc_1ghz,timed_endpoints,43862
rpc_1ghz,wire_length_um,648911
rpc_eco,bench_cycles,1527
rpc_eco,bench_prims_per_cycle,1
rpc_eco,bench_quads_per_cycle,4
rpc_eco,bench_window_end_ns,1289.1
rpc_eco,bench_window_start_ns,397.2
rpc_eco,cell_area_um2,8430.86
rpc_eco,core_area_um2,20309.8
rpc_eco,die_area_um2,21585.2
rpc_eco,eco_cells_added_or_moved,87
rpc_eco,excepted_endpoints,488
rpc_eco,exceptions,14
rpc_eco,hold_slack_ns,0.013328
rpc_eco,max_delays_ns,1.111
rpc_eco,period_ns,1.111
rpc_eco,power_mw,82.2782
rpc_eco,setup_slack_ns,0.032483
rpc_eco,synth_cells,51469
rpc_eco,timed_endpoints,43866
rpc_eco,wire_length_um,612566
rpc_eco_1ghz,bench_cycles,1527
rpc_eco_1ghz,bench_prims_per_cycle,1
rpc_eco_1ghz,bench_quads_per_cycle,4
rpc_eco_1ghz,bench_window_end_ns,1289.1
rpc_eco_1ghz,bench_window_start_ns,397.2
rpc_eco_1ghz,cell_area_um2,8551.08
rpc_eco_1ghz,core_area_um2,20309.8
rpc_eco_1ghz,die_area_um2,21585.2
rpc_eco_1ghz,eco_cells_added_or_moved,171
rpc_eco_1ghz,excepted_endpoints,488
rpc_eco_1ghz,exceptions,14
rpc_eco_1ghz,hold_slack_ns,0.013141
rpc_eco_1ghz,max_delays_ns,1
rpc_eco_1ghz,period_ns,1
rpc_eco_1ghz,power_mw,86.3222
rpc_eco_1ghz,setup_slack_ns,0.078499
rpc_eco_1ghz,synth_cells,53128
rpc_eco_1ghz,timed_endpoints,43866
rpc_eco_1ghz,wire_length_um,650140
rpc_eco_metal,bench_cycles,1527
rpc_eco_metal,bench_prims_per_cycle,1
rpc_eco_metal,bench_quads_per_cycle,4
rpc_eco_metal,bench_window_end_ns,1289.1
rpc_eco_metal,bench_window_start_ns,397.2
rpc_eco_metal,cell_area_um2,8430.86
rpc_eco_metal,core_area_um2,20309.8
rpc_eco_metal,die_area_um2,21585.2
rpc_eco_metal,excepted_endpoints,488
rpc_eco_metal,exceptions,14
rpc_eco_metal,hold_slack_ns,0.013328
rpc_eco_metal,max_delays_ns,1.111
rpc_eco_metal,period_ns,1.111
rpc_eco_metal,power_mw,82.2822
rpc_eco_metal,setup_slack_ns,0.032504
rpc_eco_metal,synth_cells,51140
rpc_eco_metal,timed_endpoints,43866
rpc_eco_metal,wire_length_um,613762
rpc_eco_metal_1ghz,bench_cycles,1527
rpc_eco_metal_1ghz,bench_prims_per_cycle,1
rpc_eco_metal_1ghz,bench_quads_per_cycle,4
rpc_eco_metal_1ghz,bench_window_end_ns,1289.1
rpc_eco_metal_1ghz,bench_window_start_ns,397.2
rpc_eco_metal_1ghz,cell_area_um2,8551.08
rpc_eco_metal_1ghz,core_area_um2,20309.8
rpc_eco_metal_1ghz,die_area_um2,21585.2
rpc_eco_metal_1ghz,excepted_endpoints,488
rpc_eco_metal_1ghz,exceptions,14
rpc_eco_metal_1ghz,hold_slack_ns,0.013141
rpc_eco_metal_1ghz,max_delays_ns,1
rpc_eco_metal_1ghz,period_ns,1
rpc_eco_metal_1ghz,power_mw,86.3251
rpc_eco_metal_1ghz,setup_slack_ns,0.079079
rpc_eco_metal_1ghz,synth_cells,50841
rpc_eco_metal_1ghz,timed_endpoints,43866
rpc_eco_metal_1ghz,wire_length_um,650958
rpc_metal,bench_cycles,1527
rpc_metal,bench_prims_per_cycle,1
rpc_metal,bench_quads_per_cycle,4
rpc_metal,bench_window_end_ns,1289.1
rpc_metal,bench_window_start_ns,397.2
rpc_metal,cell_area_um2,8425.2
rpc_metal,core_area_um2,20309.8
rpc_metal,die_area_um2,21585.2
rpc_metal,excepted_endpoints,488
rpc_metal,exceptions,14
rpc_metal,hold_slack_ns,0.013324
rpc_metal,max_delays_ns,1.111
rpc_metal,period_ns,1.111
rpc_metal,power_mw,82.2788
rpc_metal,setup_slack_ns,0.1054
rpc_metal,synth_cells,50829
rpc_metal,timed_endpoints,43862
rpc_metal,wire_length_um,613044
rpc_metal_1ghz,bench_cycles,1527
rpc_metal_1ghz,bench_prims_per_cycle,1
rpc_metal_1ghz,bench_quads_per_cycle,4
rpc_metal_1ghz,bench_window_end_ns,1289.1
rpc_metal_1ghz,bench_window_start_ns,397.2
rpc_metal_1ghz,cell_area_um2,8537.49
rpc_metal_1ghz,core_area_um2,20309.8
rpc_metal_1ghz,die_area_um2,21585.2
rpc_metal_1ghz,excepted_endpoints,488
rpc_metal_1ghz,exceptions,14
rpc_metal_1ghz,hold_slack_ns,0.013138
rpc_metal_1ghz,max_delays_ns,1
rpc_metal_1ghz,period_ns,1
rpc_metal_1ghz,power_mw,86.2772
rpc_metal_1ghz,setup_slack_ns,0.074337
rpc_metal_1ghz,synth_cells,50911
rpc_metal_1ghz,timed_endpoints,43862
rpc_metal_1ghz,wire_length_um,649729
