namespace eval eco {
    variable words 32                    ;# 64-bit words, so 2048 patterns a net
    variable mask [expr {(1 << (64 * $words)) - 1}]
    variable m64 0xFFFFFFFFFFFFFFFF
}

# CELL FUNCTIONS

# Each master is logic (every output has a Liberty function of its inputs), state (flops, clock gates,
# macros) or physical (no signal pin). Logic outputs become procs in ::eco::f.
proc eco::load_cells {} {
    variable kind
    variable inputs
    variable outputs
    namespace eval ::eco::f {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            set inputs($name) {}
            set outputs($name) {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                switch [$mterm getIoType] {
                    INPUT { lappend inputs($name) [$mterm getName] }
                    OUTPUT { lappend outputs($name) [$mterm getName] }
                }
            }
            if {[llength $outputs($name)] == 0} {
                set kind($name) [expr {[llength $inputs($name)] ? "state" : "physical"}]
                continue
            }
            set cell [lindex [get_lib_cells -quiet */$name] 0]
            set kind($name) logic
            if {$cell eq "" || [$master isBlock]} { set kind($name) state; continue }
            foreach pin $outputs($name) {
                set port [lindex [get_lib_pins -quiet -of_objects $cell -filter "name == $pin"] 0]
                set function [expr {$port eq "" ? "" : [$port function]}]
                set body [function_body $function $inputs($name)]
                if {$body eq ""} { set kind($name) state; break }
                proc ::eco::f::$name/$pin $inputs($name) [list expr $body]
            }
        }
    }
}

# A Liberty function (!, *, +, ^, 0, 1) as a Tcl expression over whole-word values, or "" if it reads
# anything but the cell's inputs.
proc eco::function_body {function pins} {
    if {[string trim $function] eq ""} { return "" }
    set body ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|]|\s+} $function] {
        switch -regexp -- $token {
            {^[A-Za-z_]} {
                if {$token ni $pins} { return "" }
                append body "\$$token"
            }
            {^0$} { append body 0 }
            {^1$} { append body -1 }
            {^!$} { append body ~ }
            {^[*&]$} { append body & }
            {^[+|]$} { append body | }
            default { append body $token }
        }
    }
    return $body
}

# RANDOM WORDS

# splitmix64 from a seed of two CRCs of the name, so that the same name gives the same word on both sides.
proc eco::pattern {name} {
    variable words
    variable m64
    set state [expr {([zlib crc32 $name] << 32) | [zlib crc32 "$name#"]}]
    set value 0
    for {set k 0} {$k < $words} {incr k} {
        set state [expr {($state + 0x9E3779B97F4A7C15) & $m64}]
        set z [expr {(($state ^ ($state >> 30)) * 0xBF58476D1CE4E5B9) & $m64}]
        set z [expr {(($z ^ ($z >> 27)) * 0x94D049BB133111EB) & $m64}]
        set value [expr {($value << 64) | ($z ^ ($z >> 31))}]
    }
    return $value
}

proc eco::support_bit {name} {
    expr {1 << ([zlib crc32 $name] % 64)}
}

# NETLISTS

# Both netlists go into the same tables, by side (new, db): master and connections of each instance,
# driver of each net ("port NAME" or "INSTANCE PIN") and loads of each net. Names lose their escapes.
proc eco::clear_side {side} {
    foreach table {_master _pins _driver _loads _sig _support cut_sig cut_support} {
        variable ${side}$table
        array unset ${side}$table
    }
}

proc eco::connect_pin {side inst pin net} {
    variable ${side}_master
    variable ${side}_pins
    variable ${side}_driver
    variable ${side}_loads
    variable outputs
    lappend ${side}_pins($inst) $pin $net
    set master [set ${side}_master($inst)]
    if {$pin in $outputs($master)} {
        set ${side}_driver($net) [list $inst $pin]
    } else {
        lappend ${side}_loads($net) [list $inst $pin]
    }
}

