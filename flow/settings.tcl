# PATHS

set top rpc_top
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} { set flow_dir $::env(FLOW_DIR) }
set netlist build/synth/rpc_top.v
if {[info exists ::env(FLOW_NETLIST)]} { set netlist $::env(FLOW_NETLIST) }
set func_sdc constraints/rpc_func.sdc
if {[info exists ::env(FLOW_SDC)]} { set func_sdc $::env(FLOW_SDC) }
set threads 8
if {[info exists ::env(FLOW_THREADS)]} { set threads $::env(FLOW_THREADS) }

# SPEED GRADE

# The core period of the grade that RPC_GRADE names, as the constraints take it.
source constraints/grade.tcl
set grade $::env(RPC_GRADE)

# LIBRARIES

# Slow corner only: placement is judged at SS, hold at FF comes with the clock tree.
set lib_dir $platform/lib/NLDM
set lib_files {}
foreach vt {LVT RVT SLVT} {
    lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        lappend lib_files [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}
lappend lib_files $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib

# From the clock tree on, hold is repaired at FF with both corners loaded. The SRAMs have one typical view.
set fast_lib_files {}
foreach vt {LVT RVT SLVT} {
    lappend fast_lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        lappend fast_lib_files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib.gz]] 0]
    }
}
lappend fast_lib_files $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} { lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
lappend lef_files $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram_256x64.lef

# Cells that repair may not add: no scan twin, scan flops, clock gates, latches, the weakest sizes.
set dont_use {DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL* *x1p*_ASAP7*}

# FLOORPLAN

set core_utilization 0.54
set core_width_over_height 1.5
set core_limit {174.96 116.64}        ;# core of the outline goal, die 179.28 x 120.96 um
set core_margin 2.16                 ;# 8 rows and 45 M4 tracks, so rows and pin tracks stay in step
set row_height 0.27
set site_width 0.054
set macro_grid_y 2.16                ;# rows (0.27) and M4 tracks (0.048) together
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.08                  ;# rows kept clear around every SRAM

# Die, core and signal pins of release 1.1's 900 MHz floorplan, kept by both grades so that the abstract does
# not follow the netlist. An empty name sizes the core from the netlist and runs the pin placer.
set pin_table flow/pin_table.tsv

# ROUTING

set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# PLACEMENT

# Registers of the decision loop: port registers, halt state, walk-front entry and the issue-order FIFO
# heads. They are kept in one region at the lower west edge, behind the lane pins, so that launch and
# capture share the clock tree down to its last levels.
set loop_registers {u_quad_port.* u_halt_unit.* u_scoreboard.front_* u_scoreboard.head_q*
                    u_scoreboard.head_ptr_q* u_scoreboard.total_q*}
set loop_region_area 1200.0          ;# um2, for about 650 flops and their logic at 60%

# Dispatch lane registers (the O stage), kept at the east edge behind the dispatch pins.
set dispatch_registers {u_dispatch_port.lanes_q*}
set dispatch_region_area 250.0       ;# um2, for 200 flops, their reset gates and port buffers at about 45%

set place_density 0.62

# Global placement swells cells until the routes' demand is 90% of the capacity rather than all of it. With
# the full aim the first route left one M4 edge in the scoreboard's slot logic a track over its reserve at
# 900 MHz (run 055).
set place_route_options {-routability_target_rc_metric 0.9}

# Setup repair keeps a margin on every path for the tree and the routes to come, and a larger one on the
# paths into the loop registers, which must keep the ECO's 120 ps at SS once routed. The loop margins add
# 30, 20 and 10 ps for the stages still to come, a little over what the clock tree (30 ps) and the global
# routes (17 ps) took from the loop in run 012.
set setup_uncertainty 35             ;# ps, the SDC's, to which the loop margin adds
set setup_margin_place 75
set loop_margin_place 150

set chain_count 16
set ring_chain 15                    ;# scan_in[15] and scan_out[15] run in the ring domain

# Register leaf names inside the synchronizer and reset-synchronizer wrappers; they stay out of the chains.
set chain_excluded {*.first_q$* *.second_q$*}

# SPARE CELLS

# Spare gates stand in groups, each with a tie cell that holds every input low, on a grid over the core and
# at the places where late changes are likely. A group holds the gates that the interlock ECOs added most
# (runs 031 and 036) and buffers of two drives for the cells that they resized. Groups in the loop region
# are SLVT like the loop's late paths, the others LVT; the hold cell is RVT everywhere, as repair chose it.
set spare_prefix spare_
set spare_cells {
    inv1 INVx1 inv2 INVx2 buf2 BUFx2 buf4 BUFx4 hold HB1xp67 nand2 NAND2xp5 nor2 NOR2xp33 aoi21 AOI21xp5
    oai21 OAI21xp5 ao21 AO21x1 aoi22 AOI22xp5 xor2 XOR2xp5 and2 AND2x2 or2 OR2x2
}
set spare_pitch 20.0                 ;# um between grid groups
set spare_hot_units {u_halt_unit 2 u_reg_file 4 u_scoreboard 4}
set spare_loop_groups 6
set spare_block_width 2.0           ;# um, the width of a group's block of rows
set spare_flops 30                   ;# two for each core chain
set spare_loop_flops 2               ;# loop region groups with a flop; every group by unit has one

# CLOCK TREE

# LVT buffers, the flavour of the flops.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30
set clock_wire_layer M5
set port_skew_limit 30.0             ;# ps from the mean arrival, sign-off's bar at 900 MHz
set setup_margin_cts 50
set loop_margin_cts 140
set hold_margin 15

# GLOBAL ROUTE

set setup_margin_route 30
set loop_margin_route 130

# Reserves by layer. M2 and M3 keep a little under the platform's quarter, since every cell pin is on M1 and
# is reached through V1 on M2 and V2 on M3. With the quarter, single gcells of the scoreboard's slot logic
# stayed one to four tracks over once the spares were placed (runs 041 and 042); with 0.22 both grades route
# globally without overflow and detailed routing leaves no violation (run 043). Above M3 no cell has a pin, and the vias that land on a layer take
# under 4% of its tracks (counted on the routed layout of run 015), so M4, M5 and M7 keep 0.15 for them, for
# the SRAM pins on M4 and for the wire ends that global routing does not see. M6 keeps 0.10 because it is the
# only horizontal layer over the SRAMs, which block M1 to M4, and no via lands on it there.
set layer_adjustments {M2 0.22 M3 0.22 M4 0.15 M5 0.15 M6 0.10 M7 0.15}

# DETAILED ROUTE AND FILL

set route_time_limit 3600
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}

