source flow/common.tcl
load_stage 3_global

detailed_placement
estimate_parasitics -placement

loop_setup_margin $loop_margin_place
repair_timing -setup -setup_margin $setup_margin_place
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
loop_setup_margin 0
set report_stage 4_detail
source flow/report_timing.tcl
report_design_area
save_stage 4_detail
