
set block [ord::get_db_block]
set core [$block getCoreArea]
set db [ord::get_db]
set site_dbu [dbu $site_width]
set row_dbu [dbu $row_height]

proc spare_master {cell flavour} {
    set master [$::db findMaster ${cell}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} { error "spares: no cell ${cell}_ASAP7_75t_$flavour" }
    return $master
}

# A point snapped to the sites and rows inside the core.
proc snap_point {x y} {
    global core site_dbu row_dbu
    set x [expr {max([$core xMin], min([$core xMax] - [dbu 5.0], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - $row_dbu, $y))}]
    list [expr {[$core xMin] + $site_dbu * (($x - [$core xMin]) / $site_dbu)}] \
        [expr {[$core yMin] + $row_dbu * (($y - [$core yMin]) / $row_dbu)}]
}

# Spares are placed FIRM on free sites, so that legalization and repair place the design around them and they
# stay where the plan puts them. A site is free if no fixed cell (taps, spares placed before) covers it.
set free_rows {}
set row_orient {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend free_rows [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc site_free {x y width} {
    if {![dict exists $::free_rows $y]} { return 0 }
    set inside 0
    foreach span [dict get $::free_rows $y] {
        if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {[dict exists $::taken $y]} {
        foreach span [dict get $::taken $y] {
            if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} { return 0 }
        }
    }
    return 1
}

# The nearest free place at or right of x in row y, then in the rows above and below; returns its x and y.
proc place_fixed {inst x y} {
    set width [[$inst getMaster] getWidth]
    foreach rows {0 1 -1 2 -2 3 -3 4 -4} {
        set row_y [expr {$y + $rows * $::row_dbu}]
        for {set step 0} {$step < 400} {incr step} {
            set site_x [expr {$x + $step * $::site_dbu}]
            if {[site_free $site_x $row_y $width]} {
                $inst setOrient [dict get $::row_orient $row_y]
                $inst setLocation $site_x $row_y
                $inst setPlacementStatus FIRM
                dict lappend ::taken $row_y [list $site_x [expr {$site_x + $width}]]
                return [list $site_x $row_y]
            }
        }
    }
    error "spares: no free place for [$inst getName] near ([microns $x], [microns $y]) um"
}

# GROUP POINTS

# Grid points that lie clear of every SRAM with its halo and of the pin channels' blockages.
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [dbu [expr {$macro_halo + 1.0}]]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
        [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc clear_point {x y} {
    foreach box $::keep_out {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 0 }
    }
    return 1
}

set groups {}
set pitch [dbu $spare_pitch]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {[clear_point $x $y]} { lappend groups [list grid $x $y LVT] }
    }
}
set grid_groups [llength $groups]

# Loop region: a row of groups across its middle, SLVT.
set loop_box [lindex [[$block findRegion loop_cluster] getBoundaries] 0]
for {set k 0} {$k < $spare_loop_groups} {incr k} {
    set x [expr {[$loop_box xMin] + ($k % 3 * 2 + 1) * [$loop_box dx] / 6}]
    set y [expr {[$loop_box yMin] + ($k / 3 * 2 + 1) * [$loop_box dy] / 4}]
    lappend groups [list loop $x $y SLVT]
}

