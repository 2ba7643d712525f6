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

# SLEW AND LOAD

# The patch's wires load drivers that the base's repair sized for shorter ones, so the stage lists every pin
# over the slew or load limit at SS; sign-off's electrical check judges them.
report_check_types -max_slew -max_capacitance -violators -corner slow

report_clock_skew
report_loop_branch
report_loop_path
report_port_skew core_clk
report_port_skew ring_clk
report_design_area
