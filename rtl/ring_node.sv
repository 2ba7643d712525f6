// Register ring node on ring_clk and the ring side of the crossing.
module ring_node
  import rpc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // RING
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // CROSSING
  input  logic         core_running,
  output logic         ring_req,
  output logic         ring_write,
  output logic [7:0]   ring_addr,
  output logic [15:0]  ring_data,
  input  logic         core_ack,
  input  logic         core_error,
  input  logic [15:0]  core_data
);

  // SYNCHRONIZERS
  logic core_running_sync;
  logic ack_sync;

  sync_bit u_running_sync (
    .clk      (clk),
    .data_in  (core_running),
    .data_out (core_running_sync)
  );

  sync_bit u_ack_sync (
    .clk      (clk),
    .data_in  (core_ack),
    .data_out (ack_sync)
  );

  // INCOMING WORD
  logic [1:0]  in_kind;
  logic [5:0]  in_hop;
  logic [7:0]  in_addr;
  logic        in_request;
  logic        forward;
  logic        take;

  assign in_kind    = ring_in_data[31:30];
  assign in_hop     = ring_in_data[29:24];
  assign in_addr    = ring_in_data[23:16];
  assign in_request = ~in_kind[1];
  assign forward    = ring_in_valid & (~in_request | (in_hop != 6'd0));
  assign take       = ring_in_valid & in_request & (in_hop == 6'd0);

  // ACCESS
  // An access stays open until its response has left and the core has
  // dropped its acknowledge.
  logic        req_q;
  logic        response_valid_q;
  logic [31:0] response_q;
  logic        open;
  logic        start;
  logic        answer_now;
  logic [31:0] answer_word;
  logic        send_response;

  assign open          = req_q | response_valid_q | ack_sync;
  assign start         = take & core_running_sync & ~open;
  assign answer_now    = take & ~start;
  assign answer_word   = {RING_ERROR, 6'd0, in_addr, core_running_sync ? RING_BUSY : RING_IN_RESET};
  assign send_response = response_valid_q & ~forward & ~answer_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else if (start) begin
      req_q <= 1'b1;
    end else if (req_q && (ack_sync || !core_running_sync)) begin
      req_q <= 1'b0;
    end
  end

  // The access word has no reset, because the core domain can still be
  // sampling it after a ring reset has dropped the request.
  always_ff @(posedge clk) begin
    if (start) begin
      ring_write <= in_kind == RING_WRITE;
      ring_addr  <= in_addr;
      ring_data  <= ring_in_data[15:0];
    end
  end

  assign ring_req = req_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
      response_q       <= '0;
    end else if (req_q && !core_running_sync) begin
      response_valid_q <= 1'b1;
      response_q       <= {RING_ERROR, 6'd0, ring_addr, RING_IN_RESET};
    end else if (req_q && ack_sync) begin
      response_valid_q <= 1'b1;
      response_q       <= {core_error ? RING_ERROR : RING_RESPONSE, 6'd0, ring_addr, core_data};
    end else if (send_response) begin
      response_valid_q <= 1'b0;
    end
  end

  // OUTGOING WORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= forward | answer_now | send_response;
      if (forward) begin
        ring_out_data <= in_request ? {in_kind, in_hop - 6'd1, ring_in_data[23:0]} : ring_in_data;
      end else if (answer_now) begin
        ring_out_data <= answer_word;
      end else if (send_response) begin
        ring_out_data <= response_q;
      end
    end
  end

endmodule
