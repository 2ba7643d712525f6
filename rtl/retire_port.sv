// East port registers for retire tags and their per-slot decode.
module retire_port
  import rpc_pkg::*;
#(
  parameter  int SB_ENTRIES = 61,
  localparam int SB_SLOTS   = SB_ENTRIES + SB_HOLD
)(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic [LANES-1:0]      ret_shade_valid,
  input  logic [LANES*TAG_W-1:0] ret_shade_tag,
  input  logic [LANES-1:0]      ret_blend_valid,
  input  logic [LANES*TAG_W-1:0] ret_blend_tag,

  input  logic [SB_SLOTS-1:0]   allocated,
  output logic [SB_SLOTS*3-1:0] shade_add,
  output logic [SB_SLOTS*3-1:0] blend_add,
  output logic [3:0]            error_count,
  output logic                  busy
);

  // PORT REGISTERS
  // Tags 0 to 3 are shade tags and 4 to 7 blend tags.
  localparam int TAGS = 2 * LANES;

  logic [TAGS-1:0]  valid_in;
  logic [TAG_W-1:0] tag_in [TAGS];
  logic [TAGS-1:0]  valid_q;
  logic [TAG_W-1:0] tag_q [TAGS];

  always_comb begin
    valid_in = {ret_blend_valid, ret_shade_valid};
    for (int i = 0; i < LANES; i++) begin
      tag_in[i]         = ret_shade_tag[i*TAG_W +: TAG_W];
      tag_in[LANES + i] = ret_blend_tag[i*TAG_W +: TAG_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_in;
    end
  end

  for (genvar i = 0; i < TAGS; i++) begin : g_tag
    logic             tag_clk;
    logic [TAG_W-1:0] held_q;

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (valid_in[i]),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      held_q <= tag_in[i];
    end

    assign tag_q[i] = held_q;
  end

  // DECODE
  logic [SB_SLOTS-1:0] hit [TAGS];
  logic [TAGS-1:0]     counted;
  logic [2:0]          shade_sum [SB_SLOTS];
  logic [2:0]          blend_sum [SB_SLOTS];
  logic [3:0]          error_sum;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      for (int s = 0; s < SB_SLOTS; s++) begin
        hit[i][s] = valid_q[i] & (tag_q[i] == TAG_W'(s)) & allocated[s];
      end
      counted[i] = |hit[i];
    end
    for (int s = 0; s < SB_SLOTS; s++) begin
      shade_sum[s] = '0;
      blend_sum[s] = '0;
      for (int i = 0; i < LANES; i++) begin
        shade_sum[s] = shade_sum[s] + {2'b00, hit[i][s]};
        blend_sum[s] = blend_sum[s] + {2'b00, hit[LANES + i][s]};
      end
    end
    error_sum = '0;
    for (int i = 0; i < TAGS; i++) begin
      error_sum = error_sum + {3'b000, valid_q[i] & ~counted[i]};
    end
  end

  // PER-SLOT INCREMENTS
  logic add_nonzero_q;
  logic add_clk;

  clock_gate u_add_gate (
    .clk         (clk),
    .enable      (~rst_n | (|valid_q) | add_nonzero_q),
    .test_enable (test_enable),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    if (!rst_n) begin
      shade_add     <= '0;
      blend_add     <= '0;
      error_count   <= '0;
      add_nonzero_q <= 1'b0;
    end else begin
      for (int s = 0; s < SB_SLOTS; s++) begin
        shade_add[s*3 +: 3] <= shade_sum[s];
        blend_add[s*3 +: 3] <= blend_sum[s];
      end
      error_count   <= error_sum;
      add_nonzero_q <= |valid_q;
    end
  end

  assign busy = (|valid_q) | add_nonzero_q;

endmodule
