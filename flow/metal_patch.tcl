source flow/common.tcl
source flow/metal_settings.tcl
source flow/eco_match.tcl
interp recursionlimit {} 20000

set start $::env(METAL_START)
set inserted_ports {scan_out*}
set cone_depth 12

read_libraries
read_db $start.odb
set block [ord::get_db_block]

# The start's extracted wires time the nets that the patch may load.
set ::clock_tree_built 1
read_constraints
read_spef $start.spef

# PATTERNS

# The register file decodes eight held address bits, so uniform words would address one register in 256
# patterns. The address register's upper bits are drawn mostly as 0000 01, so that most patterns reach the
# error counters, and the lower two are uniform. Error events are drawn rarely, since with uniform words one
# of the tag errors is nearly always set and holds the counters' clock gate open. The flops give QN, the
# inverse of the bit. Each register gets the same word on both sides.
set mostly_low {u_ring_node.ring_addr?[3-7]?* u_retire_port.error_count* u_halt_unit.walk_error*}
set mostly_high {u_ring_node.ring_addr?2?*}
set events {u_retire_port.error_count* u_halt_unit.walk_error*}

# A counter of the register file stands at 16'hFFFE or 16'hFFFF in some patterns, since uniform words would
# reach its saturation once in 65,536: bits 15 to 1 take one shared word of the counter. The patterns come
# in two halves. In the first, error events are rare and a counter is near full in one pattern of eight, for
# the clock gate's enable; in the second, events come in half the patterns and a counter is near full in
# half, so that a clear, an event and saturation meet often enough to be seen.
set near_full {u_reg_file.err_tag_q u_reg_file.err_walk_q u_reg_file.err_stream_q u_reg_file.err_cmd_q}
set eco::words 64
set eco::mask [expr {(1 << (64 * $eco::words)) - 1}]
set second_half [expr {$eco::mask ^ ((1 << (32 * $eco::words)) - 1)}]
rename eco::pattern eco::uniform_pattern

proc eco::pattern {name} {
    variable mask
    set word [uniform_pattern "$::pattern_seed $name"]
    if {![string match */QN $name]} { return $word }
    set rare [expr {$word & [uniform_pattern "$::pattern_seed $name/1"] & [uniform_pattern "$::pattern_seed $name/2"]}]
    set plain [string map {\\ ""} $name]
    set event 0
    foreach pattern $::events { if {[string match $pattern $plain]} { set event 1 } }
    foreach pattern $::mostly_low {
        if {![string match $pattern $plain]} continue
        set low [expr {~$rare & $mask}]
        return [expr {$event ? ($low & ~$::second_half) | ($word & $::second_half) : $low}]
    }
    foreach pattern $::mostly_high { if {[string match $pattern $plain]} { return $rare } }

    # In the second half a finished restore in RESTORE (state 5) comes in one pattern of four, so that a bad
    # restore stream, the stream counter's event, meets a clear.
    set restore [uniform_pattern "$::pattern_seed restore"]
    if {[regexp {^u_preempt_ctrl\.state_q\[(\d)\]} $plain -> bit]} {
        set forced [expr {$bit == 1 ? $restore & $::second_half : 0}]
        set cleared [expr {$bit == 1 ? 0 : $restore & $::second_half}]
        return [expr {($word | $forced) & ~$cleared & $mask}]
    }
    if {[string match u_save_restore.restore_done* $plain]} {
        return [expr {$word & ~([uniform_pattern "$::pattern_seed restore/done"] & $::second_half) & $mask}]
    }
    foreach counter $::near_full {
        if {![regexp "^[string map {. \\.} $counter]\\\[(\\d+)\\\]" $plain -> bit] || $bit == 0} continue
        set half [uniform_pattern "$::pattern_seed $counter"]
        set eighth [expr {$half & [uniform_pattern "$::pattern_seed $counter/1"] & [uniform_pattern "$::pattern_seed $counter/2"]}]
        set full [expr {($eighth & ~$::second_half) | ($half & $::second_half)}]
        return [expr {$word & ~$full & $mask}]
    }
    return $word
}
set pattern_seed 1

proc simulate_db {} {
    eco::read_block
    eco::simulate db
    eco::index_db
}

# A trial (METAL_TRIAL set) records the pins that no spare fixes and goes on without them.
set trial [info exists ::env(METAL_TRIAL)]
set unfixed {}

