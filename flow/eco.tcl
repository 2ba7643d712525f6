source flow/common.tcl
source flow/report_clocks.tcl
source flow/eco_match.tcl
set ::clock_tree_built 1
interp recursionlimit {} 20000

# 8,192 patterns a net. With 2,048 the 900 MHz ECO on the base with spares copied the offer's valid
# registers' cones from nets that matched on every pattern and still differed from the new netlist, which
# sign-off's equivalence check found (run 046).
set eco::words 128
set eco::mask [expr {(1 << (64 * $eco::words)) - 1}]

set base $::env(ECO_BASE)
set inserted_ports {scan_out*}       ;# the scan chains' ends, tied low in the RTL

read_libraries {slow fast}
read_db $base.odb
read_constraints
set block [ord::get_db_block]

# TIMING BEFORE

proc loop_slack {} {
    set paths [find_timing_paths -path_delay max -path_group loop -group_path_count 1 -corner slow]
    if {[llength $paths] == 0} { return "" }
    get_property [lindex $paths 0] slack
}

foreach corner {slow fast} { read_spef -corner $corner $base.spef }
set report_stage eco_before
source flow/report_timing.tcl
set slack_before [loop_slack]
puts [format "eco: decision loop slack at SS before the ECO %.1f ps" $slack_before]

# ROUTING STATE

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# MATCHING

eco::load_cells
eco::read_netlist $netlist
eco::read_block
eco::mark_new_sources
set kept [eco::find_kept]
eco::mark_new_sources _cut
eco::simulate new
eco::simulate db
eco::index_db
eco::simulate new cut
set differences [eco::differences "" $inserted_ports 1]
set new_registers $eco::missing
puts "eco: redriven kept nets: $kept"
puts "eco: new registers: $new_registers"
puts "eco: state inputs that differ: [llength $differences]"
set loads [eco::redriven_loads $kept]
set choice [eco::assign_loads $loads $kept]
dict for {pin option} $choice { puts "eco: load $pin -> $option" }

set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set placed [$inst getName] [$inst getLocation]
}

# NETLIST EDITS

set eco::added {}
set eco::touched {}
array unset eco::mapped
foreach name $new_registers { eco::add_register $name }

# Kept nets are built from the new netlist; their old loads move to them, inverted where they read the
# old net's complement.
set inverted {}
dict for {pin option} $choice {
    if {$option eq "keep"} continue
    lassign $option net polarity
    set target [eco::need_net $net]
    if {!$polarity} {
        if {![dict exists $inverted $net]} {
            set inverter [eco::new_db_inst [eco::unique_inst_name eco_inv_[string map {. _ [ _ ] ""} $net]] \
                INVx1_ASAP7_75t_L]
            set output [eco::new_db_net "eco_not_$net"]
            eco::connect $inverter A $target
            eco::connect $inverter Y $output
            dict set inverted $net $output
        }
        set target [dict get $inverted $net]
    }
    eco::move_load [file dirname $pin] [file tail $pin] $target
}
foreach net $kept { set eco::kept_db([eco::need_net $net]) $net }

foreach item $differences {
    lassign $item inst pin net
    eco::move_load $inst $pin [eco::need_net $net]
}

foreach name $new_registers {
    set master $eco::new_master($name)
    foreach {pin net} $eco::new_pins($name) {
        if {$pin in $eco::outputs($master) || [eco::is_clock_pin $master $pin]} continue
        eco::connect [$block findInst [eco::db_name $name]] $pin [eco::need_net $net]
    }
}

# Every state input is compared again on the edited database, in both modes. What still differs gets a
# copy of its cone.
for {set round 1} {$round <= 2} {incr round} {
    eco::read_block
    eco::simulate db
    eco::index_db
    eco::simulate db cut
    set plain [eco::differences "" $inserted_ports]
    set cut [eco::differences cut $inserted_ports]
    set left [lsort -unique [concat $plain $cut]]
    set left [lmap item $left { expr {[lindex $item 0] in $new_registers ? [continue] : $item} }]
    puts "eco: check $round, state inputs that differ: [llength $plain], in cut mode [llength $cut]"
    if {[llength $left] == 0} break
    foreach item $left {
        lassign $item inst pin net
        puts "eco:   $inst $pin"
        unset -nocomplain eco::mapped($net)
        eco::move_load $inst $pin [eco::need_net $net]
    }
}
if {[llength $left]} { error "eco: [llength $left] state inputs still differ from the new netlist" }

