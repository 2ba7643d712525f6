source flow/common.tcl
load_stage 2_scan

# Every port that switches gets a buffer of its own next to the pin.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# The stitched netlist is placed again from the start, now driven by timing.
global_placement -timing_driven -density $place_density -force_center_initial_place

# scan_en and other wide nets get their buffer trees here.
estimate_parasitics -placement
repair_design

report_design_area
report_wns
report_tns
save_stage 3_global
write_verilog -remove_cells $tap_cell $flow_dir/3_global.v
