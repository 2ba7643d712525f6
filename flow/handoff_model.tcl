source flow/common.tcl
set ::clock_tree_built 1
set corner $::env(HANDOFF_CORNER)

# LIBRARIES

# One corner a session: with several loaded, the fast model takes the slow clock-to-output.
switch $corner {
    ss { set corner_libs $lib_files }
    ff { set corner_libs $fast_lib_files }
    tt {
        set corner_libs {}
        foreach vt {LVT RVT SLVT} {
            lappend corner_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
            foreach group {AO INVBUF OA SIMPLE} {
                lappend corner_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz]] 0]
            }
        }
        lappend corner_libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib
    }
    default { error "unknown corner $corner" }
}
foreach file $lef_files { read_lef $file }
foreach file $corner_libs { read_liberty $file }

# ROUTED DESIGN

# The extraction has one set of rules, so every corner reads the same parasitics.
read_db $flow_dir/final.odb
read_spef $flow_dir/final.spef

# The constraints are the functional ones without set_driving_cell, which the model would otherwise
# count into every arc from the clock port.
read_sdc $::env(HANDOFF_SDC)
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(HANDOFF_LIB)

# PATHS FOR THE ARC CHECK

set paths [open $::env(HANDOFF_PATHS)]
set text [read $paths]
close $paths
if {![regexp {Startpoint: (\S+) \(input port} $text -> input]
    || ![regexp {Endpoint: (\S+) \(output port} $text -> output]} {
    error "no input or output path in $::env(HANDOFF_PATHS)"
}

set report $::env(HANDOFF_REPORT)
report_checks -from [get_ports $input] -path_delay max -fields {slew cap} -digits 2 > $report
report_checks -from [get_ports $input] -path_delay min -fields {slew cap} -digits 2 >> $report
report_checks -to [get_ports $output] -path_delay max -fields {slew cap} -digits 2 >> $report