# The synthesized netlist: one flat module of cell instances with named pins, buses as concatenations.
proc eco::read_netlist {file} {
    variable new_master
    variable new_driver
    variable new_loads
    variable new_ports
    clear_side new
    array unset new_ports
    set channel [open $file]
    set text [read $channel]
    close $channel

    foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $text] {
        set bits [list $name]
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            set bits {}
            for {set k $low} {$k <= $high} {incr k} { lappend bits "$name\[$k\]" }
        }
        foreach bit $bits {
            set new_ports($bit) $direction
            if {$direction eq "input"} {
                set new_driver($bit) [list port $bit]
            } else {
                lappend new_loads($bit) [list port $bit]
            }
        }
    }

    set inst ""
    foreach line [split $text \n] {
        if {[regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin value]} {
            set value [string trim $value]
            if {[string index $value 0] ne "\{"} {
                connect_pin new $inst $pin [net_name $value]
                continue
            }
            set nets [lmap item [split [string trim $value "{} "] ,] { net_name [string trim $item] }]
            set width [llength $nets]
            foreach net $nets {
                incr width -1
                connect_pin new $inst "$pin\[$width\]" $net
            }
        } elseif {[regexp {^\s*(\w+)\s+(\\\S+|\w\S*)\s*\($} $line -> master name]} {
            if {$master in {module input output inout wire}} continue
            set inst [net_name $name]
            set new_master($inst) $master
        }
    }
}

proc eco::net_name {text} {
    string map {\\ ""} [string trim $text]
}

# The database, without physical cells and supply nets.
proc eco::read_block {} {
    variable kind
    variable db_master
    variable db_driver
    variable db_loads
    variable db_net
    variable db_inst
    variable db_port
    clear_side db
    array unset db_net
    array unset db_inst
    array unset db_port
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set name [net_name [$net getName]]
        set db_net($name) $net
        foreach bterm [$net getBTerms] {
            set db_port([$bterm getName]) $name
            if {[$bterm getIoType] eq "INPUT"} {
                set db_driver($name) [list port [$bterm getName]]
            } else {
                lappend db_loads($name) [list port [$bterm getName]]
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$kind($master) eq "physical"} continue
        set name [net_name [$inst getName]]
        set db_master($name) $master
        set db_inst($name) $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            connect_pin db $name [[$iterm getMTerm] getName] [net_name [$net getName]]
        }
    }
}

# SIMULATION

# Both netlists are simulated on the same random words: each register output, macro output and input
# port gets a word made from its name. A net of the new netlist whose word and support equal those of a
# database net is taken to be that net.

# The word of a net and its support (a 64-bit mask of the names it depends on), evaluated on demand.
# In cut mode every redriven kept net is a name of its own. On the database side that holds for the nets
# built for them (kept_db), never for an old net of the same name, and a load pin may be given a word in
# place of its net's (override).
proc eco::net_sig {side net {mode ""}} {
    variable ${side}${mode}_sig
    variable ${side}${mode}_support
    variable ${side}_driver
    variable ${side}_master
    variable ${side}_pins
    variable kind
    variable inputs
    variable mask
    variable kept
    variable kept_db
    variable override
    if {[info exists ${side}${mode}_sig($net)]} { return [set ${side}${mode}_sig($net)] }

    set anchor ""
    if {$mode eq "cut" && $side eq "new" && [info exists kept($net)]} {
        set anchor "cut $net"
    } elseif {$mode eq "cut" && $side eq "db" && [info exists kept_db($net)]} {
        set anchor "cut $kept_db($net)"
    } elseif {![info exists ${side}_driver($net)]} {
        set anchor "undriven $side $net"
    } else {
        lassign [set ${side}_driver($net)] inst pin
        if {$inst eq "port"} {
            set anchor "port $pin"
        } else {
            set master [set ${side}_master($inst)]
            if {$kind($master) ne "logic"} { set anchor "$inst/$pin" }
        }
    }
    if {$anchor ne ""} {
        set ${side}${mode}_support($net) [support_bit $anchor]
        return [set ${side}${mode}_sig($net) [expr {[pattern $anchor] & $mask}]]
    }

    # A combinational loop is cut at the net seen twice.
    set ${side}${mode}_sig($net) [expr {[pattern "loop $side $net"] & $mask}]
    set ${side}${mode}_support($net) 0
    set connected [set ${side}_pins($inst)]
    set values {}
    set support 0
    foreach input $inputs($master) {
        if {$mode eq "cut" && $side eq "db" && [info exists override($inst/$input)]} {
            lappend values $override($inst/$input)
        } elseif {[dict exists $connected $input]} {
            set source [dict get $connected $input]
            lappend values [net_sig $side $source $mode]
            set support [expr {$support | [set ${side}${mode}_support($source)]}]
        } else {
            lappend values 0
        }
    }
    set ${side}${mode}_support($net) $support
    set ${side}${mode}_sig($net) [expr {[::eco::f::$master/$pin {*}$values] & $mask}]
}

