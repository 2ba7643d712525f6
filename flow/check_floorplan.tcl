source flow/common.tcl
source flow/scan.tcl

# The floorplan is held to the starting utilization, a placed stage to the rest, chains included.
set stage 3_global
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
set placed [expr {$stage ne "1_floorplan"}]

set misses 0
proc judge {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "MISS"}] $text]
    if {!$ok} { incr ::misses }
}

read_libraries
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check of $flow_dir/$stage.odb"

# UTILIZATION AND OUTLINE

set used 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + [microns [$box dx]] * [microns [$box dy]]}]
}
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
if {$placed} {
    judge [expr {$utilization <= 65.0}] [format "utilization after placement %.1f%%, at most 65%%" $utilization]
} else {
    judge [expr {abs($utilization - 100 * $core_utilization) <= 1.0}] \
        [format "starting utilization %.1f%% (cells after scan swap, taps, macros), target %.0f%% within 1 point" \
            $utilization [expr {100 * $core_utilization}]]
}
set ratio [expr {double([$core dx]) / [$core dy]}]
judge [expr {abs($ratio - $core_width_over_height) <= 0.02}] \
    [format "core %.2f x %.2f um, width over height %.3f, target %.2f" \
        [microns [$core dx]] [microns [$core dy]] $ratio $core_width_over_height]

# ABSTRACT

# Die, core and every signal pin's layer and box equal the committed pin table, so the pin order and the
# abstract follow.
set table [abstract_table $pin_table]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
judge [expr {$die_box eq [dict get $table die] && $core_box eq [dict get $table core]}] \
    "die $die_box and core $core_box against the pin table's [dict get $table die] and [dict get $table core]"
set differ {}
set listed 0
foreach {name layer x1 y1 x2 y2} [dict get $table pins] {
    incr listed
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend differ "$name missing"
        continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$shapes ne [list [list $layer $x1 $y1 $x2 $y2]]} { lappend differ "$name $shapes" }
}
set ports 0
foreach bterm [$block getBTerms] { if {[$bterm getSigType] eq "SIGNAL"} { incr ports } }
judge [expr {![llength $differ] && $listed == $ports}] \
    "signal pins as the pin table's: $listed listed, $ports ports, [llength $differ] differ [lrange $differ 0 2]"

# MACROS

