source flow/common.tcl
source flow/report_clocks.tcl
set ::clock_tree_built 1

# The spliced DEF becomes the stage's database, and is timed like the base's final stage.
read_libraries {slow fast}

# The DEF lists the supply pins first, while the base's database holds them after the signal pins, and the
# abstract follows the database's order. They are moved to the end of the pins for reading, so that the
# metal revision's LEF is the base's byte for byte.
set def_file [open $flow_dir/final.def]
set text [read $def_file]
close $def_file
set first [string first "\nPINS " $text]
set last [string first "\nEND PINS" $text]
set pins [string range $text $first [expr {$last - 1}]]
set supplies ""
foreach name {VDD VSS} {
    if {![regexp -indices "\n    - $name \\+ NET $name \\+ SPECIAL\[^;\]*;" $pins span]} {
        error "metal final: no supply pin $name in $flow_dir/final.def"
    }
    append supplies [string range $pins {*}$span]
    set pins [string replace $pins {*}$span]
}
set read_file [open $flow_dir/final_read.def w]
puts -nonewline $read_file "[string range $text 0 [expr {$first - 1}]]$pins$supplies[string range $text $last end]"
close $read_file
unset text pins
read_def $flow_dir/final_read.def
file delete $flow_dir/final_read.def
read_constraints
write_db $flow_dir/final.odb

extract_stage final
set report_stage final
source flow/report_timing.tcl

# SLEW AND LOAD

# The patch's wires load drivers that the base's repair sized for shorter ones, so the stage lists every pin
# over the slew or load limit at SS; sign-off's electrical check judges them.
report_check_types -max_slew -max_capacitance -violators -corner slow

report_clock_skew
report_loop_branch
report_loop_path
report_port_skew core_clk
report_port_skew ring_clk
report_design_area