proc eco::simulate {side {mode ""}} {
    variable ${side}_driver
    variable ${side}${mode}_sig
    variable ${side}${mode}_support
    array unset ${side}${mode}_sig
    array unset ${side}${mode}_support
    foreach net [array names ${side}_driver] { net_sig $side $net $mode }
}

# Nets of the new netlist that depend, through logic, on a register or port that the database lacks.
# No such net is matched by word: its function may differ from a database net's only on rare patterns.
# With cut set, the redriven kept nets stop the search (table fresh_cut): a state input that still
# depends on a new register is then one whose change the kept nets do not carry.
proc eco::mark_new_sources {{cut ""}} {
    variable new_driver
    variable fresh$cut
    array unset fresh$cut
    foreach net [array names new_driver] { fresh_net $net $cut }
}

proc eco::fresh_net {net {cut ""}} {
    variable new_driver
    variable new_master
    variable new_pins
    variable db_master
    variable db_port
    variable kind
    variable inputs
    variable kept
    variable fresh$cut
    if {$cut ne ""} { upvar 0 fresh$cut fresh }
    if {[info exists fresh($net)]} { return $fresh($net) }
    set fresh($net) 0
    if {$cut ne "" && [info exists kept($net)]} { return 0 }
    lassign $new_driver($net) inst pin
    if {$inst eq "port"} {
        return [set fresh($net) [expr {![info exists db_port($pin)]}]]
    }
    if {$kind($new_master($inst)) ne "logic"} {
        return [set fresh($net) [expr {![info exists db_master($inst)]}]]
    }
    set result 0
    foreach {input source} $new_pins($inst) {
        if {$input ni $inputs($new_master($inst))} continue
        if {[fresh_net $source $cut]} { set result 1 }
    }
    set fresh($net) $result
}

# Database nets by word, for lookup of the new netlist's nets. The key is a short hash of the word.
proc eco::index_db {} {
    variable db_sig
    variable by_sig
    array unset by_sig
    foreach {net sig} [array get db_sig] {
        lappend by_sig([sig_key $sig]) $net
    }
}

proc eco::sig_key {sig} {
    format %llx [expr {$sig % 0xFFFFFFFFFFFFFFC5}]
}

# A database net with the same word and support, or "". A net that is constant over every pattern, or
# nearly so, is not matched by word, since too many different functions look alike there.
proc eco::db_equal {net} {
    variable fresh
    if {[info exists fresh($net)] && $fresh($net)} { return "" }
    variable new_sig
    variable new_support
    variable db_sig
    variable db_support
    variable by_sig
    variable mask
    variable words
    variable db_net
    set sig $new_sig($net)

    # A kept net that the database still has under its own name needs no spread of patterns. A port's
    # net is left to the word match, which prefers the port buffer's output.
    variable db_driver
    if {[info exists db_net($net)] && [info exists db_sig($net)] && $db_sig($net) == $sig
            && $db_support($net) == $new_support($net) && [lindex $db_driver($net) 0] ne "port"} {
        return $net
    }
    set ones [count_ones $sig]
    if {$ones < 8 || 64 * $words - $ones < 8} { return "" }
    set key [sig_key $sig]
    if {![info exists by_sig($key)]} { return "" }
    set found {}
    foreach candidate $by_sig($key) {
        if {$db_sig($candidate) == $sig && $db_support($candidate) == $new_support($net)} {
            lappend found $candidate
        }
    }
    return [prefer_root $found]
}

