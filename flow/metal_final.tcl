source flow/common.tcl
source flow/report_clocks.tcl
set ::clock_tree_built 1

# The spliced DEF becomes the stage's database, and is timed like the base's final stage.
read_libraries {slow fast}
read_def $flow_dir/final.def
read_constraints
write_db $flow_dir/final.odb

extract_stage final
set report_stage final
source flow/report_timing.tcl
report_clock_skew
report_loop_branch
report_loop_path
report_port_skew core_clk
report_port_skew ring_clk
report_design_area