# ECO

# Repair on the ECO frees the logic of paths that still fail after the first round, up to this many
# rounds (ECO_FREE_ROUNDS for a trial; 0 repairs the new cells and touched nets alone), and aims for a
# margin that covers the slack that detailed routing took on the ECO of run 029 (4.2 ps).
set eco_free_rounds [expr {[info exists ::env(ECO_FREE_ROUNDS)] ? $::env(ECO_FREE_ROUNDS) : 2}]
set eco_setup_margin 15

# TIMING AND CONGESTION

# The flow times scan_en as a free input on core_clk (see read_constraints). It is held in every functional
# mode and shifts at 100 MHz, so its delay only sizes the enable's buffer tree. It is timed from the clock
# edge: at half of 1000 ps the tree to the ring registers missed the core-to-ring bound by 14 to 40 ps (runs
# 034 and 035), a path that no mode times, and repair spent its rounds there. Shift mode gives the enable 6 ns
# inside the block.
set scan_enable_delay 0

# Left outside the loop region, the 128 walk-state port buffers crowded the rows above its north-west corner
# and overflowed the global route by 35 tracks there (run 035).
set port_buffers_in_regions 1

# At 1 GHz repair gave up with 1,017 ends missing while 6,940 um2 stood free (run 035); the idle power and the
# SLVT share leave room for more area, so repair may give ten shares of area for one of the period. At 900 MHz
# the area that this buys filled the staging SRAM's west edge and left a track of overflow there, which the
# grade's own repair without a price did not (run 044), so 900 MHz keeps it.
set repair_area_price [expr {$grade eq "1ghz" ? 10 : ""}]

# The first global route overflowed on M4 under the lower back-to-back queue pair (run 035).
set queue_back_density 50

# A trial run may replace any setting above from a file of its own. Every stage that reads one says so in its
# log, with the file's lines, and make refuses to sign off while one is named.
if {[info exists ::env(FLOW_TRIAL)]} {
    set channel [open $::env(FLOW_TRIAL)]
    set trial_lines [split [read $channel] \n]
    close $channel
    puts "FLOW TRIAL: settings replaced from $::env(FLOW_TRIAL)"
    foreach line $trial_lines { if {[string trim $line] ne ""} { puts "FLOW TRIAL: $line" } }
    source $::env(FLOW_TRIAL)
}
