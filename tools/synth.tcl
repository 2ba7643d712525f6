lassign $argv top file_list sdc out_dir threads
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES

# Slow corner, LVT first so that it sets the units; the SRAM views come last.
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef

# CELL CHOICE

# Only flops with a scan twin are mapped (DFFHQN to SDFH), all LVT as the loop budget assumes. Scan cells
# and clock gates come from the scan step and the RTL, never from inference.
set_dont_use {DFFHQx4_* DFFLQ* DFFHQNx*_ASAP7_75t_R DFFHQNx*_ASAP7_75t_SL SDF* ICG* DHL* DLL* *x1p*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Extra leakage price keeps SLVT to the late paths.
set_layout_estimate -figures {leak_price 0.15}

# DESIGN

set sources {}
set includes {}
set defines {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match +incdir+* $line]} { lappend includes [string range $line 8 end]; continue }
    if {[string match +define+* $line]} { lappend defines [string range $line 8 end]; continue }
    lappend sources $line
}
close $channel

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $threads

set options [list -top $top]
foreach dir $includes { lappend options -include $dir }
foreach define $defines { lappend options -define $define }
read_rtl {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also those that are always enabled.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# The revision field's tie cells stay, the unconnected ones too, and each bit's net keeps its tie cell as its
# driver, so that the read logic is built from the net and not from its constant.
set revision_cells [get_cells -hierarchical -filter "ref_name =~ TIE*" *u_revision*]
set revision_nets [get_nets -hierarchical *metal_revision_bits*]
if {[llength $revision_cells] != 8 || [llength $revision_nets] != 4} {
    error "revision field: [llength $revision_cells] tie cells and [llength $revision_nets] nets, 8 and 4 expected"
}
set_dont_touch $revision_cells
set_dont_touch $revision_nets

# BUILD

synthesize -effort high -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v

# FIGURES

# Cells by unit (first name level) and the share of each threshold flavour.
set channel [open $out_dir/$top.v]
set text [read $channel]
close $channel
set units {}
set flavours {}
set total 0
foreach {match cell name} [regexp -all -inline -line {^\s*(\w+)\s+\\?(\S+)\s*\(} $text] {
    if {![regexp {_ASAP7_75t_(\w+)$} $cell -> flavour]} {
        if {![string match fake* $cell]} continue
        set flavour SRAM
    }
    set unit [lindex [split $name .] 0]
    if {[string match {*\[*} $unit] || $unit eq $name} { set unit top }
    dict incr units $unit
    dict incr flavours $flavour
    incr total
}
set channel [open $out_dir/counts.txt w]
puts $channel "cells $total"
dict for {flavour count} $flavours {
    puts $channel [format "flavour %-5s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
foreach unit [lsort [dict keys $units]] {
    puts $channel [format "unit %-24s %6d" $unit [dict get $units $unit]]
}
close $channel
