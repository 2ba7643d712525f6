source flow/common.tcl
load_stage 3_global

detailed_placement
estimate_parasitics -placement

# Repair keeps 75 ps of setup in hand on every path, since the loop must keep 70 ps for the ECO's gates
# and its placed slack moves by that much with unrelated changes.
repair_timing -setup -setup_margin 75
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
set report_stage 4_detail
source flow/report_timing.tcl
report_design_area
save_stage 4_detail
