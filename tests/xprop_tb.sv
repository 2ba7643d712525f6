// Four-state check that no control output of rpc_top is unknown once reset has acted.
`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_RING_CYCLES = 8;
  localparam int RUN_CORE_CYCLES   = 50;
  localparam int ACTED_RING_EDGES  = 2;  // edges into reset after which the checks start

  // CLOCKS AND RESETS
  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  localparam realtime CORE_PERIOD = 1.111;
  localparam realtime RING_PERIOD = 4.0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // INPUTS
  // Valids, readies, commands and scan are driven, the data buses stay unknown. The lane valid bits
  // of rast_quad_data qualify a group, so they are driven low with the rest of the lanes unknown.
  logic         setup_valid     = 1'b0;
  logic [511:0] setup_data      = 'x;
  logic         rast_prim_ready = 1'b1;
  logic [199:0] rast_quad_data  = {4{49'bx, 1'b0}};
  logic [127:0] rast_walk_data  = 'x;
  logic         rast_halt_ack   = 1'b0;
  logic         disp_credit     = 1'b0;
  logic [3:0]   ret_shade_valid = '0;
  logic [31:0]  ret_shade_tag   = 'x;
  logic [3:0]   ret_blend_valid = '0;
  logic [31:0]  ret_blend_tag   = 'x;
  logic         hub_tx_tready   = 1'b1;
  logic         hub_rx_tvalid   = 1'b0;
  logic [127:0] hub_rx_tdata    = 'x;
  logic         hub_rx_tlast    = 1'b0;
  logic         fe_cmd_valid    = 1'b0;
  logic [1:0]   fe_cmd          = '0;
  logic         ring_in_valid   = 1'b0;
  logic [31:0]  ring_in_data    = 'x;
  logic         scan_en         = 1'b0;
  logic [15:0]  scan_in         = '0;

  // OUTPUTS AND THE INSTANCE
  `include "tests/rpc_outputs.svh"

  // CONTROL OUTPUTS
  localparam int CONTROL_COUNT = 13;
  localparam string CONTROL_NAMES [CONTROL_COUNT] = '{
    "setup_ready", "rast_prim_valid", "rast_halt", "rast_credit", "disp_quad_data lane valids",
    "hub_tx_tvalid", "hub_tx_tlast", "hub_rx_tready", "fe_cmd_ready", "fe_done_valid",
    "fe_done_status", "ring_out_valid", "scan_out"};

  function automatic logic [15:0] control(int index);
    case (index)
      0:  return 16'(setup_ready);
      1:  return 16'(rast_prim_valid);
      2:  return 16'(rast_halt);
      3:  return 16'(rast_credit);
      4:  return 16'({disp_quad_data[150], disp_quad_data[100], disp_quad_data[50], disp_quad_data[0]});
      5:  return 16'(hub_tx_tvalid);
      6:  return 16'(hub_tx_tlast);
      7:  return 16'(hub_rx_tready);
      8:  return 16'(fe_cmd_ready);
      9:  return 16'(fe_done_valid);
      10: return 16'(fe_done_status);
      11: return 16'(ring_out_valid);
      default: return scan_out;
    endcase
  endfunction

  // CHECK
  // Outputs are sampled in the middle of every core cycle from the point where reset has acted.
  logic checking = 1'b0;
  int   samples  = 0;
  int   unknown  = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < CONTROL_COUNT; index++) begin
        if ($isunknown(control(index))) begin
          unknown++;
          if (unknown <= 20) $display("xprop: %s is %b at %0t ps", CONTROL_NAMES[index], control(index), $realtime);
        end
      end
    end
  end

  // RESET AND RUN
  // Both resets start unknown and fall before the first clock edge, so that the synchronizers clear at
  // once. A register clocked while its reset is still unknown takes the functional branch of an if, and
  // could become known without ever being reset.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_RING_CYCLES * RING_PERIOD);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;

    $display("xprop: %0d samples of %0d control outputs, %0d unknown", samples, CONTROL_COUNT, unknown);
    if (unknown != 0) $error("xprop: %0d unknown control outputs after reset", unknown);
    $finish;
  end

  initial begin
    #0.1;
    repeat (ACTED_RING_EDGES) @(posedge ring_clk);
    checking = 1'b1;
  end

endmodule