# Queue SRAMs in the western half and upper three quarters, staging SRAMs in the southern third. A queue
# SRAM's pin edge (west at R0, east at MY) faces the pin edge of another across a channel. Staging SRAMs
# stand at R0: one faces the logic with no SRAM within 20 um, the other a channel behind the first.
set srams [concat [insts_of fakeregfile_128x64] [insts_of fakeram_256x64]]
set channels {}
judge [expr {[llength $srams] == 10}] "[llength $srams] SRAMs, 10 expected"
proc pin_edge {inst} {
    set box [$inst getBBox]
    expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}
}
foreach inst $srams {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set facing ""
    set queue [string match fakeregfile* [[$inst getMaster] getName]]
    set west_gap {}
    foreach other $srams {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox yMin] >= [$box yMax] || [$box yMin] >= [$obox yMax]} continue
        if {[$obox xMax] <= [$box xMin]} { lappend west_gap [microns [expr {[$box xMin] - [$obox xMax]}]] }
        if {!$queue && $orient eq "R0" && [$other getOrient] eq "R0" && [$obox xMax] <= [$box xMin]} {
            set gap [microns [expr {[$box xMin] - [$obox xMax]}]]
            if {$gap <= 20.0} {
                set facing [format "a channel of %.2f um behind %s" $gap [$other getName]]
                dict set channels [$obox xMax] \
                    [list [expr {([$obox xMax] + [$box xMin]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            continue
        }
        if {[$other getOrient] eq $orient} continue
        set gap [expr {$orient eq "MY" ? [pin_edge $other] - [pin_edge $inst] : [pin_edge $inst] - [pin_edge $other]}]
        if {$gap > 0 && [microns $gap] <= 20.0} {
            set facing [format "%s across %.2f um" [$other getName] [microns $gap]]
            dict set channels [expr {min([pin_edge $inst], [pin_edge $other])}] \
                [list [expr {([pin_edge $inst] + [pin_edge $other]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {!$queue && $orient eq "R0" && $facing eq "" && ([llength $west_gap] == 0 || [tcl::mathfunc::min {*}$west_gap] > 20.0)} {
        set facing "the logic to the west"
    }
    set x [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]] / [microns [$core dx]]}]
    set y [expr {[microns [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]] / [microns [$core dy]]}]
    set where [expr {$queue ? $x < 0.5 && $y > 0.25 : $y < 0.34}]
    judge [expr {$orient in {R0 MY} && $facing ne "" && $where}] \
        [format "%s %s at (%.2f, %.2f) of the core, %s; pins face %s" $name $orient $x $y \
            [expr {$queue ? "NW" : "south"}] [expr {$facing eq "" ? "nothing" : $facing}]]
}
set staging [insts_of fakeram_256x64]
set staging_box [odb::Rect \
    [tcl::mathfunc::min {*}[lmap inst $staging { [$inst getBBox] xMin }]] [tcl::mathfunc::min {*}[lmap inst $staging { [$inst getBBox] yMin }]] \
    [tcl::mathfunc::max {*}[lmap inst $staging { [$inst getBBox] xMax }]] [tcl::mathfunc::max {*}[lmap inst $staging { [$inst getBBox] yMax }]]]
set gap [microns [expr {[$core xMax] - [$staging_box xMax]}]]
judge [expr {$gap >= 0 && $gap <= $macro_halo}] [format "staging pair %.2f um from the core's east edge, at most %.2f" $gap $macro_halo]

# KEEP-OUTS

# No row and no standard cell inside the halo of an SRAM; soft blockages over every pin channel.
set intruders 0
foreach inst $srams {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    set x1 [expr {[$box xMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x2 && $x1 < [$rbox xMax] && [$rbox yMin] < $y2 && $y1 < [$rbox yMax]} { incr intruders }
    }
}
judge [expr {$intruders == 0}] "rows reaching into SRAM halos of $macro_halo um: $intruders"
set bare 0
dict for {edge point} $channels {
    lassign $point x y
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} { set covered 1 }
    }
    if {!$covered} { incr bare }
}
judge [expr {[dict size $channels] && !$bare}] "pin channels [dict size $channels], without a soft blockage $bare"

# SUPPLY STRAPS OVER THE SRAMS

# M5 straps that run over at least nine tenths of an SRAM's height, by net; two of each over every queue SRAM.
proc straps_over {block inst} {
    set box [$inst getBBox]
    set counts {VDD 0 VSS 0}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} continue
                if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]} continue
                set over [expr {min([$shape yMax], [$box yMax]) - max([$shape yMin], [$box yMin])}]
                if {$over >= 0.9 * [$box dy]} { dict incr counts $name }
            }
        }
    }
    return $counts
}
set thin {}
foreach inst [insts_of fakeregfile_128x64] {
    set counts [straps_over $block $inst]
    if {[dict get $counts VDD] < 2 || [dict get $counts VSS] < 2} { lappend thin "[$inst getName] $counts" }
}
set example [straps_over $block [lindex [insts_of fakeregfile_128x64] 0]]
judge [expr {![llength $thin]}] \
    "M5 straps over each queue SRAM at least 2 VDD and 2 VSS (first: $example); short of it: [llength $thin]"

# PINS

# Each interface on its edge and layers.
proc edge_of {bterm die} {
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
set sides {
    setup_* north rast_* west disp_* east ret_* east hub_* south fe_* south ring_* south scan_* south
    core_clk south core_rst_n south
}
set layers [dict create north $pin_layers_vertical south $pin_layers_vertical \
    west $pin_layers_horizontal east $pin_layers_horizontal]
set counts {}
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {pattern side} $sides { if {$expected eq "" && [string match $pattern $name]} { set expected $side } }
    set side [edge_of $bterm $die]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    dict incr counts $side
    if {$side ne $expected || $layer ni [dict get $layers $expected]} { lappend wrong "$name on $side $layer" }
}
judge [expr {![llength $wrong]}] "pins by edge: $counts; misplaced: [llength $wrong] [lrange $wrong 0 4]"