proc eco::db_complement {net} {
    variable new_sig
    variable mask
    variable fresh
    if {[info exists fresh($net)] && $fresh($net)} { return "" }
    set saved $new_sig($net)
    set new_sig($net) [expr {~$saved & $mask}]
    set found [db_equal $net]
    set new_sig($net) $saved
    return $found
}

# Among equal nets, the one nearest the logic: a net driven by a buffer or an inverter pair comes last.
proc eco::prefer_root {nets} {
    variable db_driver
    variable db_master
    set best ""
    set best_rank 99
    foreach net $nets {
        set rank 0
        lassign $db_driver($net) inst pin
        if {$inst eq "port"} {
            set rank 2
        } elseif {[string match BUF* $db_master($inst)] || [string match INV* $db_master($inst)]} {
            set rank 1
        }
        if {$rank < $best_rank || ($rank == $best_rank && $net < $best)} {
            set best $net
            set best_rank $rank
        }
    }
    return $best
}

proc eco::count_ones {value} {
    set count 0
    foreach digit [split [format %llx $value] ""] {
        incr count [lindex {0 1 1 2 1 2 2 3 1 2 2 3 2 3 3 4} [scan $digit %x]]
    }
    return $count
}

# DIFFERENCES

# Input pins of state cells (flops, clock gates, macros) and output ports whose word differs between the
# two sides, as {instance pin new_net} or {port name new_net}. Clock pins and the scan pins that only the
# database has are left out, and so are the listed inserted ports. With fresh set, an input that
# depends on a new register other than through the kept nets counts as changed whatever its word,
# because random patterns can miss a rare difference.
proc eco::differences {mode skipped_ports {fresh 0}} {
    variable fresh_cut
    variable new_master
    variable new_pins
    variable new_ports
    variable db_master
    variable db_pins
    variable db_port
    variable kind
    variable outputs
    variable missing
    set found {}
    set missing {}
    foreach inst [lsort [array names new_master]] {
        set master $new_master($inst)
        if {$kind($master) ne "state"} continue
        if {![info exists db_master($inst)]} { lappend missing $inst; continue }
        foreach {pin net} $new_pins($inst) {
            if {$pin in $outputs($master) || [is_clock_pin $master $pin]} continue
            if {![dict exists $db_pins($inst) $pin]} {
                lappend found [list $inst $pin $net]
                continue
            }
            set current [dict get $db_pins($inst) $pin]
            if {[net_sig db $current $mode] != [net_sig new $net $mode] || ($fresh && $fresh_cut($net))} {
                lappend found [list $inst $pin $net]
            }
        }
    }
    foreach port [lsort [array names new_ports]] {
        if {$new_ports($port) ne "output"} continue
        set skip 0
        foreach pattern $skipped_ports { if {[string match $pattern $port]} { set skip 1 } }
        if {$skip} continue
        if {[net_sig db $db_port($port) $mode] != [net_sig new $port $mode] || ($fresh && $fresh_cut($port))} {
            lappend found [list port $port $port]
        }
    }
    return $found
}

proc eco::is_clock_pin {master pin} {
    set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
    expr {$mterm ne "NULL" && [$mterm getSigType] eq "CLOCK"}
}

# KEPT NETS

# Named nets of the new netlist other than ports are the nets that synthesis was told to keep. Those
# that depend on what the database lacks are redriven: they are the cut points in cut mode.
proc eco::find_kept {} {
    variable new_driver
    variable new_ports
    variable fresh
    variable kept
    variable kept_db
    array unset kept
    array unset kept_db
    foreach net [array names new_driver] {
        if {[info exists new_ports($net)] || [regexp {^_\d+_$} $net]} continue
        if {[string match {*$*} $net] || !$fresh($net)} continue
        set kept($net) 1
    }
    lsort -dictionary [array names kept]
}

