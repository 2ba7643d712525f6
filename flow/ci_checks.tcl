source flow/common.tcl

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

read_libraries
read_db $flow_dir/3_global.odb

# CONSTRAINTS THAT MATCH NOTHING

# Every query of the SDC is watched while it is read; an empty answer fails.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::watched_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::watched_COMMAND {*}$args]
        if {![llength $found]} { fail "constraint matches nothing: COMMAND $args" }
        return $found
    }]
}
read_constraints
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename ::watched_$command $command
}

# UNCONSTRAINED ENDPOINTS

with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set endpoints [lsearch -all -inline -regexp [split $text \n] {^\s+\S+$}]
puts "unconstrained endpoints: [llength $endpoints]"
foreach endpoint [lrange $endpoints 0 19] { fail "unconstrained endpoint [string trim $endpoint]" }

# MACROS

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}
puts "macros: [llength $macros] checked"

# REGIONS

# Each register region holds registers, and every one of them lies inside it.
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set registers 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
            incr registers
            set ibox [$inst getBBox]
            if {[$ibox xMin] < [$box xMin] || [$ibox xMax] > [$box xMax] || [$ibox yMin] < [$box yMin] || [$ibox yMax] > [$box yMax]} {
                fail "register [$inst getName] lies outside region [$region getName]"
            }
        }
    }
    if {!$registers} { fail "region [$region getName] holds no register" }
    puts "region [$region getName]: $registers registers"
}

# SUPPLIES

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 20} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
        }
    }
}
puts "unconnected supply pins: $open"
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "supply net $net: $message" }
}

if {[llength $failures]} {
    puts "ci checks: [llength $failures] failures"
    exit 1
}
puts "ci checks: passed"