proc differing_pins {} {
    lmap item [eco::differences "" $::inserted_ports 1] {
        expr {[dict exists $::unfixed [join [lrange $item 0 1] /]] ? [continue] : $item}
    }
}

eco::load_cells
eco::read_netlist $netlist
eco::read_block
eco::mark_new_sources
eco::mark_new_sources _cut
eco::simulate new
eco::simulate db
set differences [eco::differences "" $inserted_ports 1]


puts "metal: state inputs that differ at the start: [llength $differences]"

# EDITS

# The spares, the revision cells and their nets are kept from repair, which the database refuses to rewire
# too. They are freed for the patch and kept again before the database is saved.
set kept_insts {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept_insts $inst
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend kept_nets $net
    }
}

# Every edit is logged, so that a change that makes other state inputs differ can be taken back.
set edits {}
set changed_nets {}
set used_spares {}

proc net_of {name} {
    set net [$::block findNet [eco::db_name $name]]
    if {$net eq "NULL"} { error "metal: no net $name" }
    return $net
}

proc move_pin {inst pin target} {
    set iterm [[$::block findInst [eco::db_name $inst]] findITerm $pin]
    set old [$iterm getNet]
    $iterm connect [net_of $target]
    lappend ::edits [list move $iterm $old]
    dict set ::changed_nets [eco::net_name [$old getName]] 1
    dict set ::changed_nets $target 1
}

proc undo_to {mark} {
    while {[llength $::edits] > $mark} {
        set edit [lindex $::edits end]
        set ::edits [lrange $::edits 0 end-1]
        switch [lindex $edit 0] {
            move {
                lassign $edit kind iterm old
                $iterm connect $old
            }
            spare {
                lassign $edit kind inst pins output
                foreach {iterm net} $pins { $iterm connect $net }
                [$inst findITerm [lindex $output 0]] disconnect
                odb::dbNet_destroy [lindex $output 1]
                dict unset ::used_spares [$inst getName]
            }
        }
    }
}

# SPARES

# Spare gates by function, found by name, with their input pins. A patch gate takes the unused spare of its
# function nearest the cells that it connects.
set spare_pins {
    and2 {A B} or2 {A B} nand2 {A B} nor2 {A B} xor2 {A B} inv1 {A} ao21 {A1 A2 B} aoi21 {A1 A2 B} oai21 {A1 A2 B}
    buf4 {A} buf2 {A}
}

proc nearest_spare {label point} {
    lassign $point x y
    set best ""
    set best_distance ""
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match "${::spare_prefix}g*_$label" $name] || [dict exists $::used_spares $name]} continue
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "metal: no unused spare $label is left" }
    return $best
}

# The nets that a list of gate inputs reads, through the gates among them.
proc leaf_nets {inputs} {
    set nets {}
    foreach input $inputs {
        if {[llength $input] > 1} {
            set nets [concat $nets [leaf_nets [lindex $input 2]]]
        } else {
            lappend nets $input
        }
    }
    return $nets
}