# The hub pins beneath the staging pair, the dispatch pins on the east edge a little above it.
proc pins_within {block pattern axis low high} {
    set outside {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        if {$centre < $low || $centre > $high} { lappend outside [$bterm getName] }
    }
    return $outside
}
set outside [pins_within $block hub_* x [$staging_box xMin] [$staging_box xMax]]
judge [expr {![llength $outside]}] [format "hub pins within x %.2f to %.2f um, under the staging pair: %d outside" \
    [microns [$staging_box xMin]] [microns [$staging_box xMax]] [llength $outside]]
set above [expr {[$staging_box yMax] + [dbu $macro_halo]}]
set dispatch_pins [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] disp_*]]
set outside [pins_within $block disp_* y $above [expr {$above + [dbu 25.0]}]]
judge [expr {![llength $outside]}] [format "dispatch pins within 25 um above the staging pair's halo (y %.2f um): %d of %d outside" \
    [microns $above] [llength $outside] $dispatch_pins]

# Order along each bus: bit k+8 never lies before bit k on its edge's direction of flow.
proc along {bterm die} {
    set box [$bterm getBBox]
    switch [edge_of $bterm $die] {
        north - south { return [expr {([$box xMin] + [$box xMax]) / 2}] }
        default { return [expr {([$box yMin] + [$box yMax]) / 2}] }
    }
}
set disorder {}
foreach {bus width} {setup_data 512 rast_prim_data 512 rast_quad_data 200 rast_walk_data 128 disp_quad_data 200
                     hub_rx_tdata 128 hub_tx_tdata 128 ring_in_data 32} {
    set last ""
    for {set bit 0} {$bit < $width} {incr bit 8} {
        set position [along [$block findBTerm "$bus\[$bit\]"] $die]
        if {$last ne "" && $position < $last} { lappend disorder "$bus\[$bit\]" }
        set last $position
    }
}
judge [expr {![llength $disorder]}] "buses in bit order along their edges: [llength $disorder] out of order [lrange $disorder 0 4]"

# REGIONS

# The loop region in the lower west corner under the queue block's halo, the dispatch region at the east
# edge over the staging pair and beside the dispatch pins. After placement every register of a region lies
# inside it; repair may add buffers to a region's group, which are not counted.
proc region_box {block name} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} { return "" }
    return [lindex [$region getBoundaries] 0]
}
proc registers_of_group {block name} {
    lmap inst [[$block findGroup $name] getInsts] {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        set inst
    }
}
proc members_outside {block name box} {
    set outside 0
    foreach inst [registers_of_group $block $name] {
        set ibox [$inst getBBox]
        if {[$ibox xMin] < [$box xMin] || [$ibox xMax] > [$box xMax] || [$ibox yMin] < [$box yMin] || [$ibox yMax] > [$box yMax]} {
            incr outside
        }
    }
    return $outside
}
set queue_bottom [tcl::mathfunc::min {*}[lmap inst [insts_of fakeregfile_128x64] { [$inst getBBox] yMin }]]
foreach {name patterns} [list loop_cluster $loop_registers dispatch_lanes $dispatch_registers] {
    set box [region_box $block $name]
    if {$box eq ""} {
        judge 0 "region $name missing"
        continue
    }
    set expected 0
    foreach inst [$block getInsts] {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        foreach pattern $patterns { if {[string match $pattern [$inst getName]]} { incr expected; break } }
    }
    set members [llength [registers_of_group $block $name]]
    if {$name eq "loop_cluster"} {
        set where [expr {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin] && [$box yMax] <= $queue_bottom - [dbu $macro_halo]}]
        set place "lower west corner, under the queue block's halo"
    } else {
        set where [expr {[$box xMax] == [$core xMax] && [$box yMin] >= [$staging_box yMax] + [dbu $macro_halo]
                         && ![llength [pins_within $block disp_quad_data* y [$box yMin] [$box yMax]]]}]
        set place "east edge over the staging pair, beside the dispatch lane pins"
    }
    set outside [expr {$placed ? [members_outside $block $name $box] : 0}]
    judge [expr {$where && $members == $expected && $expected > 0 && $outside == 0}] \
        [format "region %s %.2f x %.2f um at (%.2f, %.2f), %s: %d of %d registers, %d outside" $name \
            [microns [$box dx]] [microns [$box dy]] [microns [$box xMin]] [microns [$box yMin]] $place \
            $members $expected $outside]
}

