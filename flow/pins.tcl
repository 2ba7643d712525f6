# Every edge is given as groups in data-flow order, each with the stretch of the edge that it takes
# (in um along the edge from the die's lower left corner). The placer keeps an ordered group on one layer, which
# leaves the second layer of an edge unused, so each group is cut into runs of eight pins with their share
# of the stretch instead: runs keep the order, and the pins of a run may take either layer.

proc bus {name high {low 0}} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

proc pin_group {edge from to names} {
    set count [llength $names]
    for {set first 0} {$first < $count} {incr first 8} {
        set last [expr {min($first + 8, $count)}]
        set begin [expr {$from + ($to - $from) * $first / $count}]
        set end [expr {$from + ($to - $from) * $last / $count}]
        set ports [get_ports [lrange $names $first [expr {$last - 1}]]]
        set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $begin $end] -pin_names $ports
    }
}

# Edge length that a group needs at every second track on the given layers, with a fifth to spare.
proc pin_stretch {names layers} {
    set per_um 0.0
    foreach layer $layers {
        set pitch [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
        set per_um [expr {$per_um + 1.0 / (2 * $pitch)}]
    }
    expr {1.2 * [llength $names] / $per_um}
}

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set edge_margin 2.0

# NORTH: SETUP, ABOVE THE QUEUE SRAMS

pin_group top $edge_margin [expr {$queue_east + 4}] [concat setup_valid [bus setup_data 511] setup_ready]

# WEST: RASTERIZER

# Primitive outputs leave beside the queue SRAMs; lanes and walk state enter lower down, behind which the
# decision loop sits. The resume walk state goes out with the primitive offer, so that its wires from the
# restore logic do not cross the loop region's top edge.
set prim_out [concat [bus rast_prim_data 511] rast_prim_valid [bus rast_prim_tag 7] rast_prim_resume rast_prim_ready \
    [bus rast_resume_data 127]]
set lanes_in [concat [bus rast_quad_data 199] [bus rast_walk_data 127] rast_halt_ack rast_halt [bus rast_credit 1]]
set split [expr {max($bottom_row, $edge_margin + [pin_stretch $lanes_in $pin_layers_horizontal])}]
set split [expr {min($split, $die_height - $edge_margin - [pin_stretch $prim_out $pin_layers_horizontal])}]
pin_group left $split [expr {$die_height - $edge_margin}] $prim_out
pin_group left $edge_margin $split $lanes_in

# EAST: SHADER DISPATCH OVER THE STAGING PAIR, RETIRE TAGS ABOVE

# The dispatch lanes take no more edge than they need, above the staging pair, so that the lane from the west
# ports reaches them north of the pair. Half a channel's width lies between them and the pair's halo, for the
# wires that turn round the pair's corner into its channel. Below them the east edge has no pins.
set dispatch_pins [bus disp_quad_data 199]
set dispatch_bottom [expr {$staging_top + $macro_halo + $channel / 2}]
set dispatch_top [expr {$dispatch_bottom + [pin_stretch $dispatch_pins $pin_layers_horizontal]}]
pin_group right $dispatch_bottom $dispatch_top $dispatch_pins
pin_group right $dispatch_top [expr {$die_height - $edge_margin}] [concat disp_credit \
    [bus ret_shade_valid 3] [bus ret_shade_tag 31] [bus ret_blend_valid 3] [bus ret_blend_tag 31]]

# SOUTH: SCAN, CLOCK, FRONT END, RING, HUB

# The hub pins lie under the staging SRAMs at the east end; front end and ring stand west of them, each with
# a little more edge than it needs.
set scan_pins [concat scan_en [bus scan_in 14] [bus scan_out 14]]
set clock_pins {core_rst_n core_clk}
set hub_pins [concat hub_rx_tvalid hub_rx_tlast [bus hub_rx_tdata 127] hub_rx_tready \
    hub_tx_tready hub_tx_tvalid hub_tx_tlast [bus hub_tx_tdata 127]]
set fe_pins [concat fe_cmd_valid [bus fe_cmd 1] fe_cmd_ready fe_done_valid [bus fe_done_status 1]]
set ring_pins [concat ring_rst_n ring_clk {scan_in[15]} {scan_out[15]} ring_in_valid [bus ring_in_data 31] \
    ring_out_valid [bus ring_out_data 31]]

set hub_west $staging_west
set ring_west [expr {$hub_west - 2 * [pin_stretch $ring_pins $pin_layers_vertical]}]
set fe_west [expr {$ring_west - 2 * [pin_stretch $fe_pins $pin_layers_vertical]}]
set clock_west [expr {$fe_west - 4}]

pin_group bottom $edge_margin $clock_west $scan_pins
pin_group bottom $clock_west $fe_west $clock_pins
pin_group bottom $fe_west $ring_west $fe_pins
pin_group bottom $ring_west $hub_west $ring_pins
pin_group bottom $hub_west [expr {$die_width - $edge_margin}] $hub_pins

# Both grades keep release 1.1's abstract: every signal pin takes the layer and box that the committed pin table
# gives, and the pin placer runs only where no table is named (to make a new one after a change of the ports).
if {$pin_table ne ""} {
    set copied 0
    foreach {name layer x1 y1 x2 y2} [abstract_pins $pin_table] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "pins: $name of $pin_table is not a port" }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
        $pin setPlacementStatus PLACED
        incr copied
    }
    set ports 0
    foreach bterm [$block getBTerms] { if {[$bterm getSigType] eq "SIGNAL"} { incr ports } }
    if {$copied != $ports} { error "pins: $copied pins in $pin_table for $ports signal ports" }
    puts "pins: $copied taken from $pin_table"
} else {
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance $edge_margin
}