# Database pins that read the old function of a redriven kept net, so that they can be moved to the new
# nets. The old function is found by word: the new function differs from it only when the new terms
# act, which random patterns seldom reach. Loads through buffers and inverters are followed; scan pins
# are not loads here.
proc eco::redriven_loads {kept_nets} {
    variable db_sig
    variable db_net
    variable new_sig
    variable by_sig
    variable db_loads
    variable db_master
    variable mask
    set loads {}
    foreach net $kept_nets {
        foreach polarity {1 0} {
            set sig [expr {$polarity ? $new_sig($net) : (~$new_sig($net) & $mask)}]
            set key [sig_key $sig]
            if {![info exists by_sig($key)]} continue
            foreach candidate $by_sig($key) {
                if {$db_sig($candidate) != $sig || ![info exists db_loads($candidate)]} continue
                foreach load $db_loads($candidate) {
                    lassign $load inst pin
                    if {$inst eq "port" || $pin in {SI SE}} continue
                    if {[regexp {^(BUF|INV)} $db_master($inst)]} continue
                    dict set loads "$inst/$pin" [list $net $polarity]
                }
            }
        }
    }
    return $loads
}

# State cells and ports reached from database pins, through logic only, and the nets on the way.
proc eco::db_cone {pins} {
    variable db_pins
    variable db_master
    variable db_loads
    variable kind
    variable outputs
    set nets {}
    set ends {}
    set todo {}
    foreach pin $pins {
        set inst [file dirname $pin]
        foreach {name net} $db_pins($inst) {
            if {$name in $outputs($db_master($inst))} { lappend todo $net }
        }
    }
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[dict exists $nets $net]} continue
        dict set nets $net 1
        if {![info exists db_loads($net)]} continue
        foreach load $db_loads($net) {
            lassign $load inst pin
            if {$inst eq "port"} { dict set ends "port $pin" 1; continue }
            set master $db_master($inst)
            if {$kind($master) ne "logic"} { dict set ends "$inst $pin" 1; continue }
            foreach {name out} $db_pins($inst) {
                if {$name in $outputs($master)} { lappend todo $out }
            }
        }
    }
    list [dict keys $nets] [dict keys $ends]
}

# Each redriven load gets the kept net (and polarity) that makes the most state inputs downstream equal
# to the new netlist's in cut mode, where kept nets are free names. Loads are tried one at a time,
# repeatedly, until no change gains.
proc eco::assign_loads {loads kept_nets} {
    variable db_sig
    variable dbcut_sig
    variable dbcut_support
    variable db_support
    variable db_pins
    variable override
    variable mask
    array unset override
    lassign [db_cone [dict keys $loads]] cone_nets ends
    simulate db cut
    set choice {}
    dict for {pin found} $loads { dict set choice $pin keep }
    set best [cone_score $choice $cone_nets $ends]
    set rounds 0
    set improved 1
    while {$improved && $rounds < 6} {
        set improved 0
        incr rounds
        foreach pin [dict keys $loads] {
            set current [dict get $choice $pin]
            set polarity [lindex [dict get $loads $pin] 1]
            set options [concat keep [lmap net $kept_nets { list $net $polarity }]]
            foreach option $options {
                if {$option eq $current} continue
                dict set choice $pin $option
                set score [cone_score $choice $cone_nets $ends]
                if {$score > $best} {
                    set best $score
                    set current $option
                    set improved 1
                }
            }
            dict set choice $pin $current
        }
    }
    array unset override
    puts [format "eco: %d redriven loads, %d of %d state inputs downstream equal after %d rounds" \
        [dict size $loads] $best [llength $ends] $rounds]
    return $choice
}

proc eco::cone_score {choice cone_nets ends} {
    variable dbcut_sig
    variable override
    variable mask
    variable db_pins
    variable new_pins
    array unset override
    dict for {pin option} $choice {
        if {$option eq "keep"} continue
        lassign $option net polarity
        set word [expr {[pattern "cut $net"] & $mask}]
        set override($pin) [expr {$polarity ? $word : (~$word & $mask)}]
    }
    foreach net $cone_nets { unset -nocomplain dbcut_sig($net) }
    set score 0
    foreach end $ends {
        lassign $end inst pin
        if {$inst eq "port"} {
            set new_net $pin
            set db_net $::eco::db_port($pin)
        } else {
            if {![info exists new_pins($inst)] || ![dict exists $new_pins($inst) $pin]} continue
            set new_net [dict get $new_pins($inst) $pin]
            set db_net [dict get $db_pins($inst) $pin]
        }
        if {[net_sig db $db_net cut] == [net_sig new $new_net cut]} { incr score }
    }
    return $score
}

