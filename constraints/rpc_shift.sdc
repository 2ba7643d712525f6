# CLOCKS

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk ring_clk}]
}

# MODE

# Shift mode holds every scan multiplexer on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS, LOADS AND DERATES

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their arcs get 10% either way in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set ring_arrival [at_mean_arrival ring_clk]

# CORE_CLK: SCAN AND DATA PORTS

# Chain 15 runs in the ring domain, chains 0 to 14 in the core domain. Every other port keeps a
# 4 ns budget on its own clock, as the tester drives it.
set core_in [get_ports {setup_valid setup_data[*] rast_prim_ready rast_quad_data[*] rast_walk_data[*]
                        rast_halt_ack disp_credit ret_shade_valid[*] ret_shade_tag[*] ret_blend_valid[*]
                        ret_blend_tag[*] hub_tx_tready hub_rx_tvalid hub_rx_tdata[*] hub_rx_tlast
                        fe_cmd_valid fe_cmd[*]
                        scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                        scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {setup_ready rast_prim_valid rast_prim_data[*] rast_prim_tag[*] rast_prim_resume
                         rast_resume_data[*] rast_halt rast_credit[*] disp_quad_data[*] hub_tx_tvalid
                         hub_tx_tdata[*] hub_tx_tlast hub_rx_tready fe_cmd_ready fe_done_valid fe_done_status[*]
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                         scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                         scan_out[14]}]
set_input_delay {*}$core_arrival -max 4000 $core_in
set_input_delay {*}$core_arrival -min 0 $core_in
set_output_delay {*}$core_arrival -max 4000 $core_out
set_output_delay {*}$core_arrival -min 0 $core_out

# RING_CLK: SCAN AND REGISTER RING

set ring_in [get_ports {ring_in_valid ring_in_data[*] scan_in[15]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]
set_input_delay {*}$ring_arrival -max 4000 $ring_in
set_input_delay {*}$ring_arrival -min 0 $ring_in
set_output_delay {*}$ring_arrival -max 4000 $ring_out
set_output_delay {*}$ring_arrival -min 0 $ring_out

# ASYNCHRONOUS RESETS

source constraints/grade.tcl

# Both resets are asserted asynchronously and released through synchronizers, so their pins get a one-period bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# RING AND CORE CROSSINGS

# The functional crossing stays asynchronous while shifting; its paths keep the functional bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The crossing has no hold relation between the two clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The return crossing keeps the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The return crossing has no hold relation either.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
