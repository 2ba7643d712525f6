source flow/settings.tcl
set_thread_count $threads

# Options that only the layout tool in use takes come from its hooks; without them none are given.
proc clock_tree_options {max_skew} { return {} }
proc detailed_route_options {seconds} { return {} }
proc repair_settings {area_price} {}
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

proc read_libraries {{corners slow}} {
    foreach file $::lef_files { read_lef $file }
    if {$corners eq "slow"} {
        foreach file $::lib_files { read_liberty $file }
        return
    }
    define_corners slow fast
    foreach file $::lib_files { read_liberty -corner slow $file }
    foreach file $::fast_lib_files { read_liberty -corner fast $file }
}

proc read_constraints {} {
    read_sdc $::func_sdc
    # The flow times the scan enable as a free input on the core clock, so that shift paths get hold
    # repair and the enable gets a buffer tree; sign-off holds it by case analysis in each mode.
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival core_clk] -max $::scan_enable_delay [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}

proc load_stage {name {corners slow}} {
    read_libraries $corners
    read_db $::flow_dir/$name.odb
    read_constraints
    if {$::repair_area_price ne ""} { repair_settings $::repair_area_price }
}

proc save_stage {name} {
    file mkdir $::flow_dir
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
    puts "saved $::flow_dir/$name.odb"
}

# Routed parasitics for both corners' timing, by way of a SPEF beside the stage's database.
proc extract_stage {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::flow_dir/$name.spef
    foreach corner {slow fast} { read_spef -corner $corner $::flow_dir/$name.spef }
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# A register of the decision loop, by name.
proc loop_register {inst} {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { return 0 }
    foreach pattern $::loop_registers { if {[string match $pattern [$inst getName]]} { return 1 } }
    return 0
}

proc worst_slack_into {cells} {
    set worst ""
    foreach path [find_timing_paths -to $cells -path_delay max -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Setup margin on the paths that end at loop registers alone. Their clock pins take the clock's setup
# uncertainty plus the margin, which repair then keeps in hand, and a margin of 0 takes it off again. The
# flow's figure for the uncertainty is held against the SDC's first, since a pin's value replaces the clock's.
proc loop_setup_margin {margin} {
    set cells {}
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![loop_register $inst]} continue
        lappend cells [get_cells [$inst getName]]
        lappend pins [get_pins [$inst getName]/CLK]
    }
    unset_clock_uncertainty -setup $pins
    set sdc [worst_slack_into $cells]
    set_clock_uncertainty -setup $::setup_uncertainty $pins
    if {abs([worst_slack_into $cells] - $sdc) > 0.01} {
        error "loop margin: setup uncertainty $::setup_uncertainty ps differs from the SDC's"
    }
    if {$margin > 0} {
        set_clock_uncertainty -setup [expr {$::setup_uncertainty + $margin}] $pins
    } else {
        unset_clock_uncertainty -setup $pins
    }
    puts [format "loop margin: %g ps on %d loop registers, worst slack into them %.1f ps without it" \
        $margin [llength $pins] $sdc]
}

# The abstract table: die and core as {x1 y1 x2 y2} in database units, and the signal pins as a flat list of
# name, layer and box. The table's units must be the database's.
proc abstract_table {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set table [dict create pins {}]
    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        switch [lindex $fields 0] {
            units {
                if {[lindex $fields 1] != [[ord::get_db_tech] getDbUnitsPerMicron]} {
                    error "abstract table $path: [lindex $fields 1] units per um, the database has [[ord::get_db_tech] getDbUnitsPerMicron]"
                }
                dict set table units [lindex $fields 1]
            }
            die - core { dict set table [lindex $fields 0] [lrange $fields 1 4] }
            pin { dict lappend table pins {*}[lrange $fields 1 6] }
            default { error "abstract table $path: unread line: $line" }
        }
    }
    foreach key {units die core} { if {![dict exists $table $key]} { error "abstract table $path: no $key line" } }
    return $table
}

proc abstract_pins {path} { dict get [abstract_table $path] pins }

# Instances of the masters that match, in dictionary order of their names.
proc insts_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found [list [$inst getName] $inst] }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}
