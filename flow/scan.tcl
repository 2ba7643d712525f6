# SWAP

# {instance scan master} for every plain rising-edge flop with a scan twin (DFFHQNxN -> SDFHxN, same flavour).
# Flops with an asynchronous reset have no twin and stay plain; so do the synchronizer stages.
proc scan_swaps {} {
    set db [ord::get_db]
    set swaps {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
        set excluded 0
        foreach pattern $::chain_excluded { if {[string match $pattern $name]} { set excluded 1 } }
        if {$excluded} continue
        dict set swaps $name [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    }
    return $swaps
}

# The flop is built anew under its own name and in its own group, since its scan twin has two pins more.
proc scan_swap {swaps} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    dict for {name master} $swaps {
        set old [$block findInst $name]
        set nets {}
        foreach iterm [$old getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [[$iterm getMTerm] getName] $net }
        }
        set group [$old getGroup]
        odb::dbInst_destroy $old
        set new [odb::dbInst_create $block $master $name]
        if {$group ne "NULL"} { $group addInst $new }
        dict for {pin net} $nets { [$new findITerm $pin] connect $net }
        [$new findITerm SE] connect $enable
    }
    puts "scan: [dict size $swaps] flops swapped to scan flops"
}

# STITCH

# The clock port that reaches a pin through buffers, inverters and clock gates.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} { set iterm $term }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

# Items {name x y} in serpentine order over bands of the given height: west to east in even bands, back in odd
# ones.
proc serpentine {items band} {
    set keyed {}
    foreach item $items {
        lassign $item name x y
        set row [expr {int([microns $y] / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $name]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# Flops grouped by the clock gate or port that clocks them, the groups in serpentine order of their centres
# and the flops of each group in serpentine order. A chain then steps from one gated branch of the tree to
# another only between groups, since a step across branches meets their skew and needs hold buffers.
proc stitch_order {flops band} {
    set groups {}
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        set driver [$net getFirstOutput]
        set source [expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}]
        lassign [$inst getLocation] x y
        dict lappend groups $source [list $inst $x $y]
    }
    set centres {}
    dict for {source members} $groups {
        set x 0.0
        set y 0.0
        foreach member $members {
            set x [expr {$x + [lindex $member 1]}]
            set y [expr {$y + [lindex $member 2]}]
        }
        set count [llength $members]
        lappend centres [list $source [expr {$x / $count}] [expr {$y / $count}]]
    }
    set order {}
    foreach source [serpentine $centres $band] {
        set order [concat $order [serpentine [dict get $groups $source] $band]]
    }
    return $order
}

# The output net of a flop, made if the flop drives nothing yet.
proc flop_output {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# scan_out[k] leaves its tie cell for the last flop of chain k.
proc chain_output {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        odb::dbNet_destroy $old
    }
}

proc scan_stitch {chain_count ring_chain band} {
    set block [ord::get_db_block]
    set core {}
    set ring {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        switch [clock_root [$inst findITerm CLK]] {
            core_clk { lappend core $inst }
            ring_clk { lappend ring $inst }
            default { error "scan: [$inst getName] has no clock from a port" }
        }
    }

    # Core flops are cut into equal chains along the stitch order; the ring domain gets a chain of its own.
    set core [stitch_order $core $band]
    set core_chains [expr {$chain_count - 1}]
    set chains [dict create $ring_chain [stitch_order $ring $band]]
    set chain 0
    for {set k 0} {$k < $chain_count} {incr k} {
        if {$k == $ring_chain} continue
        set first [expr {$chain * [llength $core] / $core_chains}]
        set last [expr {($chain + 1) * [llength $core] / $core_chains - 1}]
        dict set chains $k [lrange $core $first $last]
        incr chain
    }

    dict for {k flops} $chains {
        set net [[$block findBTerm "scan_in\[$k\]"] getNet]
        foreach inst $flops {
            [$inst findITerm SI] connect $net
            set net [flop_output $block $inst]
        }
        chain_output $block "scan_out\[$k\]" $net
        puts "scan: chain $k holds [llength $flops] flops"
    }
}
