# CLOCKS

source constraints/grade.tcl
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk ring_clk}]
}

# MODE

# Functional mode holds the scan multiplexers and clock-gate test enables off.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS, LOADS AND DERATES

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their arcs get 10% either way in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set ring_arrival [at_mean_arrival ring_clk]

# CORE_CLK: SETUP

set setup_in [get_ports {setup_valid setup_data[*]}]
set_input_delay {*}$core_arrival -max 400 $setup_in
set_input_delay {*}$core_arrival -min 0 $setup_in
set_output_delay {*}$core_arrival -max 400 [get_ports setup_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports setup_ready]

# CORE_CLK: RASTERIZER

set rast_in [get_ports {rast_prim_ready rast_quad_data[*] rast_walk_data[*] rast_halt_ack}]
set rast_out [get_ports {rast_prim_valid rast_prim_data[*] rast_prim_tag[*] rast_prim_resume
                         rast_resume_data[*] rast_halt rast_credit[*]}]
set_input_delay {*}$core_arrival -max 400 $rast_in
set_input_delay {*}$core_arrival -min 0 $rast_in
set_output_delay {*}$core_arrival -max 450 $rast_out
set_output_delay {*}$core_arrival -min 0 $rast_out

# CORE_CLK: SHADER DISPATCH

set_input_delay {*}$core_arrival -max 550 [get_ports disp_credit]
set_input_delay {*}$core_arrival -min 0 [get_ports disp_credit]
set_output_delay {*}$core_arrival -max 550 [get_ports {disp_quad_data[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {disp_quad_data[*]}]

# CORE_CLK: RETIRE TAGS

set retire_in [get_ports {ret_shade_valid[*] ret_shade_tag[*] ret_blend_valid[*] ret_blend_tag[*]}]
set_input_delay {*}$core_arrival -max 600 $retire_in
set_input_delay {*}$core_arrival -min 0 $retire_in

# CORE_CLK: MEMORY HUB

set hub_in [get_ports {hub_tx_tready hub_rx_tvalid hub_rx_tdata[*] hub_rx_tlast}]
set hub_out [get_ports {hub_tx_tvalid hub_tx_tdata[*] hub_tx_tlast hub_rx_tready}]
set_input_delay {*}$core_arrival -max 500 $hub_in
set_input_delay {*}$core_arrival -min 0 $hub_in
set_output_delay {*}$core_arrival -max 500 $hub_out
set_output_delay {*}$core_arrival -min 0 $hub_out

# CORE_CLK: FRONT END

set fe_in [get_ports {fe_cmd_valid fe_cmd[*]}]
set fe_out [get_ports {fe_cmd_ready fe_done_valid fe_done_status[*]}]
set_input_delay {*}$core_arrival -max 550 $fe_in
set_input_delay {*}$core_arrival -min 0 $fe_in
set_output_delay {*}$core_arrival -max 550 $fe_out
set_output_delay {*}$core_arrival -min 0 $fe_out

# CORE_CLK: SCAN PORTS

# Chain 15 runs in the ring domain, chains 0 to 14 in the core domain.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                             scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_arrival -max [expr {$core_period / 2}] $scan_core_in
set_input_delay {*}$core_arrival -min 0 $scan_core_in
set_output_delay {*}$core_arrival -max [expr {$core_period / 2}] $scan_core_out
set_output_delay {*}$core_arrival -min 0 $scan_core_out

# RING_CLK: REGISTER RING

set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_arrival -max 1600 $ring_in
set_input_delay {*}$ring_arrival -min 0 $ring_in
set_output_delay {*}$ring_arrival -max 1600 $ring_out
set_output_delay {*}$ring_arrival -min 0 $ring_out

# RING_CLK: SCAN PORTS

set_input_delay {*}$ring_arrival -max [expr {$core_period / 2}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_arrival -max [expr {$core_period / 2}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[15]}]

# ASYNCHRONOUS RESETS

# Both resets are asserted asynchronously and released through synchronizers, so their pins get a one-period bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# RING AND CORE CROSSINGS

# Register accesses cross by a synchronized request/acknowledge handshake with held data, bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The same crossing has no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The acknowledge and read data return through synchronizers in the ring domain, bounded the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The return crossing has no hold relation either.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
