source flow/common.tcl
source flow/scan.tcl

set stage final
if {[info exists ::env(HOLD_STAGE)]} { set stage $::env(HOLD_STAGE) }
read_libraries
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]

# Hold repair names its buffers hold<N>. Each is counted once, by the pins that it drives through other
# buffers: an SRAM input, a scan input, a register of the ring domain or a synchronizer, a scan enable, or
# else by what drives it: an input port, whose minimum delay of 0 counts from the mean clock arrival, or
# logic.
proc buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

proc endpoints {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[buffer $inst]} {
            set found [concat $found [endpoints [[$inst findITerm Y] getNet]]]
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] { lappend found $bterm }
    return $found
}

proc from_input {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return 1 } }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![buffer [$driver getInst]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc endpoint_class {term} {
    if {[string match *dbBTerm* $term]} { return port }
    set inst [$term getInst]
    set master [$inst getMaster]
    set pin [[$term getMTerm] getName]
    if {[$master isBlock]} { return sram }
    if {![regexp {^(DFF|SDF)} [$master getName]]} { return other }
    if {$pin eq "SI"} { return scan }
    foreach pattern $::chain_excluded { if {[string match $pattern [$inst getName]]} { return ring } }
    if {[clock_root [$inst findITerm CLK]] eq "ring_clk"} { return ring }
    if {$pin eq "SE"} { return enable }
    return other
}

set classes {sram scan ring enable port input other}
set counts [dict create {*}[concat {*}[lmap class $classes { list $class 0 }]]]
set pins {}
set total 0
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    set found {}
    foreach term [endpoints [[$inst findITerm Y] getNet]] { lappend found [endpoint_class $term] }
    if {[from_input [[$inst findITerm A] getNet]]} { lappend found input }
    set class other
    foreach candidate $classes { if {$candidate in $found} { set class $candidate; break } }
    dict incr counts $class
    incr total
}

set names {sram "SRAM inputs" scan "scan shift (SI)" ring "ring domain and synchronizers"
           enable "scan enable (SE)" port "output ports" input "registers behind input ports"
           other "other register and gate inputs"}
puts "hold buffers in $flow_dir/$stage.odb: $total"
foreach class $classes {
    puts [format "hold buffers %-32s %5d" [dict get $names $class] [dict get $counts $class]]
}
