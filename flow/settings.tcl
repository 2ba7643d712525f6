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

# Reserves by layer. M2 and M3 keep the platform's quarter, since every cell pin is on M1 and is reached
# through V1 on M2 and V2 on M3. Above M3 no cell has a pin, and the vias that land on a layer take under 4%
# of its tracks (counted on the routed layout of run 015), so M4, M5 and M7 keep 0.15 for them, for the SRAM
# pins on M4 and for the wire ends that global routing does not see. M6 keeps 0.10 because it is the only
# horizontal layer over the SRAMs, which block M1 to M4, and no via lands on it there.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.10 M7 0.15}

# DETAILED ROUTE AND FILL

set route_time_limit 3600
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}

# ECO

# Repair on the ECO frees the logic of paths that still fail after the first round, up to this many
# rounds (ECO_FREE_ROUNDS for a trial; 0 repairs the new cells and touched nets alone), and aims for a
# margin that covers the slack that detailed routing took on the ECO of run 029 (4.2 ps).
set eco_free_rounds [expr {[info exists ::env(ECO_FREE_ROUNDS)] ? $::env(ECO_FREE_ROUNDS) : 2}]
set eco_setup_margin 15

# SETTINGS BY GRADE

# The flow times scan_en as a free input on core_clk (see read_constraints). It is held in every functional
# mode and shifts at 100 MHz, so its delay only sizes the enable's buffer tree.
switch $grade {
    900mhz {
        set scan_enable_delay [expr {$core_period / 2}]
        set port_buffers_in_regions 0
        set repair_area_price {}
        set queue_back_density 0
        set core_size {}
        set pins_from {}
    }
    1ghz {
        # The enable is timed from the clock edge: at half of 1000 ps the tree to the ring registers missed
        # the core-to-ring bound by 14 to 40 ps (runs 034 and 035), a path that no mode times, and repair
        # spent its rounds there. Shift mode gives the enable 6 ns inside the block.
        set scan_enable_delay 0
        # Left outside the loop region, the 128 walk-state port buffers crowded the rows above its
        # north-west corner and overflowed the global route by 35 tracks there (run 035).
        set port_buffers_in_regions 1
        # Repair gave up with 1,017 ends missing while 6,940 um2 stood free (run 035); the idle power and
        # the SLVT share leave room for more area, so repair may give ten shares of area for one of the
        # period.
        set repair_area_price 10
        # The first global route overflowed on M4 under the lower back-to-back queue pair (run 035).
        set queue_back_density 50
        # The outline, pins and abstract are release 1.0's, so the core is its size and not the one that
        # 54% of this grade's smaller netlist would give (174.10 x 116.10 um).
        set core_size {174.528 116.37}
        # The pin placer's result follows the netlist, so the pins are copied from the 900 MHz floorplan,
        # whose DEF make names in PINS_FROM.
        set pins_from $::env(PINS_FROM)
    }
}

# A trial run may replace any setting above from a file of its own.
if {[info exists ::env(FLOW_TRIAL)]} { source $::env(FLOW_TRIAL) }
