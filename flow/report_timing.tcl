# Setup at SS with ideal clocks: scan flops and clock gates in place, derates and uncertainty from the SDC.
# Paths are grouped as the plan's budgets are: the decision loop, the SRAMs, and the ports.
proc registers_of {patterns} {
    set found {}
    foreach cell [all_registers] {
        set name [get_full_name $cell]
        foreach pattern $patterns { if {[string match $pattern $name]} { lappend found $cell; break } }
    }
    return $found
}

set loop [registers_of $loop_registers]
set srams [get_cells -filter "ref_name =~ fake*"]
group_path -name loop -from $loop -to $loop
group_path -name sram_out -from $srams
group_path -name sram_in -to $srams
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]

file mkdir $flow_dir/reports
set stage_name [file rootname [file tail $report_stage]]
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 1 -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $flow_dir/reports/${stage_name}_max.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $flow_dir/reports/${stage_name}_min.txt

# CELLS BY THRESHOLD

set flavours {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    dict incr flavours $flavour
    incr total
}
dict for {flavour count} $flavours {
    puts [format "cells %-2s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

# EXTENT OF THE DECISION LOOP

set xs {}
set ys {}
foreach cell $loop {
    lassign [[[ord::get_db_block] findInst [get_full_name $cell]] getLocation] x y
    lappend xs [microns $x]
    lappend ys [microns $y]
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set low [expr {int(0.05 * [llength $xs])}]
set high [expr {int(0.95 * [llength $xs])}]
puts [format "loop registers: %d, 90%% of them within x %.1f to %.1f and y %.1f to %.1f um" [llength $xs] \
    [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
