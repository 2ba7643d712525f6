source flow/common.tcl
source flow/scan.tcl

read_libraries
read_verilog $netlist
link_design $top
read_constraints

# CORE SIZE

# Cells are counted as after the scan swap. The taps are counted on a first core sized without them, then
# the core is built again at the full area.
set cell_area 0.0
set macro_area 0.0
set swaps [scan_swaps]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $swaps [$inst getName]]} { set master [dict get $swaps [$inst getName]] }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

proc build_core {area} {
    global row_height site_width core_width_over_height core_margin tap_distance tap_cell macro_halo core_limit \
        pin_table
    set height [expr {$row_height * round(sqrt($area / $core_width_over_height) / $row_height)}]
    set width [expr {$site_width * 8 * round($height * $core_width_over_height / ($site_width * 8))}]

    # The outline was fixed at RTL freeze, so a larger netlist starts above the target utilization instead.
    lassign $core_limit width_limit height_limit
    set width [expr {min($width, $width_limit)}]
    set height [expr {min($height, $height_limit)}]
    set die [list 0 0 [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}]]
    set core [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]

    # With a pin table, die and core are the table's, whatever the netlist's area.
    if {$pin_table ne ""} {
        set table [abstract_table $pin_table]
        set die [lmap value [dict get $table die] { microns $value }]
        set core [lmap value [dict get $table core] { microns $value }]
        set width [expr {[lindex $core 2] - [lindex $core 0]}]
        set height [expr {[lindex $core 3] - [lindex $core 1]}]
    }
    initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
    uplevel #0 source flow/macros.tcl
    tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
        -halo_width_x $macro_halo -halo_width_y $macro_halo
    set taps 0.0
    foreach inst [insts_of $tap_cell] {
        set taps [expr {$taps + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
    return [list $width $height $taps]
}

set first [expr {($cell_area + $macro_area) / $core_utilization}]
lassign [build_core $first] width height tap_area
tapcell_ripup
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }
lassign [build_core [expr {($cell_area + $macro_area + $tap_area) / $core_utilization}]] width height tap_area
puts [format "core: cells %.0f um2, taps %.0f um2, macros %.0f um2 in %.2f x %.2f um" \
    $cell_area $tap_area $macro_area $width $height]

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GRID AND PINS

source flow/pdn.tcl
source flow/pins.tcl

# REGISTER REGIONS

# Inclusive regions: the registers named must lie in them, other cells may share them.
proc register_region {name x1 y1 x2 y2 patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts [format "%s region: %d registers in %.2f x %.2f um at (%.2f, %.2f)" $name $members \
        [expr {$x2 - $x1}] [expr {$y2 - $y1}] $x1 $y1]
}

# The decision loop runs from the lower west corner up to the queue block's halo.
set region_top [expr {$bottom_row - $macro_halo}]
set region_width [expr {$site_width * round($loop_region_area / ($region_top - $core_bottom) / $site_width)}]
register_region loop_cluster $core_left $core_bottom [expr {$core_left + $region_width}] $region_top $loop_registers

# The dispatch lane registers stand at the east edge behind their pins, over the staging pair.
set region_width [expr {$site_width * round($dispatch_region_area / ($dispatch_top - $dispatch_bottom) / $site_width)}]
register_region dispatch_lanes [expr {$core_right - $region_width}] $dispatch_bottom $core_right $dispatch_top \
    $dispatch_registers

# SCAN FLOPS

scan_swap $swaps
global_connect

report_design_area
save_stage 1_floorplan