# The centre of the cells on the given nets.
proc centre_of {nets} {
    set nets [leaf_nets $nets]
    set x 0
    set y 0
    set count 0
    foreach name $nets {
        foreach iterm [[net_of $name] getITerms] {
            lassign [[$iterm getInst] getLocation] ix iy
            incr x $ix
            incr y $iy
            incr count
        }
    }
    if {!$count} { error "metal: no cell on nets $nets" }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# A spare of the function takes the given input nets and drives a new net, whose name it returns.
proc use_spare {label inputs point {inst ""}} {
    if {$inst eq ""} { set inst [nearest_spare $label $point] }
    set pins {}
    foreach pin [dict get $::spare_pins $label] source $inputs {
        set iterm [$inst findITerm $pin]
        lappend pins $iterm [$iterm getNet]
        $iterm connect [net_of $source]
        dict set ::changed_nets $source 1
        dict set ::changed_nets [eco::net_name [[lindex $pins end] getName]] 1
    }
    set name [string map {spare_ metal_} [$inst getName]]
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    $output connect $net
    lappend ::edits [list spare $inst $pins [list [[$output getMTerm] getName] $net]]
    dict set ::used_spares [$inst getName] $label
    dict set ::changed_nets $name 1
    return $name
}


# The tie net of the spare group nearest a point gives a constant 0.
proc nearest_low {point} {
    set tie [nearest_spare tie $point]
    eco::net_name [[[$tie findITerm L] getNet] getName]
}

# CONES

# Database nets in the fan-in cone of some nets through logic, with their depth.
proc cone_nets {nets depth} {
    set seen {}
    set frontier [lmap net $nets { list $net 0 }]
    while {[llength $frontier]} {
        set frontier [lassign $frontier item]
        lassign $item net level
        if {[dict exists $seen $net] || $level > $depth} continue
        dict set seen $net $level
        if {![info exists eco::db_driver($net)]} continue
        lassign $eco::db_driver($net) inst pin
        if {$inst eq "port" || $eco::kind($eco::db_master($inst)) ne "logic"} continue
        foreach {input source} $eco::db_pins($inst) {
            if {$input in $eco::inputs($eco::db_master($inst))} { lappend frontier [list $source [expr {$level + 1}]] }
        }
    }
    return $seen
}

# The word of a database net with one net forced to a word.
proc forced_sig {net} {
    global forced_net forced_word forced_memo
    if {$net eq $forced_net} { return $forced_word }
    if {[info exists forced_memo($net)]} { return $forced_memo($net) }
    if {![info exists eco::db_driver($net)]} { return [set forced_memo($net) $eco::db_sig($net)] }
    lassign $eco::db_driver($net) inst pin
    if {$inst eq "port" || $eco::kind($eco::db_master($inst)) ne "logic"} {
        return [set forced_memo($net) $eco::db_sig($net)]
    }
    set master $eco::db_master($inst)
    set values {}
    foreach input $eco::inputs($master) {
        lappend values [expr {[dict exists $eco::db_pins($inst) $input] ? [forced_sig [dict get $eco::db_pins($inst) $input]] : 0}]
    }
    set forced_memo($net) [expr {[::eco::f::$master/$pin {*}$values] & $eco::mask}]
}

proc sig_with {net forced word} {
    global forced_net forced_word forced_memo
    array unset forced_memo
    set forced_net $forced
    set forced_word $word
    forced_sig $net
}

# GATES FROM THE POOL

proc gate_word {label words} {
    set mask $eco::mask
    lassign $words a b c
    switch $label {
        and2 { expr {$a & $b} }
        or2 { expr {$a | $b} }
        nand2 { expr {~($a & $b) & $mask} }
        nor2 { expr {~($a | $b) & $mask} }
        xor2 { expr {$a ^ $b} }
        inv1 { expr {~$a & $mask} }
        ao21 { expr {($a & $b) | $c} }
        aoi21 { expr {~(($a & $b) | $c) & $mask} }
        oai21 { expr {~(($a | $b) & $c) & $mask} }
    }
}

# The cheapest way, or none, to give the required word on the care patterns from nets of the pool, as
# {cost label inputs}. Cost counts spares: a pool net or a constant 0 (a spare group's tie) costs none.
proc find_gate {required care pool {factor 1}} {
    set mask $eco::mask
    if {($required & $care) == 0} { return {0 zero {}} }
    foreach net $pool {
        if {(($::pool_sig($net) ^ $required) & $care) == 0} { return [list 0 net [list $net]] }
    }
    foreach net $pool {
        if {((~$::pool_sig($net) ^ $required) & $care & $mask) == 0} { return [list 1 inv1 [list $net]] }
    }
    foreach label {and2 or2 nand2 nor2 xor2} {
        foreach a $pool {
            foreach b $pool {
                if {[string compare $b $a] <= 0} continue
                set word [gate_word $label [list $::pool_sig($a) $::pool_sig($b)]]
                if {(($word ^ $required) & $care) == 0} { return [list 1 $label [list $a $b]] }
            }
        }
    }

    # One input through a spare inverter.
    foreach label {and2 or2 nand2 nor2} {
        foreach a $pool {
            foreach b $pool {
                if {$a eq $b} continue
                set word [gate_word $label [list $::pool_sig($a) [expr {~$::pool_sig($b) & $mask}]]]
                if {(($word ^ $required) & $care) == 0} { return [list 2 $label [list $a [list 1 inv1 [list $b]]]] }
            }
        }
    }
    if {!$factor} { return {} }

    # A register's output, or its inverse, as one factor of an AND or an OR, and the rest from the pool.
    foreach net $pool {
        if {![info exists eco::db_driver($net)]} continue
        set inst [lindex $eco::db_driver($net) 0]
        if {$inst eq "port" || $eco::kind($eco::db_master($inst)) eq "logic"} continue
        foreach inverted {0 1} {
            set word [expr {$inverted ? ~$::pool_sig($net) & $mask : $::pool_sig($net)}]
            set factor_gate [expr {$inverted ? [list 1 inv1 [list $net]] : $net}]
            if {($required & ~$word & $care & $mask) == 0} {
                set rest [find_gate $required [expr {$care & $word}] $pool 0]
                if {$rest ne ""} { return [list [expr {[lindex $rest 0] + 1 + $inverted}] and2 [list $factor_gate $rest]] }
            }
            if {(~$required & $word & $care & $mask) == 0} {
                set rest [find_gate $required [expr {$care & ~$word & $mask}] $pool 0]
                if {$rest ne ""} { return [list [expr {[lindex $rest 0] + 1 + $inverted}] or2 [list $factor_gate $rest]] }
            }
        }
    }
    return {}
}

# A fix at a pin itself: one spare that takes the pin's present net and one or two nets of the pool.
proc find_residual {required care current pool} {
    set present $::pool_sig($current)
    foreach label {and2 or2 nand2 nor2 xor2} {
        foreach b $pool {
            set word [gate_word $label [list $present $::pool_sig($b)]]
            if {(($word ^ $required) & $care) == 0} { return [list 1 $label [list $current $b]] }
        }
    }
    foreach label {ao21 aoi21 oai21} {
        foreach a $pool {
            foreach b $pool {
                if {[string compare $b $a] < 0} continue
                set word [gate_word $label [list $::pool_sig($a) $::pool_sig($b) $present]]
                if {(($word ^ $required) & $care) == 0} { return [list 1 $label [list $a $b $current]] }
            }
        }
    }
    return {}
}

# Two spares: a two-input gate on the present net and a second net, which one more gate of the pool gives.
# Returned as {cost outer inner}, each a gate as find_gate gives it.
proc find_residual_pair {required current pool} {
    set mask $eco::mask
    set present $::pool_sig($current)
    foreach label {or2 and2 xor2 nand2 nor2} {
        switch $label {
            or2 { set need $required; set care [expr {~$present & $mask}]; set must [expr {$present & ~$required & $mask}] }
            and2 { set need $required; set care $present; set must [expr {~$present & $required & $mask}] }
            nor2 { set need [expr {~$required & $mask}]; set care [expr {~$present & $mask}]; set must [expr {$present & $required}] }
            nand2 { set need [expr {~$required & $mask}]; set care $present; set must [expr {~$present & ~$required & $mask}] }
            xor2 { set need [expr {$required ^ $present}]; set care $mask; set must 0 }
        }
        if {$must != 0} continue
        set inner [find_gate $need $care $pool]
        if {$inner eq "" || [lindex $inner 0] == 0} continue
        return [list [expr {1 + [lindex $inner 0]}] [list 1 $label [list $current INNER]] $inner]
    }
    return {}
}

# Among the database nets with a given word and support (a net and its buffered copies), the one whose driver
# lies nearest a point, so that a patch gate loads a nearby branch and not the root of a tree.
proc nearest_copy {word support point} {
    set key [eco::sig_key $word]
    if {![info exists eco::by_sig($key)]} { return "" }
    lassign $point x y
    set best ""
    set best_distance ""
    foreach net $eco::by_sig($key) {
        if {$eco::db_sig($net) != $word || $eco::db_support($net) != $support} continue
        lassign $eco::db_driver($net) inst pin
        if {$inst eq "port"} continue
        lassign [[$::block findInst [eco::db_name $inst]] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# The highest routing layer of a net's wiring, by its number (0 for an unrouted net). A net that the patch
# changes is routed again on the metal layers alone, so a net whose wiring reaches above them is never changed.
proc net_top {net} {
    if {[info exists ::top_of($net)]} { return $::top_of($net) }
    set top 0
    set db_net [$::block findNet [eco::db_name $net]]
    set wire [expr {$db_net eq "NULL" ? "NULL" : [$db_net getWire]}]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
            if {[regexp {^M(\d+)$} [$layer getName] -> number]} { set top [expr {max($top, $number)}] }
        }
    }
    set ::top_of($net) $top
}

proc touchable {net} {
    expr {[net_top $net] <= [string range [lindex [split $::metal_layers -] 1] 1 end]}
}

# The setup slack at SS at a net's driver, before the patch.
proc driver_slack {net} {
    lassign $eco::db_driver($net) inst pin
    if {$inst eq "port"} { return 0.0 }
    set pins [get_pins -quiet "[eco::db_name $inst]/$pin"]
    if {![llength $pins]} { return 0.0 }
    set slack [get_property [lindex $pins 0] slack_max]
    expr {$slack eq "" || $slack eq "INF" ? 1e6 : $slack}
}

# A patch gate reads a net from the nearest of its copies whose driver keeps the slack floor, else from the
# copy with the most slack. Copies behind hold cells and cells of less than unit drive are never taken, since
# they drive a long wire weakly, and a pin's present net is kept, so that its hold cells stay in its path.
proc near_net {net point} {
    if {![info exists eco::db_sig($net)] || [dict exists $::keep_nets $net]} { return $net }
    set key [eco::sig_key $eco::db_sig($net)]
    lassign $point x y
    set best ""
    set best_score ""
    foreach copy [lsort -unique [concat [list $net] [expr {[info exists eco::by_sig($key)] ? $eco::by_sig($key) : {}}]]] {
        if {$eco::db_sig($copy) != $eco::db_sig($net) || $eco::db_support($copy) != $eco::db_support($net)} continue
        lassign $eco::db_driver($copy) inst pin
        if {$inst eq "port" || ($copy ne $net && [regexp {^HB|xp\d} $eco::db_master($inst)]) || ![touchable $copy]} continue
        lassign [[$::block findInst [eco::db_name $inst]] getLocation] dx dy
        set slack [driver_slack $copy]
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        set score [expr {$slack >= $::metal_slack_floor ? -$distance : -1e9 + $slack}]
        if {$best eq "" || $score > $best_score} {
            set best $copy
            set best_score $score
        }
    }
    if {$best eq ""} { error "metal: no copy of $net may be changed on the metal layers" }
    return $best
}
set keep_nets {}

# A net whose driver is weak, a flop or short of slack is read through a spare buffer beside that driver, so
# that the patch's wire loads the buffer and not the net. That holds for a data input's present net too: on
# the 900 MHz base a weak gate and an error-count flop each drove a long wire to a far spare and missed setup
# by 61 ps (run 049). The nearest BUFx4 or BUFx2 serves, or where those near the register file are used up, an
# AO21 or AND2 with its inputs joined. A tap farther from the driver than half the wire only lengthens it, so
# the net is then read as it stands (on the 1 GHz ECO layout such a tap missed setup by 24 ps, run 050).
proc tap_net {net point} {
    if {![info exists eco::db_driver($net)]} { return $net }
    lassign $eco::db_driver($net) inst pin
    if {$inst eq "port"} { return $net }
    set driver [$::block findInst [eco::db_name $inst]]
    lassign [$driver getLocation] dx dy
    lassign $point x y
    set span [expr {abs($dx - $x) + abs($dy - $y)}]
    set far [expr {$span > [dbu $::metal_tap_distance]}]
    set weak [expr {[regexp {^HB|xp\d|^SDF|^DFF} $eco::db_master($inst)] || [driver_slack $net] < $::metal_slack_floor}]
    if {!$far || !$weak} { return $net }
    if {[dict exists $::tapped $net] && [$::block findNet [eco::db_name [dict get $::tapped $net]]] ne "NULL"} {
        return [dict get $::tapped $net]
    }
    set best ""
    foreach {label inputs} [list buf4 [list $net] buf2 [list $net] ao21 [list $net $net $net] and2 [list $net $net]] {
        if {[catch {nearest_spare $label [list $dx $dy]} spare]} continue
        lassign [$spare getLocation] sx sy
        set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
        set score [expr {[string match buf* $label] ? $distance : $distance + [dbu $::metal_tap_distance]}]
        if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $distance $spare $label $inputs] }
    }
    if {$best eq ""} { return $net }
    lassign $best score distance spare label inputs
    set microns [format %.1f [expr {$distance / double([dbu 1])}]]
    if {2 * $distance > $span} {
        puts "metal: $net is read as it stands, the nearest spare buffer lies $microns um from its driver"
        return $net
    }
    set buffered [use_spare $label $inputs [list $dx $dy] $spare]
    puts "metal: $net is tapped by [$spare getName] ($label), $microns um from its driver"
    dict set ::tapped $net $buffered
    return $buffered
}
set tapped {}

