source flow/common.tcl
source flow/metal_settings.tcl

# Every net but the changed ones is held as special wiring in the scratch DEF, so the router sees them as
# obstacles and routes the changed nets alone, on the layers that the metal change may use.
read_libraries
read_def $flow_dir/scratch.def

# A second try may open M1 for the changed nets (METAL_FIRST_LAYER), where the first left violations.
if {[info exists ::env(METAL_FIRST_LAYER)]} {
    set metal_layers $::env(METAL_FIRST_LAYER)-[lindex [split $metal_layers -] 1]
}
set_routing_layers -signal $metal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $flow_dir/scratch.guide -congestion_report_file $flow_dir/reports/metal_congestion.rpt -verbose
detailed_route -output_drc $flow_dir/reports/metal_route_drc.rpt {*}[detailed_route_options $route_time_limit] \
    -bottom_routing_layer [lindex [split $metal_layers -] 0] -top_routing_layer [lindex [split $metal_layers -] 1]
write_def $flow_dir/scratch_routed.def
