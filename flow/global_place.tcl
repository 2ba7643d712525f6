source flow/common.tcl
load_stage 2_scan

# Every port that switches gets a buffer of its own next to the pin. Repair would take the buffer off a
# late input (rast_prim_ready lost its own), so the port buffers are kept from repair.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUFx2_* [[$inst getMaster] getName]]} { lappend port_buffers [$inst getName] }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers kept from repair: [llength $port_buffers]"

# Where the grade asks for it, a port buffer joins the region of the register that it serves, so that it is
# placed beside that register rather than outside the region's edge.
if {$port_buffers_in_regions} {
    set joined 0
    foreach name $port_buffers {
        set inst [[ord::get_db_block] findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set group [[$other getInst] getGroup]
                if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
                    $group addInst $inst
                    incr joined
                }
            }
        }
    }
    puts "port buffers joining the region of their register: $joined"
}

# Where the grade asks for it, global placement holds the cells under the lower back-to-back queue pair to a
# density, over the depth of the channel mouths, so that the wires turning out of both mouths have room to
# pass under the pair. Taps stand there, so the blockage is taken off again before legalization.
set back_blockage ""
if {$queue_back_density > 0} {
    set lower {}
    foreach inst [insts_of fakeregfile_128x64] { lappend lower [list [$inst getName] [[$inst getBBox] yMin] [[$inst getBBox] xMin]] }
    set lower [lsort -integer -index 2 [lrange [lsort -integer -index 1 $lower] 0 3]]
    set left [[ord::get_db_block] findInst [lindex $lower 1 0]]
    set right [[ord::get_db_block] findInst [lindex $lower 2 0]]
    set bottom [microns [[$left getBBox] yMin]]
    set back_blockage [create_blockage -region [list [expr {[microns [[$left getBBox] xMin]] - $macro_halo}] \
        [expr {$bottom - 3 * $macro_grid_y}] [expr {[microns [[$right getBBox] xMax]] + $macro_halo}] \
        [expr {$bottom - $macro_halo}]] -max_density $queue_back_density]
}

# The stitched netlist is placed again from the start, now driven by timing.
global_placement -timing_driven -density $place_density -force_center_initial_place {*}$place_route_options

if {$back_blockage ne ""} { odb::dbBlockage_destroy $back_blockage }

# scan_en and other wide nets get their buffer trees here.
estimate_parasitics -placement
repair_design

report_design_area
report_wns
report_tns
save_stage 3_global
write_verilog -remove_cells $tap_cell $flow_dir/3_global.v