# A gate that the patch has built already is used again. Inputs come from the copy of their net nearest the
# spare that the gate will take, and are tapped against that spare's place, not the point asked for: on the
# 1 GHz base a weak gate beside the register file drove an OR2 26 um away untapped and broke the slew limit
# (run 050). An inverter is left out where a copy of the inverse exists.
proc make_gate {gate point} {
    lassign $gate cost label inputs
    switch $label {
        zero { return [nearest_low $point] }
        net { return [tap_net [near_net [lindex $inputs 0] $point] $point] }
    }
    set site $point
    if {![catch {nearest_spare $label $point} spare]} { set site [$spare getLocation] }
    set inputs [lmap input $inputs {
        expr {[llength $input] > 1 ? [make_gate $input $site] : [tap_net [near_net $input $site] $site]}
    }]
    if {$label eq "inv1" && [info exists eco::db_sig([lindex $inputs 0])]} {
        set net [lindex $inputs 0]
        set inverse [nearest_copy [expr {~$eco::db_sig($net) & $eco::mask}] $eco::db_support($net) $point]
        if {$inverse ne "" && ![catch {near_net $inverse $point} inverse]} {
            lassign $eco::db_driver($inverse) driver
            if {![regexp {^HB|xp\d} $eco::db_master($driver)] && [driver_slack $inverse] >= $::metal_slack_floor} {
                return $inverse
            }
        }
    }
    set key [list $label $inputs]
    if {[dict exists $::built $key] && [dict exists $::changed_nets [dict get $::built $key]]} {
        set net [$::block findNet [eco::db_name [dict get $::built $key]]]
        if {$net ne "NULL"} { return [dict get $::built $key] }
    }
    set output [use_spare $label $inputs $point]
    dict set ::built $key $output
    return $output
}
set built {}