# EDITS

# Names in the database keep the escaped brackets that the netlist reader gives them.
proc eco::db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc eco::unique_inst_name {base} {
    set block [ord::get_db_block]
    set name $base
    for {set k 1} {[$block findInst [db_name $name]] ne "NULL"} {incr k} { set name ${base}_$k }
    return $name
}

proc eco::new_db_net {name} {
    variable db_net
    variable touched
    set block [ord::get_db_block]
    if {[regexp {^_\d+_$} $name] || [$block findNet [db_name $name]] ne "NULL"} {
        set base [expr {[regexp {^_\d+_$} $name] ? "eco_net[string trim $name _]" : "eco_$name"}]
        set name $base
        for {set k 1} {[$block findNet [db_name $name]] ne "NULL"} {incr k} { set name ${base}_$k }
    }
    set net [odb::dbNet_create $block [db_name $name]]
    $net setSigType SIGNAL
    set db_net($name) $net
    dict set touched $name 1
    return $name
}

proc eco::new_db_inst {name master} {
    variable added
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [db_name $name]]
    $inst setSourceType TIMING
    lappend added $inst
    return $inst
}

proc eco::connect {inst pin net} {
    variable db_net
    variable touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { dict set touched [net_name [$old getName]] 1 }
    $iterm connect $db_net($net)
    dict set touched $net 1
}

# The database net for a net of the new netlist: an equal net, the inverse of one through a new inverter,
# or a new copy of its driver with its inputs found in the same way.
proc eco::need_net {net} {
    variable mapped
    variable new_driver
    variable new_master
    variable new_pins
    variable inputs
    variable outputs
    variable new_loads
    if {[info exists mapped($net)]} { return $mapped($net) }
    set equal [db_equal $net]
    if {$equal ne ""} { return [set mapped($net) $equal] }

    set inverse [db_complement $net]
    lassign $new_driver($net) gate pin
    if {$inverse ne "" && $gate ne "port"} {
        set inst [new_db_inst [unique_inst_name eco_inv[string trim $gate _]] INVx1_ASAP7_75t_L]
        set mapped($net) [new_db_net $net]
        connect $inst A $inverse
        connect $inst Y $mapped($net)
        return $mapped($net)
    }
    if {$gate eq "port"} { error "eco: input port $pin is not in the database" }

    # Outputs are mapped before inputs are sought, so that a loop through a new flop ends.
    set master $new_master($gate)
    set inst [new_db_inst [unique_inst_name eco[string trim $gate _]] $master]
    foreach {name out} $new_pins($gate) {
        if {$name ni $outputs($master)} continue
        set mapped($out) [new_db_net $out]
        connect $inst $name $mapped($out)
    }
    foreach {name source} $new_pins($gate) {
        if {$name in $inputs($master)} { connect $inst $name [need_net $source] }
    }
    return $mapped($net)
}

# A flop of the new netlist that the database lacks, as the scan twin that the flow swaps in. Its clock
# and scan pins are joined once it has a place.
proc eco::add_register {name} {
    variable new_master
    variable new_pins
    variable mapped
    variable outputs
    set master $new_master($name)
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} { set master SDFHx${size}_ASAP7_75t_$flavour }
    set inst [new_db_inst $name $master]
    foreach {pin net} $new_pins($name) {
        if {$pin in $outputs($new_master($name))} {
            set mapped($net) [new_db_net $net]
            connect $inst $pin $mapped($net)
        }
    }
    return $inst
}

