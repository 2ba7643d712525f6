source flow/common.tcl
source flow/report_clocks.tcl
set ::clock_tree_built 1
load_stage 7_route {slow fast}

# FILL

# Plain fillers of every flavour: decap cells placed after routing can break spacing to the wires above
# them, and each flavour's implant needs its own fillers.
filler_placement $fill_cells
global_connect
check_placement
save_stage final

# REPORTS

extract_stage final
set report_stage final
source flow/report_timing.tcl
report_clock_skew
report_loop_branch
report_loop_path
report_port_skew core_clk
report_port_skew ring_clk
report_design_area
