source flow/common.tcl
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)

# Both corners and the routed parasitics are loaded before the constraints, so that the port delays
# are tied to the register nearest the mean clock arrival of the routed tree, as in the flow.
read_libraries {slow fast}
read_db $flow_dir/final.odb
foreach corner {slow fast} { read_spef -corner $corner $flow_dir/final.spef }
read_sdc $::env(HANDOFF_SDC)

# CONSTRAINTS

write_sdc -digits 4 $views/${top}_$mode.sdc
if {$mode ne "func"} { exit }

# ABSTRACT AND NETLIST

# Every layer is blocked over the whole die, so the chip routes around the block and joins it only at
# its pins.
write_abstract_lef -bloat_occupied_layers $views/$top.lef
write_verilog $views/$top.v

# PATHS FOR THE ARC CHECK

# The output is the worst one of the flow's own routed report. The input is the worst data input here,
# since that report's input group holds only scan_en, which this mode holds at 0.
set flow_report [open $flow_dir/reports/final_max.txt]
set text [read $flow_report]
close $flow_report
if {![regexp {Endpoint: (\S+) \(output port[^\n]*\nPath Group: outputs} $text -> output]} {
    error "no path of group outputs in $flow_dir/reports/final_max.txt"
}

set data_inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name eq "scan_en" || [string match *_rst_n $name]} continue
    lappend data_inputs $port
}
set path [lindex [find_timing_paths -from $data_inputs -path_delay max -sort_by_slack] 0]
set input [get_full_name [get_property $path startpoint]]

set paths $::env(HANDOFF_PATHS)
report_checks -from [get_ports $input] -path_delay max -fields {slew cap} -digits 2 > $paths
report_checks -from [get_ports $input] -path_delay min -fields {slew cap} -digits 2 >> $paths
report_checks -to [get_ports $output] -path_delay max -fields {slew cap} -digits 2 >> $paths
puts "arc check paths: setup from $input, clock to output at $output"