# A load pin moves to a new net. A pin behind a chain of buffers that serve it alone moves at the head
# of the chain, so that hold buffers stay in place.
proc eco::move_load {inst pin net} {
    variable db_net
    variable touched
    set block [ord::get_db_block]
    if {$inst eq "port"} {
        set bterm [$block findBTerm $pin]
        set iterm ""
    } else {
        set iterm [[$block findInst [db_name $inst]] findITerm $pin]
        while {1} {
            set current [$iterm getNet]
            if {$current eq "NULL" || [llength [$current getITerms]] != 2 || [llength [$current getBTerms]]} break
            set driver [$current getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set iterm [[$driver getInst] findITerm A]
        }
    }
    if {$iterm ne ""} {
        set old [$iterm getNet]
        $iterm connect $db_net($net)
    } else {
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $db_net($net)
    }
    if {$old ne "NULL"} { dict set touched [net_name [$old getName]] 1 }
    dict set touched $net 1
}

# Logic left without loads is removed, from the nets that lost a load back towards the registers.
proc eco::sweep {} {
    variable db_net
    variable touched
    variable kind
    variable added
    set block [ord::get_db_block]
    set removed 0
    set todo [dict keys $touched]
    while {[llength $todo]} {
        set todo [lassign $todo name]
        set net [$block findNet [db_name $name]]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads} continue
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            continue
        }
        set master [[$driver getMaster] getName]
        if {$kind($master) ne "logic"} continue
        set busy 0
        foreach iterm [$driver getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] { if {![$other isOutputSignal]} { set busy 1 } }
        }
        if {$busy} continue
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
            if {![$iterm isOutputSignal]} { lappend todo [net_name [$other getName]] }
        }
        set index [lsearch -exact $added $driver]
        if {$index >= 0} { set added [lreplace $added $index $index] } else { incr removed }
        odb::dbInst_destroy $driver
        lappend todo $name
    }
    return $removed
}

# PLACEMENT

# A place for each new cell: the mean of the cells it connects to, found again a few times so that new
# cells in a chain settle between their old neighbours. Wide nets (clock, scan enable) are left out.
proc eco::targets {insts} {
    set places {}
    foreach inst $insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach {x y} [neighbour_points $inst {}] {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} { dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
    for {set round 0} {$round < 20} {incr round} {
        foreach inst $insts {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach {x y} [neighbour_points $inst $places] {
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            if {$count} { dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
        }
    }
    return $places
}

proc eco::neighbour_points {inst places} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set terms [$net getITerms]
        if {[llength $terms] > 40} continue
        foreach other $terms {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            if {[dict exists $places $cell]} {
                lappend points {*}[dict get $places $cell]
            } elseif {[$cell isPlaced]} {
                lappend points {*}[$cell getLocation]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    return $points
}

# The placed flop on the same clock as a new flop in the new netlist that lies nearest to a point, and
# whose output shifts on into another flop's scan input.
proc eco::nearest_flop {name point} {
    variable new_pins
    variable new_master
    variable db_inst
    lassign $point x y
    set clock [dict get $new_pins($name) CLK]
    set best ""
    set best_distance Inf
    foreach other [array names new_pins] {
        if {$other eq $name || ![info exists db_inst($other)] || ![dict exists $new_pins($other) CLK]} continue
        if {[dict get $new_pins($other) CLK] ne $clock} continue
        set inst $db_inst($other)
        if {[$inst findITerm SI] eq "NULL" || [next_scan_input $inst] eq ""} continue
        lassign [$inst getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    return $best
}

proc eco::next_scan_input {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
    return ""
}

# The new flop takes the clock leaf and scan enable of its neighbour and follows it in its chain.
proc eco::join_chain {inst neighbour} {
    variable touched
    foreach pin {CLK SE} {
        set net [[$neighbour findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        dict set touched [net_name [$net getName]] 1
    }
    set next [next_scan_input $neighbour]
    set shifted [[$neighbour findITerm QN] getNet]
    [$inst findITerm SI] connect $shifted
    $next connect [[$inst findITerm QN] getNet]
    dict set touched [net_name [$shifted getName]] 1
    puts "eco: [$inst getName] clocked from [[[$inst findITerm CLK] getNet] getName], in the chain after [$neighbour getName]"
}

# Fillers around each new cell are removed, every other cell is locked, and only the new cells are
# legalized.
proc eco::legalize {places radius} {
    set block [ord::get_db_block]
    set reach [dbu $radius]
    set removed 0
    set fillers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} { lappend fillers $inst }
    }
    foreach inst $fillers {
        lassign [$inst getLocation] x y
        dict for {cell place} $places {
            lassign $place target_x target_y
            if {abs($x - $target_x) < $reach && abs($y - $target_y) < $reach} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $places $inst]} continue
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    dict for {inst place} $places {
        lassign $place x y
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    return $removed
}
