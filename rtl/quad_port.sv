// West port registers for the quad lanes, walk state and halt acknowledge.
module quad_port
  import rpc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic [QUAD_W-1:0] rast_quad_data,
  input  logic [WALK_W-1:0] rast_walk_data,
  input  logic              rast_halt_ack,

  output logic [QUAD_W-1:0] lanes,
  output logic [WALK_W-1:0] walk,
  output logic              halt_ack,
  output logic              busy
);

  // VALID BITS AND ACKNOWLEDGE
  logic [LANES-1:0] valid_q;
  logic             halt_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q    <= '0;
      halt_ack_q <= 1'b0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        valid_q[i] <= rast_quad_data[i*LANE_W + LANE_VALID];
      end
      halt_ack_q <= rast_halt_ack;
    end
  end

  // LANE AND WALK DATA
  // Lane 0 valid marks a group, so it enables the data clock straight from the pin.
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (rast_quad_data[LANE_VALID]),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  logic [LANE_W-2:0] data_q [LANES];
  logic [WALK_W-1:0] walk_q;

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < LANES; i++) begin
      data_q[i] <= rast_quad_data[i*LANE_W + 1 +: LANE_W-1];
    end
    walk_q <= rast_walk_data;
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lanes[i*LANE_W +: LANE_W] = {data_q[i], valid_q[i]};
    end
  end

  assign walk     = walk_q;
  assign halt_ack = halt_ack_q;
  // Lanes above an invalid lane 0 carry no group, so only lane 0 shows activity.
  assign busy     = valid_q[0];

endmodule
