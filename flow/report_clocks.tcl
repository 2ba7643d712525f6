# Clock arrival (midway between early and late) at a pin, in ps from the clock's edge.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Registers that a port reaches through logic alone, or that drive one. Clock, reset and scan enable
# ports are left out, since their paths are not budgeted against the mean arrival.
proc port_registers {} {
    set skipped {core_clk ring_clk core_rst_n ring_rst_n scan_en}
    set inputs [lmap port [all_inputs] { if {[get_name $port] in $skipped} continue; set port }]
    set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                      [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set found {}
    foreach cell $cells {
        if {![get_property $cell is_sequential] || [string match ICG* [get_property $cell ref_name]]} continue
        lappend found [get_name $cell]
    }
    lsort -unique $found
}

# Spread of the port registers' arrivals about the mean of all registers, at each corner.
proc report_port_skew {clock} {
    set registers [port_registers]
    foreach corner {slow fast} {
        set mean [mean_clock_arrival $clock $corner]
        set worst 0.0
        set worst_pin ""
        set count 0
        set outside 0
        foreach name $registers {
            set pin [get_pins -quiet $name/CLK]
            if {$pin eq ""} continue
            set arrival [clock_arrival $pin $clock $corner]
            if {$arrival eq ""} continue
            incr count
            set gap [expr {$arrival - $mean}]
            if {abs($gap) > $::port_skew_limit} { incr outside }
            if {abs($gap) > abs($worst)} { set worst $gap; set worst_pin $name }
        }
        puts [format "port registers %s %s: %d, mean arrival %.1f ps, worst %+.1f ps at %s, %d beyond %.0f ps" \
            $clock $corner $count $mean $worst $worst_pin $outside $::port_skew_limit]
    }
}

# Clock cells from the root down to a register, through buffers, inverters and gates.
proc clock_path {inst} {
    set path {}
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set path [linsert $path 0 [$cell getName]]
        set iterm [$cell findITerm A]
        if {$iterm eq "NULL"} { set iterm [$cell findITerm CLK] }
    }
    return $path
}

# The deepest clock cell that every register of the decision loop hangs below.
proc report_loop_branch {} {
    set block [ord::get_db_block]
    set common ""
    set depths {}
    foreach inst [$block getInsts] {
        if {![loop_register $inst]} continue
        set path [clock_path $inst]
        lappend depths [llength $path]
        if {$common eq ""} { set common $path; continue }
        set shared 0
        while {$shared < [llength $common] && [lindex $common $shared] eq [lindex $path $shared]} { incr shared }
        set common [lrange $common 0 [expr {$shared - 1}]]
    }
    puts [format "loop registers: %d, clock depth %d to %d, shared down to level %d (%s)" [llength $depths] \
        [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] [llength $common] [lindex $common end]]

    # Every loop path shares at least the clock path to this cell, whose late and early arrivals at SS set
    # the least CRPR credit of any loop path.
    set pin [get_pins -quiet [lindex $common end]/Y]
    if {$pin eq ""} return
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        puts [format "loop branch %s: arrival %.1f to %.1f ps at SS, least CRPR of a loop path %.1f ps" \
            [lindex $common end] $early $late [expr {$late - $early}]]
    }
}

# The worst loop path at SS: the clock cells that launch and capture share, and the pessimism that this
# common path gives back (CRPR). Needs the loop's path group of report_timing.tcl.
proc report_loop_path {} {
    set block [ord::get_db_block]
    set path [lindex [find_timing_paths -path_group loop -path_delay max -group_path_count 1 -scenes slow] 0]
    set from [get_full_name [get_property [get_property $path startpoint] instance]]
    set to [get_full_name [get_property [get_property $path endpoint] instance]]
    set launch [clock_path [$block findInst $from]]
    set capture [clock_path [$block findInst $to]]
    set shared 0
    while {$shared < [llength $launch] && [lindex $launch $shared] eq [lindex $capture $shared]} { incr shared }
    with_output_to_variable text {
        report_checks -path_group loop -path_delay max -group_path_count 1 -scenes slow -format full_clock_expanded -digits 1
    }
    set credit ""
    regexp {(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> credit
    puts [format "loop path %s -> %s: slack %.1f ps, clock paths %d and %d deep share %d (%s), CRPR %s ps" $from $to \
        [get_property $path slack] [llength $launch] [llength $capture] $shared [lindex $launch [expr {$shared - 1}]] \
        [expr {$credit eq "" ? "none" : $credit}]]
}
