// Pass-or-hold decision, consistency check, halt control and walk snapshot.
module halt_unit
  import rpc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  // BLOCK CONTROL
  input  logic                      run_start,
  input  logic                      halt_request,
  input  logic                      clear,

  // PORT REGISTERS
  input  logic [QUAD_W-1:0]         lanes,
  input  logic [WALK_W-1:0]         walk,

  // WALK FRONT AND ISSUE-ORDER HEADS
  input  logic                      front_valid,
  input  logic [TAG_W-1:0]          front_tag,
  input  logic [KEY_W-1:0]          front_key,
  input  logic                      front_partial,
  // The interlock and new-tile terms are kept for the tile-boundary halt of
  // the ECO revision, which reads them in the pass decision.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      front_interlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES*TAG_W-1:0]    head_tags,
  input  logic [LANES-1:0]          head_queued,

  // SNAPSHOT FROM A RESTORE
  input  logic                      snapshot_load,
  input  logic [WALK_W-1:0]         snapshot_data,

  // DECISION
  output logic                      group_valid,
  output logic [LANES-1:0]          lane_send,
  output logic [2:0]                pop_count,
  output logic                      front_load,
  output logic                      front_next_valid,
  output logic [TAG_W-1:0]          front_next_tag,
  output logic [KEY_W-1:0]          front_next_key,
  output logic                      front_next_partial,
  output logic                      front_next_interlock,
  output logic [LANES-1:0]          delta_valid,
  output logic [LANES*TAG_W-1:0]    delta_tag,
  output logic [LANES-1:0]          delta_emit,
  output logic [LANES-1:0]          delta_last,
  output logic [LANES-1:0]          delta_interlock,
  output logic [LANES*COORD_W-1:0]  delta_x,
  output logic [LANES*COORD_W-1:0]  delta_y,

  // HALT AND STATUS
  output logic                      walk_error,
  output logic                      halt_next,
  output logic                      rast_halt,
  output logic [WALK_W-1:0]         snapshot
);

  // LANE FIELDS
  logic [LANES-1:0]         lane_valid;
  logic [LANES-1:0]         lane_last;
  logic [LANES-1:0]         lane_covered;
  logic [TAG_W-1:0]         lane_tag [LANES];
  logic [COORD_W-1:0]       lane_x [LANES];
  logic [COORD_W-1:0]       lane_y [LANES];
  logic [KEY_W-1:0]         lane_key [LANES];
  logic [TAG_W-1:0]         head [LANES];

  (* keep *) logic [LANES-1:0] lane_interlock;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_last[i]      = lanes[i*LANE_W + LANE_LAST];
      lane_interlock[i] = lanes[i*LANE_W + LANE_INTERLOCK];
      lane_tag[i]       = lanes[i*LANE_W + LANE_TAG +: TAG_W];
      lane_x[i]         = lanes[i*LANE_W + LANE_X +: COORD_W];
      lane_y[i]         = lanes[i*LANE_W + LANE_Y +: COORD_W];
      lane_covered[i]   = |lanes[i*LANE_W + LANE_COVER +: COVER_W];
      lane_key[i]       = walk_key(lane_x[i], lane_y[i]);
      head[i]           = head_tags[i*TAG_W +: TAG_W];
    end
  end

  // Valid lanes count only up to the first invalid one.
  always_comb begin
    logic run;
    run = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      run           = run & lanes[i*LANE_W + LANE_VALID];
      lane_valid[i] = run;
    end
  end

  assign group_valid = lane_valid[0];

  // PASS DECISION
  // The pass bits have one flop per lane, so that each stays a net of its own
  // through synthesis for the ECO revision. Starts are counted from a flop of
  // their own, because a lane passed only in a halt never starts a primitive
  // and the ECO must not lengthen the FIFO pop path.
  logic [LANES-1:0] pass_enable_q;
  logic pop_enable_q;
  logic halt_pending_q;
  logic rast_halt_q;

  (* keep *) logic [LANES-1:0] lane_pass;

  assign lane_pass = pass_enable_q;

  logic [LANES-1:0] passed;
  logic [LANES-1:0] popped;

  assign passed = lane_pass & lane_valid;
  assign popped = {LANES{pop_enable_q}} & lane_valid;

  // CONSISTENCY CHECK
  logic [LANES-1:0]   continuing;
  logic [LANES-1:0]   starting;
  logic [2:0]         start_rank [LANES];
  logic [LANES-1:0]   expect_valid;
  logic [TAG_W-1:0]   expect_tag [LANES];
  logic [KEY_W-1:0]   previous_key [LANES];
  logic [LANES-1:0]   key_rising;
  logic [LANES-1:0]   lane_ok;

  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [LANES-1:0] new_tile;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    continuing[0] = front_partial;
    for (int i = 1; i < LANES; i++) begin
      continuing[i] = ~lane_last[i-1];
    end
    starting = ~continuing;
  end

  always_comb begin
    start_rank[0] = 3'd0;
    for (int i = 1; i < LANES; i++) begin
      start_rank[i] = start_rank[i-1] + {2'b00, popped[i-1] & starting[i-1]};
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (starting[i]) begin
        expect_valid[i] = head_queued[start_rank[i][1:0]];
        expect_tag[i]   = head[start_rank[i][1:0]];
      end else if (i == 0) begin
        expect_valid[i] = front_valid;
        expect_tag[i]   = front_tag;
      end else begin
        expect_valid[i] = expect_valid[i-1];
        expect_tag[i]   = expect_tag[i-1];
      end
    end
  end

  always_comb begin
    previous_key[0] = front_key;
    for (int i = 1; i < LANES; i++) begin
      previous_key[i] = lane_key[i-1];
    end
    for (int i = 0; i < LANES; i++) begin
      key_rising[i] = lane_key[i] > previous_key[i];
      new_tile[i]   = lane_key[i][KEY_W-1:4] != previous_key[i][KEY_W-1:4];
      lane_ok[i]    = expect_valid[i]
                    & (lane_tag[i] == expect_tag[i])
                    & (starting[i] | key_rising[i])
                    & (lane_covered[i] | (starting[i] & lane_last[i]));
    end
  end

  logic group_fail;

  assign group_fail = |(passed & ~lane_ok);

  // SCOREBOARD UPDATE
  always_comb begin
    pop_count = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      pop_count = pop_count + {2'b00, popped[i] & starting[i] & expect_valid[i]};
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      delta_valid[i]                    = passed[i] & expect_valid[i];
      delta_tag[i*TAG_W +: TAG_W]       = expect_tag[i];
      delta_emit[i]                     = lane_covered[i];
      delta_last[i]                     = lane_last[i];
      delta_interlock[i]                = lane_interlock[i];
      delta_x[i*COORD_W +: COORD_W]     = lane_x[i];
      delta_y[i*COORD_W +: COORD_W]     = lane_y[i];
    end
  end

  assign lane_send = passed & lane_covered;

  // The last passed lane becomes the walk front.
  always_comb begin
    front_load           = |passed;
    front_next_valid     = 1'b0;
    front_next_tag       = '0;
    front_next_key       = '0;
    front_next_partial   = 1'b0;
    front_next_interlock = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (passed[i]) begin
        front_next_valid     = expect_valid[i];
        front_next_tag       = expect_tag[i];
        front_next_key       = lane_key[i];
        front_next_partial   = ~lane_last[i];
        front_next_interlock = lane_interlock[i];
      end
    end
  end

  // HALT CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n || clear || halt_request) begin
      pass_enable_q <= '0;
      pop_enable_q  <= 1'b0;
    end else if (run_start) begin
      pass_enable_q <= '1;
      pop_enable_q  <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      halt_pending_q <= 1'b0;
    end else if (halt_request) begin
      halt_pending_q <= 1'b1;
    end
  end

  assign halt_next = ~run_start & (rast_halt_q | halt_pending_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rast_halt_q <= 1'b1;
    end else begin
      rast_halt_q <= halt_next;
    end
  end

  assign rast_halt = rast_halt_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_error <= 1'b0;
    end else begin
      walk_error <= group_fail;
    end
  end

  // SNAPSHOT
  logic snapshot_enable;
  logic snapshot_clk;
  logic snapshot_take;
  logic [WALK_W-1:0] snapshot_q;

  assign snapshot_take   = front_load & front_next_partial;
  assign snapshot_enable = ~rst_n | clear | snapshot_load | snapshot_take;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_enable),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n || clear) begin
      snapshot_q <= '0;
    end else if (snapshot_load) begin
      snapshot_q <= snapshot_data;
    end else begin
      snapshot_q <= walk;
    end
  end

  assign snapshot = snapshot_q;

endmodule
