// East output lane registers and credit return to the rasterizer.
module dispatch_port
  import rpc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic [QUAD_W-1:0] lanes,
  input  logic [LANES-1:0]  lane_send,
  input  logic              group_valid,
  input  logic              disp_credit,

  output logic [QUAD_W-1:0] disp_quad_data,
  output logic [1:0]        rast_credit,
  output logic              busy
);

  // OUTPUT LANES
  logic              sent_q;
  logic              lane_clk;
  logic [QUAD_W-1:0] lanes_q;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (~rst_n | group_valid | sent_q),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      lanes_q <= '0;
      sent_q  <= 1'b0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        lanes_q[i*LANE_W +: LANE_W] <= lane_send[i] ? lanes[i*LANE_W +: LANE_W] : '0;
      end
      sent_q <= |lane_send;
    end
  end

  assign disp_quad_data = lanes_q;

  // CREDITS
  // A group that sends nothing to dispatch gets its credit back from here.
  logic       credit_in_q;
  logic [1:0] credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
      credit_q    <= 2'd0;
    end else begin
      credit_in_q <= disp_credit;
      credit_q    <= {1'b0, credit_in_q} + {1'b0, group_valid & ~(|lane_send)};
    end
  end

  assign rast_credit = credit_q;
  assign busy        = sent_q;

endmodule
