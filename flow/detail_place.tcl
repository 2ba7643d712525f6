source flow/common.tcl
load_stage 3_global

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
set report_stage 4_detail
source flow/report_timing.tcl
report_design_area
save_stage 4_detail