# Pool nets are those that the patch may load: nets on the metal layers, or with a copy there that near_net
# would take.
proc usable {net} {
    if {[touchable $net]} { return 1 }
    set key [eco::sig_key $eco::db_sig($net)]
    if {![info exists eco::by_sig($key)]} { return 0 }
    foreach copy $eco::by_sig($key) {
        if {$eco::db_sig($copy) != $eco::db_sig($net) || $eco::db_support($copy) != $eco::db_support($net)} continue
        lassign $eco::db_driver($copy) inst
        if {$inst eq "port" || [regexp {^HB|xp\d} $eco::db_master($inst)]} continue
        if {[touchable $copy]} { return 1 }
    }
    return 0
}

proc fill_pool {nets} {
    array unset ::pool_sig
    foreach net $nets {
        if {![info exists eco::db_sig($net)] || ![usable $net]} continue
        set ::pool_sig($net) $eco::db_sig($net)
    }
    lsort [array names ::pool_sig]
}

# Nets of a cone that read a net, through logic.
proc downstream {net cone} {
    set found [dict create $net 1]
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        if {![info exists eco::db_loads($current)]} continue
        foreach load $eco::db_loads($current) {
            lassign $load inst pin
            if {$inst eq "port" || $eco::kind($eco::db_master($inst)) ne "logic"} continue
            foreach {output out_net} $eco::db_pins($inst) {
                if {$output ni $eco::outputs($eco::db_master($inst))} continue
                if {[dict exists $cone $out_net] && ![dict exists $found $out_net]} {
                    dict set found $out_net 1
                    lappend todo $out_net
                }
            }
        }
    }
    return $found
}

