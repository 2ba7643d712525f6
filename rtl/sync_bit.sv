// Two-flop synchronizer for one level signal from another clock domain.
module sync_bit (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // The first stage feeds only the second, and neither has a reset, so the
  // pair stays out of the reset network and the scan chains.
  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    first_q  <= data_in;
    second_q <= first_q;
  end

  assign data_out = second_q;

endmodule
