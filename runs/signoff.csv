name,figure,value
rpc,bench_cycles,1527
rpc,bench_prims_per_cycle,1
rpc,bench_quads_per_cycle,4
rpc,bench_window_end_ns,1289.1
rpc,bench_window_start_ns,397.2
rpc,cell_area_um2,8389.46
rpc,core_area_um2,20309.8
rpc,die_area_um2,21585.2
rpc,excepted_endpoints,488
rpc,exceptions,14
rpc,hold_slack_ns,0.014006
rpc,max_delays_ns,1.111
rpc,period_ns,1.111
rpc,power_mw,82.349
rpc,setup_slack_ns,0.083081
rpc,synth_cells,51020
rpc,timed_endpoints,43802
rpc,wire_length_um,598636