# NEW REGISTERS

# A register that the layout lacks takes the spare flop nearest the cells of its unit, under the register's
# name, so that both netlists give it the same patterns. Its data input then differs like any other.
foreach name $eco::missing {
    set unit [lindex [split $name .] 0]
    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $unit.* [$inst getName]]} continue
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
        incr count
    }
    if {!$count} { error "metal: no placed cell of $unit for the new register $name" }
    set flop [nearest_spare flop [list [expr {$x / $count}] [expr {$y / $count}]]]
    puts "metal: new register $name takes [$flop getName]"
    dict set used_spares [$flop getName] flop
    $flop rename [eco::db_name $name]
}
if {[llength $eco::missing]} {
    simulate_db
    set differences [eco::differences "" $inserted_ports 1]
}

# REVISION FIELD

# Each bit of the revision field takes the tie cell that drives it in the new netlist.
foreach bit {0 1 2 3} {
    set net "u_reg_file.metal_revision_bits\[$bit\]"
    lassign $eco::new_driver($net) new_inst new_pin
    lassign $eco::db_driver($net) db_inst db_pin
    if {$new_inst eq $db_inst} continue
    set old [[$block findInst [eco::db_name $db_inst]] findITerm $db_pin]
    $old disconnect
    set new [[$block findInst [eco::db_name $new_inst]] findITerm $new_pin]
    set unread [$new getNet]
    $new connect [net_of $net]
    if {$unread ne "NULL" && ![llength [$unread getITerms]] && ![llength [$unread getBTerms]]} { odb::dbNet_destroy $unread }
    dict set changed_nets $net 1
    puts "metal: revision bit $bit moves from $db_inst to $new_inst"
}