set removed [eco::sweep]
puts "eco: [llength $eco::added] cells added, $removed removed"

# PLACEMENT

# A new register of the decision loop joins the loop region, and its place is drawn into the region
# before its clock leaf and chain neighbour are chosen.
set places [eco::targets $eco::added]
set group [$block findGroup loop_cluster]
foreach name $new_registers {
    set inst [$block findInst [eco::db_name $name]]
    lassign [dict get $places $inst] x y
    foreach pattern $loop_registers {
        if {$group eq "NULL" || ![string match $pattern $name]} continue
        $group addInst $inst
        set box [lindex [[$group getRegion] getBoundaries] 0]
        set x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($y, [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
        dict set places $inst [list $x $y]
        break
    }
    set neighbour [eco::nearest_flop $name [list $x $y]]
    if {$neighbour eq ""} { error "eco: no clock leaf or chain found for $name" }
    eco::join_chain $inst $neighbour
}
set fillers_removed [eco::legalize $places 1.5]
check_placement

# TIMING REPAIR

# Wires of the touched nets are taken out and the global route is brought up to date, so that repair
# sees the new cells on routed estimates. Repair then works only where a path fails: the new cells come
# in the sizes that synthesis chose on its own estimates.
proc clear_touched_wires {} {
    set block [ord::get_db_block]
    dict for {name value} $eco::touched {
        set net [$block findNet [eco::db_name $name]]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set ::rerouted $name 1
    }
}

set rerouted {}
clear_touched_wires
global_route -end_incremental -congestion_report_file $flow_dir/reports/eco_congestion.rpt
estimate_parasitics -global_routing
report_wns
report_worst_slack -min
puts [format "eco: decision loop slack at SS on the global route before repair %.1f ps" [loop_slack]]

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 -corner slow \
    > $flow_dir/reports/eco_groute_max.txt

# Repair may change the new cells, the logic on the touched nets and those nets; everything else is
# kept from it, since it would otherwise size, swap and buffer across the whole block. Nets that reach
# a clock or scan enable pin stay out of it with their drivers.
set masters {}
foreach inst [$block getInsts] { dict set masters $inst [list [[$inst getMaster] getName] [$inst getLocation]] }
set free_cells {}
foreach inst $eco::added { dict set free_cells $inst 1 }
dict for {name value} $eco::touched {
    set net [$block findNet [eco::db_name $name]]
    if {$net eq "NULL"} continue
    set pins [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }]
    if {"CLK" in $pins || "SE" in $pins} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$eco::kind([[$inst getMaster] getName]) eq "logic"} { dict set free_cells $inst 1 }
    }
}
set kept_before {}
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { dict set kept_before $inst 1 } }
set kept_cell_names {}
foreach inst [$block getInsts] {
    if {[dict exists $free_cells $inst] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    $inst setDoNotTouch 1
    lappend kept_cell_names [$inst getName]
}
set kept_net_names {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $eco::touched [eco::net_name [$net getName]]]} continue
    $net setDoNotTouch 1
    lappend kept_net_names [$net getName]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0

# Paths that still fail run on through base logic behind the new cells, which the base sized for the
# slack that it had there. The logic cells of those paths are freed too, but not the ones that the base
# keeps (its port buffers), nor registers or clock cells, and repair runs again with a margin for the
# detailed route. Each round frees the cells of the paths that fail then.
proc failing_path_cells {kept_before} {
    set block [ord::get_db_block]
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 \
            -endpoint_path_count 1 -corner slow] {
        foreach point [get_property $path_end points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq ""} continue
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [dict exists $kept_before $inst]} continue
            if {$eco::kind([[$inst getMaster] getName]) ne "logic"} continue
            set clock 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
            }
            if {!$clock} { dict set cells $inst 1 }
        }
    }
    dict keys $cells
}
set freed 0
for {set round 1} {$round <= $eco_free_rounds} {incr round} {
    set more {}
    foreach inst [failing_path_cells $kept_before] {
        if {![dict exists $free_cells $inst]} { lappend more $inst }
    }
    if {[llength $more] == 0} break
    foreach inst $more {
        dict set free_cells $inst 1
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} { $net setDoNotTouch 0 }
        }
    }
    incr freed [llength $more]
    puts "eco: repair round $round frees [llength $more] cells of failing paths"
    repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin 0
