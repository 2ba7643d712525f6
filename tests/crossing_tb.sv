`timescale 1ns/1ps

module crossing_tb;

  localparam realtime CORE_PERIOD   = 1.111;
  localparam realtime RING_PERIOD   = 4.0;
  localparam realtime REQUEST_DELAY = 1.05;  // request path, constrained to one core period
  localparam realtime RESET_AFTER   = 1.3;   // ring reset assertion after the take
  localparam realtime RESET_HOLD    = 32.0;
  localparam int      TRIES         = 24;

  // CLOCKS AND RESETS
  // The low phase of ring_clk can be stretched once, which places the next
  // take at any phase of core_clk.
  logic    core_clk     = 1'b0;
  logic    ring_clk     = 1'b0;
  logic    core_rst_n   = 1'b0;
  logic    ring_rst_n   = 1'b0;
  realtime ring_stretch = 0;
  realtime core_edge    = 0;

  initial begin
    #0.25;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #1.37;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2 + ring_stretch);
      ring_stretch = 0;
    end
  end

  always @(posedge core_clk) core_edge = $realtime;

  // INPUTS
  logic         setup_valid     = 1'b0;
  logic [511:0] setup_data      = '0;
  logic         rast_prim_ready = 1'b1;
  logic [199:0] rast_quad_data  = '0;
  logic [127:0] rast_walk_data  = '0;
  logic         rast_halt_ack   = 1'b0;
  logic         disp_credit     = 1'b0;
  logic [3:0]   ret_shade_valid = '0;
  logic [31:0]  ret_shade_tag   = '0;
  logic [3:0]   ret_blend_valid = '0;
  logic [31:0]  ret_blend_tag   = '0;
  logic         hub_tx_tready   = 1'b1;
  logic         hub_rx_tvalid   = 1'b0;
  logic [127:0] hub_rx_tdata    = '0;
  logic         hub_rx_tlast    = 1'b0;
  logic         fe_cmd_valid    = 1'b0;
  logic [1:0]   fe_cmd          = '0;
  logic         ring_in_valid   = 1'b0;
  logic [31:0]  ring_in_data    = '0;
  logic         scan_en         = 1'b0;
  logic [15:0]  scan_in         = '0;

  // OUTPUTS AND THE INSTANCE
  `include "tests/rpc_outputs.svh"

  // DELAYED REQUEST
  // The request reaches the core synchronizer REQUEST_DELAY after the ring
  // node changes it, while the access word arrives at once. This is the
  // spread that the crossing's constraints allow.
  logic    request_late = 1'b0;
  realtime access_time  = 0;

  always @(dut.u_ring_node.req_q) request_late <= #(REQUEST_DELAY) dut.u_ring_node.req_q;

  // In Verilator a forced expression is evaluated only when the force runs,
  // so the force is made again at every change.
  initial begin
    forever begin
      force dut.u_reg_file.u_req_sync.data_in = request_late;
      @(request_late);
    end
  end

  always @(posedge dut.u_reg_file.core_ack) access_time = $realtime;

  // CHECKS
  // The fatal stop gives the run a nonzero exit status.
  task automatic fail(input string message);
    $display("CROSSING FAIL %s", message);
    $fatal(1);
  endtask

  function automatic realtime wrap(realtime value, realtime period);
    return value - period * $floor(value / period);
  endfunction

  // RING ACCESS
  // A read or write of this node, sent again while the node answers busy.
  task automatic ring_access(input bit write, input bit [15:0] data, output bit [31:0] response);
    int waited;
    for (int attempt = 0; attempt < 8; attempt++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = {1'b0, write, 6'd0, 8'h0A, data};
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      waited = 0;
      while (ring_out_valid !== 1'b1) begin
        @(negedge ring_clk);
        waited++;
        if (waited > 40) fail($sformatf("no response to the ring word %08h", ring_in_data));
      end
      response = ring_out_data;
      if (response != 32'hC00A_0001) return;
    end
    fail("the node answered busy eight times");
  endtask

  // TRIES
  // Each try writes SCRATCH with the take at another phase of core_clk and
  // asserts the ring reset RESET_AFTER later. The write reached the core
  // domain, so SCRATCH must hold it once the ring reset ends, also where the
  // core's access edge falls after the first ring edge in reset.
  initial begin
    bit [31:0] response;
    bit [15:0] previous;
    realtime   take;
    realtime   edge_after;
    int        late;

    #0.1;
    repeat (8) @(posedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    late = 0;
    for (int k = 0; k < TRIES; k++) begin
      previous = 16'h1000 + 16'(k);
      ring_access(1'b1, previous, response);
      if (response != {16'h800A, previous})
        fail($sformatf("try %0d: write of %04h answered %08h", k, previous, response));

      // place the take at phase k of core_clk, once the acknowledge has dropped
      repeat (6) @(posedge ring_clk);
      ring_stretch = wrap(k * CORE_PERIOD / TRIES - ($realtime + RING_PERIOD - core_edge), CORE_PERIOD);
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = 32'h400A_5AA5;
      @(posedge ring_clk);
      take = $realtime;
      #(RESET_AFTER - 0.1);
      if (ring_out_valid !== 1'b0) fail($sformatf("try %0d: the node answered %08h to the write", k, ring_out_data));
      #0.1;
      ring_in_valid = 1'b0;
      ring_rst_n    = 1'b0;
      #(RESET_HOLD);
      ring_rst_n = 1'b1;
      repeat (4) @(posedge ring_clk);

      if (access_time <= take) fail($sformatf("try %0d: the write did not reach the core domain", k));
      edge_after = access_time - take;
      if (edge_after > RING_PERIOD) late++;
      ring_access(1'b0, 16'h0000, response);
      if (response != 32'h800A_5AA5)
        fail($sformatf("try %0d: SCRATCH read %08h after a ring reset, expected 800a5aa5 (access edge %0.3f ns after the take)",
                       k, response, edge_after));
    end

    $display("crossing: %0d tries, %0d with the core's access edge after the first ring edge in reset", TRIES, late);
    if (late == 0) fail("no try placed the core's access edge after the first ring edge in reset");
    $display("CROSSING PASS");
    $finish;
  end

  initial begin
    #20000;
    fail("the tries did not end within 20 us");
  end

endmodule