# RECTIFICATION

# Differing pins are taken by register, largest group first. For each, the net in their fan-in cone is sought
# whose loads inside the cone, given one new word, make the most of the group's pins equal to the new
# netlist's, and whose new word the fewest spares give. A change that makes another state input differ is
# taken back. Pins that no such net fixes get a spare of their own in front of them.
proc register_group {inst} { regsub {\[\d+\]$} [regsub {\$.*$} $inst ""] "" }

proc rectify {group} {
    set pins {}
    set nets {}
    set words {}
    foreach item $group {
        lassign $item inst pin new_net
        lappend pins [list $inst $pin]
        lappend nets [dict get $eco::db_pins($inst) $pin]
        lappend words $eco::new_sig($new_net)
    }
    set cone [cone_nets $nets $::cone_depth]
    set options {}
    foreach n [dict keys $cone] {
        if {![touchable $n]} continue
        set fixed 0
        set ones 0
        set zeros 0
        global forced_net forced_word forced_memo
        set forced_net $n
        set low {}
        set forced_word 0
        array unset forced_memo
        foreach net $nets { lappend low [forced_sig $net] }
        set high {}
        set forced_word $eco::mask
        array unset forced_memo
        foreach net $nets { lappend high [forced_sig $net] }
        foreach word $words f0 $low f1 $high {
            if {(($word ^ $f0) & ($word ^ $f1)) != 0} continue
            incr fixed
            set ones [expr {$ones | (($word ^ $f0) & ~($word ^ $f1) & $eco::mask)}]
            set zeros [expr {$zeros | (($word ^ $f1) & ~($word ^ $f0) & $eco::mask)}]
        }
        if {!$fixed || ($ones & $zeros)} continue

        # A new word that few patterns constrain matches many nets by chance (run 049), so such an
        # option is not taken.
        if {[eco::count_ones [expr {$ones | $zeros}]] < $::metal_least_care} continue
        set below [downstream $n $cone]
        set pool [fill_pool [lmap net [dict keys $cone] { expr {[dict exists $below $net] ? [continue] : $net} }]]
        set gate [find_gate $ones [expr {$ones | $zeros}] $pool]
        if {$gate eq ""} continue
        lappend options [list $fixed [lindex $gate 0] [dict get $cone $n] $n $gate [eco::count_ones [expr {$ones | $zeros}]]]
    }
    set options [lsort -integer -index 2 $options]
    set options [lsort -integer -index 1 $options]
    set options [lsort -integer -decreasing -index 0 $options]
    return [list $cone $options]
}

proc apply_option {option cone group} {
    lassign $option fixed cost depth n gate care
    set loads {}
    foreach load $eco::db_loads($n) {
        lassign $load inst pin
        if {$inst eq "port"} continue
        set inside [expr {[list $inst $pin] in [lmap item $group { lrange $item 0 1 }]}]
        foreach {output out_net} $eco::db_pins($inst) {
            if {$output in $eco::outputs($eco::db_master($inst)) && [dict exists $cone $out_net]} { set inside 1 }
        }
        if {$inside} { lappend loads $load }
    }
    set point [centre_of [concat [list $n] [lindex $gate 2]]]
    set target [make_gate $gate $point]
    foreach load $loads { move_pin {*}$load $target }
    return [list $target [llength $loads]]
}