# ROUTING LAYERS

set channel [open signoff/rpc.limits.toml]
regexp {top_layer\s*=\s*"(M\d)"} [read $channel] -> top_layer
close $channel
set highest [lindex [split $signal_layers -] 1]
judge [expr {$highest eq $top_layer && [lindex [split $clock_layers -] 1] eq $top_layer}] \
    "signal layers $signal_layers, clock layers $clock_layers, limit top layer $top_layer"
set pin_layers [lsort -unique [concat $pin_layers_horizontal $pin_layers_vertical]]
judge [expr {[lindex [lsort $pin_layers] end] <= $top_layer}] "pin layers $pin_layers, none above $top_layer"

# DENSITY AROUND THE HALT UNIT

# Cell area over the box that holds the middle 80% of halt_unit's cells, widened by 5 um, for the ECO's gates.
if {$placed} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match u_halt_unit.* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs [microns $x]
        lappend ys [microns $y]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set count [llength $xs]
    set x1 [expr {[lindex $xs [expr {$count / 10}]] - 5}]
    set x2 [expr {[lindex $xs [expr {9 * $count / 10}]] + 5}]
    set y1 [expr {[lindex $ys [expr {$count / 10}]] - 5}]
    set y2 [expr {[lindex $ys [expr {9 * $count / 10}]] + 5}]
    set used 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set dx [expr {min([microns [$box xMax]], $x2) - max([microns [$box xMin]], $x1)}]
        set dy [expr {min([microns [$box yMax]], $y2) - max([microns [$box yMin]], $y1)}]
        if {$dx > 0 && $dy > 0} { set used [expr {$used + $dx * $dy}] }
    }
    set density [expr {100 * $used / (($x2 - $x1) * ($y2 - $y1))}]
    judge [expr {$count > 0 && $density <= 60.0}] [format "density around halt_unit (%d cells, %.1f x %.1f um) %.1f%%, at most 60%%" \
        $count [expr {$x2 - $x1}] [expr {$y2 - $y1}] $density]
}

# SCAN CHAINS

if {$placed} {
    # Each chain is traced back from scan_out[k] through buffers and inverters to scan_in[k].
    proc driver_of {net} {
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
        return ""
    }
    set domains {}
    set core_lengths {}
    set chained 0
    for {set k 0} {$k < $chain_count} {incr k} {
        set net [[$block findBTerm "scan_out\[$k\]"] getNet]
        set flops {}
        set clocks {}
        set ok 0
        for {set step 0} {$step < 100000} {incr step} {
            if {[llength [lmap bterm [$net getBTerms] { if {[$bterm getName] ne "scan_in\[$k\]"} continue; set bterm }]]} {
                set ok 1
                break
            }
            set driver [driver_of $net]
            if {$driver eq ""} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend flops $inst
                dict set clocks [clock_root [$inst findITerm CLK]] 1
                set net [[$inst findITerm SI] getNet]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                set net [[lindex [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getNet]
            } else {
                break
            }
            if {$net eq "NULL"} break
        }
        set domain [join [dict keys $clocks] ,]
        judge [expr {$ok && [dict size $clocks] == 1}] "chain $k: [llength $flops] flops, clock $domain"
        incr chained [llength $flops]
        if {$domain eq "core_clk"} { lappend core_lengths [llength $flops] }
    }
    set scan_flops [llength [insts_of SDFH*]]
    judge [expr {$chained == $scan_flops}] "flops in chains $chained of $scan_flops scan flops"
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    judge [expr {$spread <= 1}] "core chains balanced: [llength $core_lengths] chains, lengths differ by $spread"
    set excluded 0
    foreach inst [insts_of SDFH*] {
        foreach pattern $chain_excluded { if {[string match $pattern [$inst getName]]} { incr excluded } }
    }
    judge [expr {$excluded == 0}] "synchronizer stages in chains: $excluded"
    set enable [[$block findBTerm scan_en] getNet]
    set loads [llength [$enable getITerms]]
    judge [expr {$loads <= 64}] "scan_en drives $loads pins straight, the rest through its buffer tree"
}

puts "check: $misses misses"
exit [expr {$misses ? 1 : 0}]