# Repair may remove a freed buffer of the base and its net, so the kept objects are found again by name.
foreach name $kept_cell_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 0 }
}
foreach name $kept_net_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
}
set repaired {}
set resized 0
foreach inst [$block getInsts] {
    if {![dict exists $masters $inst]} {
        lappend repaired $inst
        lappend eco::added $inst
    } elseif {[lindex [dict get $masters $inst] 0] ne [[$inst getMaster] getName]} {
        lappend repaired $inst
        if {$inst ni $eco::added} { incr resized }
    } elseif {[lindex [dict get $masters $inst] 1] ne [$inst getLocation]} {
        lappend repaired $inst
    }
}
foreach inst $repaired {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set eco::touched [eco::net_name [$net getName]] 1 }
    }
}
set places {}
foreach inst $repaired { dict set places $inst [$inst getLocation] }
incr fillers_removed [eco::legalize $places 1.5]
check_placement -verbose
clear_touched_wires
global_route -end_incremental -congestion_report_file $flow_dir/reports/eco_congestion.rpt
estimate_parasitics -global_routing
report_wns
report_worst_slack -min
puts [format "eco: decision loop slack at SS on the global route after repair %.1f ps" [loop_slack]]

# Repair may also take out buffers that it put in, so new cells are counted by name.
proc count_changes {} {
    set ::moved 0
    set ::new_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set name [$inst getName]
        if {![dict exists $::placed $name]} {
            lappend ::new_cells $inst
        } elseif {[dict get $::placed $name] ne [$inst getLocation]} {
            incr ::moved
        }
    }
}
count_changes
puts "eco: [llength $new_cells] cells added, $moved moved, $resized resized, $removed removed, $fillers_removed fillers taken out"

# The router can stop on a pin it cannot reach (DRT-1231) on a net the ECO did not touch, since the new
# cells change what is around it. The wires of every net near the new cells are then taken out, 5 um
# around them and then 20 um, and it runs again.
proc clear_wires_near {cells radius} {
    set reach [dbu $radius]
    set boxes [lmap inst $cells { $inst getBBox }]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        set near 0
        foreach other $boxes {
            if {[$box xMax] + $reach >= [$other xMin] && [$box xMin] - $reach <= [$other xMax]
                    && [$box yMax] + $reach >= [$other yMin] && [$box yMin] - $reach <= [$other yMax]} {
                set near 1
                break
            }
        }
        if {!$near} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            dict set ::rerouted [eco::net_name [$net getName]] 1
            incr count
        }
    }
    return $count
}

set bottom [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
count_changes
foreach radius {0 5.0 20.0} {
    if {$radius > 0} {
        puts "eco: detailed route stopped on DRT-1231, wires of [clear_wires_near $new_cells $radius] nets within $radius um taken out"
    }
    set failed [catch {detailed_route -output_drc $flow_dir/reports/eco_route_drc.rpt \
        {*}[detailed_route_options $route_time_limit] -bottom_routing_layer $bottom -top_routing_layer $top_layer} message]
    if {!$failed} break
    if {![string match *1231* $message] || $radius == 20.0} { error $message }
}

# FILL

filler_placement $fill_cells
global_connect
check_placement
save_stage final

# REPORTS

extract_stage final
set report_stage final
source flow/report_timing.tcl
set slack_after [loop_slack]
puts [format "eco: decision loop slack at SS %.1f ps before, %.1f ps after" $slack_before $slack_after]
count_changes
puts "eco: [llength $new_cells] cells added, $moved moved, $resized resized, $removed removed, [dict size $rerouted] nets rerouted"
set eco_pins [get_pins -quiet [lmap inst $new_cells { expr {"[$inst getName]/*"} }]]
report_checks -path_delay max -through $eco_pins -group_path_count 5 -digits 1 -corner slow \
    > $flow_dir/reports/eco_paths_max.txt
report_checks -path_delay min -through $eco_pins -group_path_count 5 -digits 1 -corner fast \
    > $flow_dir/reports/eco_paths_min.txt
report_checks -path_delay max -through $eco_pins -format end -group_path_count 5 -digits 1 -corner slow
report_clock_skew
report_design_area

# The stage fails if the routed ECO misses setup at SS or hold at FF in the flow's own timing.
proc worst_slack_of {delay corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -corner $corner] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
set setup_after [worst_slack_of max slow]
set hold_after [worst_slack_of min fast]
puts [format "eco: worst setup slack at SS %.1f ps, worst hold slack at FF %.1f ps" $setup_after $hold_after]
if {$setup_after eq "" || $hold_after eq "" || $setup_after < 0 || $hold_after < 0} {
    error "eco: the routed ECO misses timing"
}