# Each set of patterns is worked through until no state input differs, and the next set then checks the
# patch: a difference that one set missed, where a clear, an event and a full counter meet, shows in another
# and is fixed there. The last set must find none.
set start_count 0
set rounds 0
foreach pattern_seed {1 2 3 4} {
    eco::simulate new
    simulate_db
    set left [differing_pins]
    if {$pattern_seed == 1} { set start_count [llength $left] }
    puts "metal: patterns $pattern_seed, state inputs that differ: [llength $left]"
    if {$pattern_seed == 4} break
    while {[llength $left] && $rounds < 40} {
        incr rounds
        set groups {}
        foreach item $left { dict lappend groups [register_group [lindex $item 0]] $item }
        set largest ""
        dict for {name items} $groups { if {$largest eq "" || [llength $items] > [llength [dict get $groups $largest]]} { set largest $name } }
        set group [dict get $groups $largest]
        lassign [rectify $group] cone options
        set done 0
        foreach option $options {
            set mark [llength $edits]
            if {[catch {apply_option $option $cone $group} result]} {
                puts "metal: option [lindex $option 3] not taken: $result"
                undo_to $mark
                simulate_db
                continue
            }
            lassign $result target moved
            simulate_db
            set now [differing_pins]
            set before [lmap item $left { lrange $item 0 1 }]
            set worse [lmap item $now { expr {[lrange $item 0 1] in $before ? [continue] : $item} }]
            if {[llength $worse] || [llength $now] >= [llength $left]} {
                undo_to $mark
                simulate_db
                continue
            }
            lassign $option fixed cost depth n gate care
            puts [format "metal: %s: net %s (depth %d) -> %s by %s, %d loads moved, %d of %d pins fixed, %d care patterns" \
                $largest $n $depth $target [lrange $gate 1 end] $moved $fixed [llength $group] $care]
            set left $now
            set done 1
            break
        }
        if {$done} continue

        # A pin of its own: the new word from the pin's present net and the group's cone.
        lassign [lindex $group 0] inst pin new_net
        set current [dict get $eco::db_pins($inst) $pin]
        if {![touchable $current]} { error "metal: the net at $inst/$pin runs above the metal layers" }
        dict set keep_nets $current 1
        set support $eco::new_support($new_net)
        set pool [fill_pool [lmap net [concat [dict keys $cone] [dict values $built]] {
            expr {[info exists eco::db_support($net)] && ($eco::db_support($net) & ~$support) == 0 ? $net : [continue]}
        }]]
        if {![info exists ::pool_sig($current)]} { set ::pool_sig($current) $eco::db_sig($current) }
        puts "metal: $inst/$pin, a pool of [llength $pool] nets"
        set gate [find_residual $eco::new_sig($new_net) $eco::mask $current $pool]
        if {$gate ne ""} {
            set target [make_gate $gate [centre_of [lindex $gate 2]]]
            puts "metal: $inst/$pin -> $target by [lrange $gate 1 end]"
        } else {
            set pair [find_residual_pair $eco::new_sig($new_net) $current $pool]
            if {$pair eq "" && $trial} {
                puts "metal: no one or two spares give $inst/$pin from its cone; left as it is in the trial"
                dict set unfixed $inst/$pin 1
                set left [differing_pins]
                continue
            }
            if {$pair eq ""} { error "metal: no one or two spares give $inst/$pin from its cone" }
            lassign $pair cost outer inner
            set middle [make_gate $inner [centre_of [lindex $inner 2]]]
            set outer [lreplace $outer 2 2 [list $current $middle]]
            set target [make_gate $outer [centre_of [list $current $middle]]]
            puts "metal: $inst/$pin -> $target by [lrange $outer 1 end], $middle by [lrange $inner 1 end]"
        }
        move_pin $inst $pin $target
        simulate_db
        set left [differing_pins]
    }
    if {[llength $left]} { error "metal: [llength $left] state inputs still differ after $rounds rounds" }
}
if {[llength $left]} { error "metal: [llength $left] state inputs differ on the last patterns: [lrange $left 0 4]" }
if {[dict size $unfixed]} { puts "metal: trial: [dict size $unfixed] state inputs left as they were: [dict keys $unfixed]" }

# REPORT

set counts {}
dict for {name label} $used_spares { dict incr counts $label }
puts "metal: $start_count state inputs changed, spares used: $counts"
puts "metal: nets changed: [dict size $changed_nets]"
# Nets of changes taken back are gone or as they were; only nets that stand are listed.
set changed_nets [dict filter $changed_nets script {name value} { expr {[$block findNet [eco::db_name $name]] ne "NULL"} }]
set channel [open $flow_dir/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed_nets]] \n]
close $channel
foreach inst $kept_insts { $inst setDoNotTouch 1 }
foreach net $kept_nets { $net setDoNotTouch 1 }
save_stage patched
