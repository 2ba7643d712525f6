set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
set db $::env(HANDOFF_DB)
set top rpc_top
set corners {ss {0.63 100} tt {0.7 25} ff {0.77 0}}
set arc_tolerance 2.0                ;# ps between a model arc and the routed path it stands for

set passed 0
set failed 0
proc check {ok message} {
    if {$ok} {
        incr ::passed
        puts "ok    $message"
    } else {
        incr ::failed
        puts "FAIL  $message"
    }
}

proc slurp {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc same_file {first second} {
    if {[file size $first] != [file size $second]} { return 0 }
    set one [open $first rb]
    set two [open $second rb]
    set same 1
    while {$same && ![eof $one]} {
        if {[read $one 4194304] ne [read $two 4194304]} { set same 0 }
    }
    close $one
    close $two
    return $same
}

# Numbers at the start of a report line, before its edge and description.
proc leading_numbers {line} {
    set numbers {}
    foreach word [regexp -all -inline {\S+} $line] {
        if {![string is double -strict $word]} break
        lappend numbers $word
    }
    return $numbers
}

# FILES

set expected [list $top.gds $top.lef $top.v ${top}_func.sdc ${top}_shift.sdc]
foreach corner [dict keys $corners] { lappend expected ${top}_$corner.lib ${top}_$corner.spef }
foreach name $expected {
    set path $views/$name
    check [expr {[file exists $path] && [file size $path] > 0}] "$name present"
}
puts ""
puts "view                 bytes"
foreach name [lsort [glob -directory $views -tails *]] {
    puts [format "%-20s %11d" $name [file size $views/$name]]
}
puts ""

# DEF OF THE ROUTED DESIGN

set units 0
set die {}
set def_pins {}
set def_pin_count -1
set def [open $db/final.def]
set in_pins 0
while {[gets $def line] >= 0} {
    if {$in_pins} {
        if {[string match "END PINS*" $line]} break
        if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} { lappend def_pins $name }
        continue
    }
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
    }
    if {[regexp {^PINS (\d+)} $line -> def_pin_count]} { set in_pins 1 }
}
close $def
check [expr {$units > 0 && [llength $die] == 2 && [llength $def_pins] == $def_pin_count}] \
    "DEF: die [join $die { x }] um, $def_pin_count pins"
set def_signal_pins [lsort [lsearch -all -inline -not -regexp $def_pins {^(VDD|VSS)$}]]

# LEF

set lef [slurp $views/$top.lef]
set size {}
regexp "MACRO $top\\s.*?SIZE (\\S+) BY (\\S+) ;" $lef -> width height
if {[info exists width]} { set size [list $width $height] }
set lef_pins [lsort [lmap {match name} [regexp -all -inline -line {^\s*PIN (\S+)\s*$} $lef] { set name }]]
check [expr {[llength $size] == 2 && abs([lindex $size 0] - [lindex $die 0]) < 1e-3
             && abs([lindex $size 1] - [lindex $die 1]) < 1e-3}] "LEF: SIZE [join $size { BY }] against the DEF's die"
check [expr {$lef_pins eq [lsort $def_pins]}] "LEF: [llength $lef_pins] pins against the DEF's $def_pin_count, same names"
foreach supply {VDD VSS} {
    check [regexp "PIN $supply\\s.*?USE (POWER|GROUND) ;.*?LAYER M9 ;" $lef] "LEF: $supply on M9"
}

# NETLIST

set verilog [open $views/$top.v]
set header ""
while {[gets $verilog line] >= 0 && ![regexp {^\s+(wire|reg|assign)\s|^\s+[A-Za-z_]\w*\s+\S+\s*\(} $line]} {
    append header $line\n
}
close $verilog
set bits 0
foreach {match direction range from to name} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $header] {
    incr bits [expr {$range eq "" ? 1 : abs($from - $to) + 1}]
}
check [expr {[regexp "module $top \\(" $header] && $bits == [llength $def_signal_pins]}] \
    "netlist: module $top with $bits port bits against the DEF's [llength $def_signal_pins] signal pins"

# CONSTRAINTS

source constraints/grade.tcl
foreach {mode core ring scan_en} [list func $core_period 4000 0 shift 10000 10000 1] {
    set sdc [slurp $views/${top}_$mode.sdc]
    set clocks [expr {[string first "create_clock -name core_clk -period $core.0000 " $sdc] >= 0
                      && [string first "create_clock -name ring_clk -period $ring.0000 " $sdc] >= 0}]
    set held [expr {[string first "set_case_analysis $scan_en \[get_ports {scan_en}\]" $sdc] >= 0}]
    set sourced [regexp -line {^\s*source } $sdc]
    check [expr {$clocks && $held && !$sourced}] \
        "SDC $mode: core_clk at $core ps, ring_clk at $ring ps, scan_en held at $scan_en, no file sourced"
}

# GDS AND PARASITICS

