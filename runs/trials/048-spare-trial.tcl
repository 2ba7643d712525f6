# Trial of run 048: the interlock ECO's added cells taken from spares where the spare set has their
# function, on the routed base. Cells of other functions are added as the ECO added them, and resized cells
# keep their base size, so the trial shows what the spares can and cannot carry.
source flow/common.tcl
source flow/metal_settings.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(TRIAL_START).odb
read_constraints
source $::env(TRIAL_PATCH)
set block [ord::get_db_block]

foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 } }
foreach net [$block getNets] { if {[$net isDoNotTouch]} { $net setDoNotTouch 0 } }

proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc net_named {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [db_name $name]]
        $net setSigType SIGNAL
    }
    dict set ::changed $name 1
    return $net
}

# The spare label for a master, or "" where the set has no such function.
proc label_of {master} {
    if {![regexp {^([A-Z0-9]+?)(x\d+|xp\d+)} $master -> kind size]} { return "" }
    switch -glob -- $kind {
        INV { return [expr {$size in {x1 xp33 xp67 xp5} ? "inv1" : "inv2"}] }
        BUF { return [expr {$size in {x2 x3} ? "buf2" : "buf4"}] }
        HB1 { return hold }
        AO21 { return ao21 }
        AOI21 { return aoi21 }
        OAI21 { return oai21 }
        AOI22 { return aoi22 }
        NAND2 { return nand2 }
        NOR2 { return nor2 }
        AND2 { return and2 }
        OR2 { return or2 }
        XOR2 { return xor2 }
        XNOR2 { return xnor2 }
        SDFH { return flop }
    }
    return ""
}

set used {}
proc nearest_spare {label x y} {
    set best ""
    set best_distance ""
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match spare_g*_$label $name] || [dict exists $::used $name]} continue
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best ne ""} { dict set ::used [$best getName] $label }
    list $best $best_distance
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { dict set ::changed [string map {\\ ""} [$old getName]] 1 }
    $iterm connect [net_named $net]
}

set changed {}
set from_spares {}
set distances {}
set new_cells {}
set missing {}
foreach item $added {
    lassign $item name master x y pins
    set label [label_of $master]
    set spare ""
    if {$label eq "xnor2"} {
        lassign [nearest_spare xor2 $x $y] spare distance
        lassign [nearest_spare inv1 $x $y] inverter
        if {$spare ne "" && $inverter ne ""} {
            set middle "trial_${name}_xor"
            foreach {pin net} $pins {
                if {$pin eq "Y"} {
                    connect_pin $spare Y $middle
                    connect_pin $inverter A $middle
                    connect_pin $inverter Y $net
                } else {
                    connect_pin $spare $pin $net
                }
            }
            dict incr from_spares xnor2
            lappend distances [microns $distance]
            continue
        }
    } elseif {$label ne ""} {
        lassign [nearest_spare $label $x $y] spare distance
    }
    if {$spare ne ""} {
        foreach {pin net} $pins {
            if {$label eq "flop" && $pin ni {D QN}} continue
            connect_pin $spare $pin $net
        }
        dict incr from_spares $label
        lappend distances [microns $distance]
        continue
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
    foreach {pin net} $pins { connect_pin $inst $pin $net }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    dict incr missing [regsub {_ASAP7.*} $master ""]
}
foreach item $moved {
    lassign $item name pin net
    if {$pin in {SI SE CLK}} continue
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} continue
    connect_pin $inst $pin $net
}

# Cells that no spare gives are placed as the ECO placed them: fillers make way and the rest stays.
if {[llength $new_cells]} {
    remove_fillers
    foreach inst [$block getInsts] { if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } }
    detailed_placement
    foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
    filler_placement $fill_cells
}
global_connect

set sorted [lsort -real $distances]
puts "trial: from spares [llength $distances] cells: $from_spares"
puts [format "trial: spare distance from the ECO's place: median %.1f um, largest %.1f um" \
    [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
puts "trial: cells that no spare gives, added as new cells: [llength $new_cells]: $missing"
set changed [dict filter $changed script {name value} { expr {[$block findNet [db_name $name]] ne "NULL"} }]
set channel [open $flow_dir/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
puts "trial: nets changed: [dict size $changed]"
save_stage patched