# Units where late changes are likely: points spread over the middle of each unit's placed cells.
foreach {unit count} $spare_hot_units {
    set points {}
    foreach inst [$block getInsts] {
        if {![string match $unit.* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend points [list $x $y]
    }
    if {![llength $points]} { error "spares: no placed cell of $unit" }
    set by_x [lsort -integer -index 0 $points]
    for {set k 0} {$k < $count} {incr k} {
        set slice [lrange $by_x [expr {$k * [llength $by_x] / $count}] [expr {($k + 1) * [llength $by_x] / $count - 1}]]
        set xs [lsort -integer [lmap point $slice { lindex $point 0 }]]
        set ys [lsort -integer [lmap point $slice { lindex $point 1 }]]
        set flavour [expr {[string match u_halt_unit $unit] ? "SLVT" : "LVT"}]
        lappend groups [list [string map {u_ {}} $unit] [lindex $xs [expr {[llength $xs] / 2}]] \
            [lindex $ys [expr {[llength $ys] / 2}]] $flavour]
    }
}

# GROUPS

# Each group's cells stand in a block of rows about two microns wide from its point, the tie cell first.
set spare_area 0.0
set spare_count 0
set index 0
set group_points {}
foreach group $groups {
    lassign $group kind x y flavour
    lassign [snap_point $x $y] x y
    set name [format "%sg%02d_%s" $spare_prefix $index $kind]
    set tie [odb::dbInst_create $block [spare_master TIELOx1 R] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {label cell} $spare_cells {
        set inst [odb::dbInst_create $block [spare_master $cell [expr {$label eq "hold" ? "R" : [string index $flavour 0] eq "S" ? "SL" : "L"}]] \
            ${name}_$label]
        foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { $iterm connect $tie_net } }
        lappend members $inst
    }
    set left $x
    set row_y $y
    foreach inst $members {
        if {$left - $x > [dbu $spare_block_width]} {
            set left $x
            set row_y [expr {$row_y + $row_dbu}]
        }
        lassign [place_fixed $inst $left $row_y] placed_x
        set left [expr {$placed_x + [[$inst getMaster] getWidth]}]
        set spare_area [expr {$spare_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
        incr spare_count
    }
    lappend group_points [list $name $x $y $tie_net $kind]
    incr index
}
puts [format "spares: %d groups (%d on the grid, %d in the loop region, %d by unit), %d gates and ties" \
    [llength $groups] $grid_groups $spare_loop_groups [expr {[llength $groups] - $grid_groups - $spare_loop_groups}] $spare_count]

# FLOPS

# Spare flops sit on the core clock's root net, which the clock tree turns into a leaf near each, and the scan
# stitch that follows puts them into the chains by place like every other flop. Their data input is tied low.
# Groups by unit and some of the loop region's get one first, then grid groups spread over the core.
set hosts {}
set loop_hosts [lsearch -all -inline -index 4 $group_points loop]
for {set k 0} {$k < $spare_loop_flops} {incr k} {
    lappend hosts [lindex $loop_hosts [expr {$k * [llength $loop_hosts] / $spare_loop_flops}]]
}
set hosts [concat $hosts [lsearch -all -inline -not -regexp -index 4 $group_points {^(grid|loop)$}]]
set grid_points [lsearch -all -inline -index 4 $group_points grid]
set wanted [expr {$spare_flops - [llength $hosts]}]
for {set k 0} {$k < $wanted} {incr k} {
    lappend hosts [lindex $grid_points [expr {$k * [llength $grid_points] / $wanted}]]
}

set clock_net [[$block findBTerm core_clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set flop_master [spare_master SDFHx1 L]
set spliced 0
foreach host $hosts {
    lassign $host group x y tie_net
    set flop [odb::dbInst_create $block $flop_master ${group}_flop]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $tie_net
    [$flop findITerm SE] connect $enable_net
    place_fixed $flop $x [expr {$y - $row_dbu}]
    set spare_area [expr {$spare_area + [microns [$flop_master getWidth]] * [microns [$flop_master getHeight]]}]
    incr spliced
}
puts "spares: $spliced flops"

# REVISION FIELD

# Each bit's two tie cells stand side by side where the placer put the connected one, so that a metal change
# reaches both.
set revision_cells {}
foreach bit {0 1 2 3} {
    set low [$block findInst u_reg_file.u_revision.u_low_$bit]
    set high [$block findInst u_reg_file.u_revision.u_high_$bit]
    if {$low eq "NULL" || $high eq "NULL"} { error "spares: revision bit $bit has no pair of tie cells" }
    lassign [$low getLocation] x y
    lassign [snap_point $x $y] x y
    place_fixed $low $x $y
    lassign [$low getLocation] x y
    place_fixed $high [expr {$x + [[$low getMaster] getWidth]}] $y
    lappend revision_cells [$low getName] [$high getName]
}

# Spare gates, their ties and the revision cells are kept from repair; spare flops stay free for the tree.
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([string match ${spare_prefix}* $name] && ![string match SDFH* [[$inst getMaster] getName]])
        || $name in $revision_cells} {
        $inst setDoNotTouch 1
        incr kept
    }
}
set kept_nets 0
foreach net [$block getNets] {
    if {[string match ${spare_prefix}*_low [$net getName]] || [string match u_reg_file.metal_revision_bits* [$net getName]]} {
        $net setDoNotTouch 1
        incr kept_nets
    }
}
global_connect

set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "spares: %.1f um2 with the flops, %.2f%% of the core; %d cells and %d nets kept from repair" \
    $spare_area [expr {100 * $spare_area / $core_area}] $kept $kept_nets]
