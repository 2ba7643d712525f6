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

set loop [registers_of {u_halt_unit.* u_scoreboard.* u_quad_port.*}]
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