check [same_file $views/$top.gds $db/final.gds] "GDS equals the routed $db/final.gds"
foreach corner [dict keys $corners] {
    check [same_file $views/${top}_$corner.spef $db/final.spef] \
        "SPEF $corner equals $db/final.spef (one extraction, one set of rules)"
}

# LIBERTY, READ BACK

foreach {corner pvt} $corners {
    set path $views/${top}_$corner.lib
    set text [slurp $path]
    lassign $pvt voltage temperature
    regexp {nom_voltage : (\S+);} $text -> lib_voltage
    regexp {nom_temperature : (\S+);} $text -> lib_temperature
    check [expr {[info exists lib_voltage] && $lib_voltage == $voltage && $lib_temperature == $temperature}] \
        "Liberty $corner: $lib_voltage V, $lib_temperature C"
    unset -nocomplain lib_voltage lib_temperature

    read_liberty $path
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    set names [lmap pin [get_lib_pins -quiet ${top}_$corner/$top/*] { get_name $pin }]
    set buses [lsort -unique [lmap name [lsearch -all -inline -regexp $names {\[\d+\]$}] {
        regsub {\[\d+\]$} $name {}
    }]]
    set bit_pins [lsort [lmap name $names { if {$name in $buses || $name in {VDD VSS}} continue; set name }]]
    check [expr {[llength $cell] == 1 && $bit_pins eq $def_signal_pins}] \
        "Liberty $corner read back: cell $top, [llength $bit_pins] pins in [llength $buses] buses and single ports, same names as the DEF's signal pins"
}

# ARCS AGAINST THE ROUTED PATHS

proc pin_block {text port} {
    set start [string first "pin(\"$port\")" $text]
    if {$start < 0} { return "" }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    if {$end < 0} { set end [string length $text] }
    string range $text $start $end
}

# A late table of the port's group with this related pin and type; the early ones carry an sdf_cond.
proc late_table {text port clock type table} {
    set block [pin_block $text $port]
    foreach group [lrange [split [string map [list "timing()" \x01] $block] \x01] 1 end] {
        if {![string match "*related_pin : \"$clock\"*" $group] || [string match *sdf_cond* $group]} continue
        if {![regexp "timing_type : $type;" $group]} continue
        set pattern $table
        append pattern {\((\S+)\) \{\s*values\(([^)]*)\)}
        if {[regexp $pattern $group -> template values]} {
            return [list $template [lmap row [regexp -all -inline {"[^"]*"} $values] {
                split [string trim $row \"] ,
            }]]
        }
    }
    return {}
}

proc template_axes {text template} {
    set axes {}
    set pattern "lu_table_template\\($template\\)"
    append pattern {\s*\{([^\}]*)\}}
    if {[regexp $pattern $text -> body]} {
        foreach index {index_1 index_2} {
            if {[regexp "$index\\(\"(\[^\"\]*)\"\\)" $body -> values]} { lappend axes [split $values ,] }
        }
    }
    return $axes
}

# Linear between the two nearest points of an axis, and beyond its ends as STA does.
proc axis_position {axis value} {
    set last [expr {[llength $axis] - 1}]
    if {$last == 0} { return {0 0 0.0} }
    set low 0
    while {$low < $last - 1 && $value > [lindex $axis $low+1]} { incr low }
    set span [expr {[lindex $axis $low+1] - [lindex $axis $low]}]
    list $low [expr {$low + 1}] [expr {($value - [lindex $axis $low]) / $span}]
}

proc table_value {axes rows first second} {
    lassign [axis_position [lindex $axes 0] $first] r0 r1 fr
    if {[llength $axes] == 1} {
        set row [lindex $rows 0]
        return [expr {[lindex $row $r0] + $fr * ([lindex $row $r1] - [lindex $row $r0])}]
    }
    lassign [axis_position [lindex $axes 1] $second] c0 c1 fc
    set low [expr {[lindex $rows $r0 $c0] + $fc * ([lindex $rows $r0 $c1] - [lindex $rows $r0 $c0])}]
    set high [expr {[lindex $rows $r1 $c0] + $fc * ([lindex $rows $r1 $c1] - [lindex $rows $r1 $c0])}]
    expr {$low + $fr * ($high - $low)}
}

# Setup: data delay from the port less the capture clock's latency plus the register's setup time.
# Hold: the capture clock's latency less the data delay plus the hold time.
# Clock to output: the arrival at the port, with the net's load at the last driver.
proc routed_paths {path} {
    set found {}
    foreach block [lrange [split [string map {Startpoint: \x01} [slurp $path]] \x01] 1 end] {
        set lines [split $block \n]
        set latencies {}
        set kind ""
        set session_corner ""
        foreach line $lines {
            set numbers [leading_numbers $line]
            if {[regexp {^\s*(\S+) \(input port clocked by (\S+)\)} $line -> port clock]} { set kind setup }
            if {$kind eq "setup" && [string match "Path Type: min*" $line]} { set kind hold }
            if {[regexp {^Endpoint: (\S+) \(output port clocked by (\S+)\)} $line -> port clock]} { set kind output }
            if {[string match "*clock network delay*" $line]} { lappend latencies [lindex $numbers end-1] }
            if {[string match "*input external delay*" $line]} { set launch [lindex $numbers end] }
            if {[regexp {([v^]) (\S+) \((in|out)\)} $line -> edge name]} {
                set port_edge [expr {$edge eq "^" ? "rise" : "fall"}]
            }
            if {![info exists arrival] && [llength $numbers] >= 4 && [regexp {/\S+ \(\S+\)$} $line]} {
                set load [lindex $numbers end-3]
            }
            if {[string match "*library setup time*" $line]} { set setup [expr {-[lindex $numbers end-1]}] }
            if {[string match "*library hold time*" $line]} { set hold [lindex $numbers end-1] }
            regexp {^Corner: (\S+)} $line -> session_corner
            if {[string match "*data arrival time*" $line] && ![info exists arrival]} { set arrival [lindex $numbers end] }
        }
        if {$kind eq "setup" && ![dict exists $found setup]
            && [info exists launch] && [info exists setup] && [llength $latencies] == 2} {
            dict set found setup [dict create port $port clock $clock edge $port_edge corner $session_corner \
                value [expr {$arrival - $launch - [lindex $latencies end] + $setup}]]
        } elseif {$kind eq "hold" && ![dict exists $found hold]
                  && [info exists launch] && [info exists hold] && [llength $latencies] == 2} {
            dict set found hold [dict create port $port clock $clock edge $port_edge corner $session_corner \
                value [expr {[lindex $latencies end] - ($arrival - $launch) + $hold}]]
        } elseif {$kind eq "output" && ![dict exists $found output] && [info exists arrival] && [info exists load]} {
            dict set found output [dict create port $port clock $clock edge $port_edge corner $session_corner \
                value $arrival load $load]
        }
        unset -nocomplain arrival launch setup hold load port_edge
    }
    return $found
}

proc model_arc {text kind path} {
    dict with path {}
    if {$kind in {setup hold}} {
        lassign [late_table $text $port $clock ${kind}_rising ${edge}_constraint] template rows
        set at [list 0 0]
    } else {
        lassign [late_table $text $port $clock rising_edge cell_$edge] template rows
        set at [list 0 $load]
    }
    if {$template eq ""} { return "" }
    table_value [template_axes $text $template] $rows {*}$at
}

# The delay arcs leave out the constraints' late derate, which the chip's timing applies to the block
# as to any cell. The check arcs carry it already.
set late_derate ""
regexp -line {^set_timing_derate -late (\S+)$} [slurp $work/rpc_func_undriven.sdc] -> late_derate
check [string is double -strict $late_derate] "late derate of the functional constraints: $late_derate"

puts ""
puts "arc                    port                 corner  routed   model  as timed  difference  routed timing from"
set flow_paths [routed_paths $db/reports/final_max.txt]
set func_paths [routed_paths $work/paths_func.txt]
foreach corner [dict keys $corners] {
    set text [slurp $views/${top}_$corner.lib]
    set undriven [routed_paths $work/paths_$corner.txt]
    foreach kind {setup hold output} {
        if {![dict exists $undriven $kind]} {
            check 0 "$corner: no $kind path in $work/paths_$corner.txt"
            continue
        }
        set path [dict get $undriven $kind]
        set model [model_arc $text $kind $path]
        if {$model eq "" || ![string is double -strict $late_derate]} {
            check 0 "$corner: no $kind arc of [dict get $path port] in the Liberty"
            continue
        }
        set label [expr {$kind eq "output" ? "clock to output" : $kind}]
        set timed [expr {$kind eq "output" ? $model * $late_derate : $model}]
        set sources [list "this session, no driving cells" $undriven \
                         "functional SDC, SS and FF loaded" $func_paths "flow report final_max.txt" $flow_paths]
        foreach {source paths} $sources {
            if {![dict exists $paths $kind] || [dict get $paths $kind port] ne [dict get $path port]} continue
            set timed_corner [dict get $paths $kind corner]
            if {$timed_corner ne "" && [dict get {slow ss fast ff} $timed_corner] ne $corner} continue
            set routed [dict get $paths $kind value]
            puts [format "%-22s %-20s %-6s %8.2f %7.2f  %8.2f  %+9.2f   %s" "$label ([dict get $paths $kind edge])" \
                      [dict get $path port] $corner $routed $model $timed [expr {$timed - $routed}] $source]
        }
        check [expr {abs($timed - [dict get $path value]) <= $::arc_tolerance}] \
            "$corner $label arc of [dict get $path port] within $::arc_tolerance ps of the routed path without driving cells"
    }
}
check [expr {[dict exists $flow_paths output] && [dict exists $func_paths output]
             && abs([dict get $flow_paths output value] - [dict get $func_paths output value]) <= 0.1}] \
    "the functional session repeats the flow report's clock-to-output path"

puts ""
puts "handoff check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
