source flow/common.tcl
set ::clock_tree_built 1
load_stage 6_groute {slow fast}

# Detailed routing follows the guides of the global route stage, whose overflow that stage has checked.
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $flow_dir/6_groute.guide

# DETAILED ROUTE

detailed_route -output_drc $flow_dir/reports/7_route_drc.rpt {*}[detailed_route_options $route_time_limit] \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
save_stage 7_route

# REPORTS

extract_stage 7_route
set report_stage 7_route
source flow/report_timing.tcl
report_clock_skew
report_design_area
