source flow/common.tcl
source flow/report_clocks.tcl
load_stage 4_detail {slow fast}
set block [ord::get_db_block]

# SRAM CLOCK PINS

# The tree builder would give the SRAMs a macro tree of their own, clocked far ahead of the registers.
# Their clock pins are taken off the gated nets here and put back once the register tree stands.
set sram_pins {}
foreach inst [insts_of fake*] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        lappend sram_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# The platform prices clock wires at 51 ohm/um; they are routed on M5 and above, at 19.
set_wire_rc -clock -layer $clock_wire_layer

# LOOP BRANCH

# The loop registers on the root net, the spare flops in the loop region, and the clock gates that clock loop
# registers alone, move to one buffer at the centre of the loop region. The tree builder keeps it and builds the
# branch below it with the rest of the tree, so that every loop path shares the clock path down to this buffer
# and its derate counts only below.
set root [[$block findBTerm core_clk] getNet]
set sinks {}
set gates {}
set box [lindex [[$block findRegion loop_cluster] getBoundaries] 0]
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}*_flop [$inst getName]]} {
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            lappend sinks [$inst findITerm CLK]
        }
        continue
    }
    if {![loop_register $inst]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq $root} {
        lappend sinks $iterm
    } else {
        dict set gates [[[$iterm getNet] getFirstOutput] getInst] 1
    }
}
foreach gate [dict keys $gates] {
    set alone 1
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![loop_register [$iterm getInst]]} { set alone 0 }
    }
    if {$alone} { lappend sinks [$gate findITerm CLK] }
}
set branch [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] loop_clock_branch]
set branch_net [odb::dbNet_create $block loop_clock]
$branch_net setSigType CLOCK
[$branch findITerm A] connect $root
[$branch findITerm Y] connect $branch_net
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $branch_net
}
$branch setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
$branch setPlacementStatus PLACED
detailed_placement
puts "loop branch: [llength $sinks] sinks, [dict size $gates] clock gates of loop registers"

# CORE_CLK

# Clock gates keep their places next to their register groups and are not copied, so every gated group
# hangs below one gate at the head of its own branch.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    {*}[clock_tree_options $clock_max_skew]

# RING_CLK

# The first tree also covers ring_clk; its 98 registers get a shallow tree of their own in its place.
clock_tree_synthesis -clk_nets ring_clk -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -root_buf BUFx8_ASAP7_75t_L {*}[clock_tree_options $clock_max_skew]

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk slow]
puts [format "core_clk mean register arrival at SS: %.1f ps" $mean]

# SRAMS ON THE REGISTER TREE

# Each SRAM gate gets a small tree of its own. Its clock pin then moves up the core tree, one buffer at
# a time, until the SRAMs are clocked with the registers around them.
proc sram_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [clock_arrival $pin core_clk slow]}] }
    expr {$total / [llength $pins]}
}

proc raise_clock_pin {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set upper [[[$driver getInst] findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper
    return 1
}

set sram_nets {}
foreach pair $sram_pins {
    lassign $pair iterm net
    $iterm connect $net
    dict lappend sram_nets [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
clock_tree_synthesis -clk_nets [dict keys $sram_nets] -buf_list $clock_buffers \
    {*}[clock_tree_options $clock_max_skew]

dict for {name pins} $sram_nets {
    set gate [[[$block findNet $name] getFirstOutput] getInst]
    set gate_clock [$gate findITerm CLK]
    estimate_parasitics -placement
    set arrival [sram_arrival $pins]
    while {$arrival - $mean > 15.0} {
        set previous [[$gate_clock getNet] getName]
        if {![raise_clock_pin $gate_clock]} break
        estimate_parasitics -placement
        set raised [sram_arrival $pins]
        if {$mean - $raised > $arrival - $mean} {
            $gate_clock disconnect
            $gate_clock connect [$block findNet $previous]
            break
        }
        set arrival $raised
    }
    puts [format "SRAM clock %s (%s): %.1f ps against a mean of %.1f" [$gate getName] $name $arrival $mean]
}

# TIMING REPAIR

# The port budgets count from the register nearest the mean arrival, which the SRAM moves may have
# shifted, so the constraints are read once more.
read_constraints
estimate_parasitics -placement
report_wns
report_worst_slack -min

loop_setup_margin $loop_margin_cts
repair_timing -setup -setup_margin $setup_margin_cts
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS

estimate_parasitics -placement
loop_setup_margin 0
set report_stage 5_cts
source flow/report_timing.tcl
report_worst_slack -min
report_clock_skew
report_loop_branch
report_loop_path
report_port_skew core_clk
report_port_skew ring_clk
report_design_area
puts "scan_en tree: [llength [get_fanout -from [get_ports scan_en] -only_cells -trace_arcs all -levels 4]] cells within four levels"
save_stage 5_cts
