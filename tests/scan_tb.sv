// Shift test of every scan chain in the layout netlist.
`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int MARGIN = 16;

  function automatic int longest_chain();
    int longest = 0;
    for (int k = 0; k < CHAIN_COUNT; k++) longest = CHAIN_LENGTH[k] > longest ? CHAIN_LENGTH[k] : longest;
    return longest;
  endfunction

  localparam int WINDOW = longest_chain() + MARGIN;
  localparam int SHIFTS = 3 * WINDOW;

  // CLOCKS, RESETS AND INPUTS
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         setup_valid = 1'b0;
  logic [511:0] setup_data = '0;
  logic         rast_prim_ready = 1'b0;
  logic [199:0] rast_quad_data = '0;
  logic [127:0] rast_walk_data = '0;
  logic         rast_halt_ack = 1'b0;
  logic         disp_credit = 1'b0;
  logic [3:0]   ret_shade_valid = '0;
  logic [31:0]  ret_shade_tag = '0;
  logic [3:0]   ret_blend_valid = '0;
  logic [31:0]  ret_blend_tag = '0;
  logic         hub_tx_tready = 1'b0;
  logic         hub_rx_tvalid = 1'b0;
  logic [127:0] hub_rx_tdata = '0;
  logic         hub_rx_tlast = 1'b0;
  logic         fe_cmd_valid = 1'b0;
  logic [1:0]   fe_cmd = '0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;

  // OUTPUTS AND THE INSTANCE
  `include "tests/rpc_outputs.svh"

  // SHIFT CLOCKS
  // Both clocks shift at 100 MHz and in phase, so one loop drives every chain.
  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  // PATTERNS
  // Alternating ones and zeros fill the chain, a single one walks through it, and random bits follow.
  bit sent     [CHAIN_COUNT][SHIFTS];
  bit received [CHAIN_COUNT][SHIFTS];

  function automatic bit pattern(int chain, int cycle);
    if (cycle < WINDOW) return bit'((cycle + chain) % 2);
    if (cycle < 2 * WINDOW) return cycle == WINDOW + chain;
    return bit'($urandom);
  endfunction

  // A bit driven before edge c leaves the chain after edge c + length - 1 and is read before edge
  // c + length, so a chain of length L repeats the input L cycles later, inverted if its path inverts.
  function automatic int mismatches(int chain, int delay, int first);
    int count = 0;
    for (int cycle = first; cycle < SHIFTS; cycle++) begin
      if (cycle >= delay && received[chain][cycle] != (sent[chain][cycle - delay] ^ CHAIN_INVERTS[chain])) count++;
    end
    return count;
  endfunction

  initial begin
    int failed, flops;
    failed = 0;
    flops = 0;

    // SHIFT
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      @(negedge core_clk);
      for (int k = 0; k < CHAIN_COUNT; k++) begin
        received[k][cycle] = scan_out[k];
        sent[k][cycle] = pattern(k, cycle);
        scan_in[k] = sent[k][cycle];
      end
    end

    // COMPARE
    // The delay is also measured on its own, as the only delay up to WINDOW at which the walking one
    // and the random bits come out unchanged.
    $display("chain  flops  inverts  measured  errors  result");
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      int measured, candidates, errors;
      measured = -1;
      candidates = 0;
      errors = mismatches(k, CHAIN_LENGTH[k], CHAIN_LENGTH[k]);
      for (int delay = 1; delay <= WINDOW; delay++) begin
        if (mismatches(k, delay, WINDOW + delay) == 0) begin
          measured = delay;
          candidates++;
        end
      end
      if (candidates != 1) measured = -1;
      flops += CHAIN_LENGTH[k];
      if (errors != 0 || measured != CHAIN_LENGTH[k]) failed++;
      $display("%5d  %5d  %7d  %8d  %6d  %s", k, CHAIN_LENGTH[k], CHAIN_INVERTS[k], measured, errors,
               errors == 0 && measured == CHAIN_LENGTH[k] ? "pass" : "FAIL");
    end
    $display("scan: %0d chains, %0d flops, %0d shifts, %0d chains failed", CHAIN_COUNT, flops, SHIFTS, failed);
    if (failed != 0) $fatal(1, "scan: %0d chains failed", failed);
    $finish;
  end

endmodule
