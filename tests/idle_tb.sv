// Idle activity of the layout netlist: started, both clocks running, no traffic.
`timescale 1ns/1ps

module idle_tb;

  localparam int RESET_RING_CYCLES = 8;
  localparam int SETTLE_CYCLES     = 200;
  localparam int COMMAND_START     = 3;

  // CLOCKS AND RESETS
  real              core_period = 1.111;  // ns, +period_ns= for another grade
  localparam realtime RING_PERIOD = 4.0;

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.111;
    #0.25;
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    #1.37;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // INPUTS
  // Every partner is ready and nothing is offered.
  logic         setup_valid      = 1'b0;
  logic [511:0] setup_data       = '0;
  logic         rast_prim_ready  = 1'b1;
  logic [199:0] rast_quad_data   = '0;
  logic [127:0] rast_walk_data   = '0;
  logic         rast_halt_ack    = 1'b0;
  logic         disp_credit      = 1'b0;
  logic [3:0]   ret_shade_valid  = '0;
  logic [31:0]  ret_shade_tag    = '0;
  logic [3:0]   ret_blend_valid  = '0;
  logic [31:0]  ret_blend_tag    = '0;
  logic         hub_tx_tready    = 1'b1;
  logic         hub_rx_tvalid    = 1'b0;
  logic [127:0] hub_rx_tdata     = '0;
  logic         hub_rx_tlast     = 1'b0;
  logic         fe_cmd_valid     = 1'b0;
  logic [1:0]   fe_cmd           = '0;
  logic         ring_in_valid    = 1'b0;
  logic [31:0]  ring_in_data     = '0;
  logic         scan_en          = 1'b0;
  logic [15:0]  scan_in          = '0;

  // OUTPUTS AND THE INSTANCE
  `include "tests/rpc_outputs.svh"

  // RESET, START, IDLE
  initial begin
    int idle_cycles;
    int waited;
    string dump_file;

    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 3000;
    if (!$value$plusargs("vcd=%s", dump_file)) dump_file = "idle.vcd";

    #(RESET_RING_CYCLES * RING_PERIOD + 0.5);
    ring_rst_n = 1'b1;
    #1.7;
    core_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);

    // Start command
    fe_cmd_valid = 1'b1;
    fe_cmd       = 2'(COMMAND_START);
    waited       = 0;
    while (fe_cmd_ready !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    @(negedge core_clk);
    fe_cmd_valid = 1'b0;
    waited = 0;
    while (fe_done_valid !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    if (fe_done_valid !== 1'b1 || fe_done_status !== 2'd0 || rast_halt !== 1'b0)
      $fatal(1, "idle: start not answered with status 0 (valid %b, status %b, halt %b)",
             fe_done_valid, fe_done_status, rast_halt);

    // Idle window
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    $display("idle: dump from %0.1f ns", $realtime);
    repeat (idle_cycles) @(negedge core_clk);
    $display("idle: dump to %0.1f ns, %0d core cycles", $realtime, idle_cycles);
    if (setup_ready !== 1'b1 || rast_halt !== 1'b0)
      $fatal(1, "idle: block left RUN (setup_ready %b, rast_halt %b)", setup_ready, rast_halt);
    $finish;
  end

endmodule
