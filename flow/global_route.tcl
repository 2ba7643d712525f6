source flow/common.tcl
source flow/report_clocks.tcl
set ::clock_tree_built 1
load_stage 5_cts {slow fast}
set block [ord::get_db_block]

# LAYERS

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes a congestion report only where it leaves overflow, so older ones go first.
file delete -force $flow_dir/reports/6_groute_first_congestion.rpt $flow_dir/reports/6_groute_congestion.rpt
global_route -congestion_report_file $flow_dir/reports/6_groute_first_congestion.rpt -verbose

# TIMING REPAIR

estimate_parasitics -global_routing
report_wns
report_worst_slack -min
global_route -start_incremental
repair_design
loop_setup_margin $loop_margin_route
repair_timing -setup -setup_margin $setup_margin_route
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/6_groute_congestion.rpt -verbose
write_guides $flow_dir/6_groute.guide

# REPORTS

estimate_parasitics -global_routing
loop_setup_margin 0
set report_stage 6_groute
source flow/report_timing.tcl
report_worst_slack -min
report_clock_skew
report_port_skew core_clk
report_design_area
save_stage 6_groute
