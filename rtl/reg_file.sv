// Control and status registers and the core side of the ring crossing.
module reg_file
  import rpc_pkg::*;
#(
  parameter  int SB_ENTRIES = 61,
  localparam int SB_SLOTS   = SB_ENTRIES + SB_HOLD
)(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // RING CROSSING
  input  logic         ring_req,
  input  logic         ring_write,
  input  logic [7:0]   ring_addr,
  input  logic [15:0]  ring_data,
  output logic         core_ack,
  output logic         core_error,
  output logic [15:0]  core_data,

  // STATUS
  input  logic [2:0]   state,
  input  logic [7:0]   queue_count,
  input  logic [7:0]   free_count,

  // EVENTS
  input  logic [3:0]   tag_errors,
  input  logic         walk_error,
  input  logic         stream_error,
  input  logic         command_error,
  input  logic         save_event,
  input  logic         restore_event
);

  // CROSSING
  logic req_sync;

  sync_bit u_req_sync (
    .clk      (clk),
    .data_in  (ring_req),
    .data_out (req_sync)
  );

  logic ack_q;
  logic access;

  assign access = req_sync & ~ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= req_sync;
    end
  end

  assign core_ack = ack_q;

  // REVISION FIELD
  logic [3:0] metal_revision_bits;

  metal_revision u_revision (
    .revision (metal_revision_bits)
  );

  // REGISTERS
  logic [15:0] err_tag_q;
  logic [15:0] err_walk_q;
  logic [15:0] err_stream_q;
  logic [15:0] err_cmd_q;
  logic [15:0] save_count_q;
  logic [15:0] restore_count_q;
  logic [15:0] scratch_q;

  logic [15:0] read_value;
  logic        known;
  logic        writable;

  always_comb begin
    read_value = '0;
    known      = 1'b1;
    writable   = 1'b0;
    case (ring_addr)
      REG_ID:            read_value = {BLOCK_ID[15:4], metal_revision_bits};
      REG_STATE:         read_value = {13'd0, state};
      REG_QUEUE_COUNT:   read_value = {8'd0, queue_count};
      REG_FREE_SLOTS:    read_value = {8'd0, free_count};
      REG_ERR_TAG: begin
        read_value = err_tag_q;
        writable   = 1'b1;
      end
      REG_ERR_WALK: begin
        read_value = err_walk_q;
        writable   = 1'b1;
      end
      REG_ERR_STREAM: begin
        read_value = err_stream_q;
        writable   = 1'b1;
      end
      REG_ERR_CMD: begin
        read_value = err_cmd_q;
        writable   = 1'b1;
      end
      REG_SAVE_COUNT:    read_value = save_count_q;
      REG_RESTORE_COUNT: read_value = restore_count_q;
      REG_SCRATCH: begin
        read_value = scratch_q;
        writable   = 1'b1;
      end
      REG_PARAM:         read_value = {8'(SB_SLOTS), 8'(SB_ENTRIES)};
      default:           known = 1'b0;
    endcase
  end

  logic write_ok;
  logic bad;

  assign bad      = ~known | (ring_write & ~writable);
  assign write_ok = access & ring_write & ~bad;

  logic response_clk;

  // The response register has no reset and loads only out of reset, because
  // the ring node can read it under its acknowledge synchronizer while the
  // core domain enters reset. The counters ignore an access in reset, since
  // their own reset holds them.
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access & rst_n),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    core_error <= bad;
    if (bad) begin
      core_data <= RING_BAD_ADDR;
    end else if (ring_write) begin
      core_data <= ring_data;
    end else begin
      core_data <= read_value;
    end
  end

  // COUNTERS
  logic        clear_tag;
  logic        clear_walk;
  logic        clear_stream;
  logic        clear_cmd;
  logic [16:0] tag_sum;
  logic        counter_clk;

  assign clear_tag    = write_ok & (ring_addr == REG_ERR_TAG);
  assign clear_walk   = write_ok & (ring_addr == REG_ERR_WALK);
  assign clear_stream = write_ok & (ring_addr == REG_ERR_STREAM);
  assign clear_cmd    = write_ok & (ring_addr == REG_ERR_CMD);
  assign tag_sum      = {1'b0, err_tag_q} + {13'd0, tag_errors};

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (~rst_n | write_ok | (|tag_errors) | walk_error | stream_error | command_error | save_event | restore_event),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      err_tag_q       <= '0;
      err_walk_q      <= '0;
      err_stream_q    <= '0;
      err_cmd_q       <= '0;
      save_count_q    <= '0;
      restore_count_q <= '0;
      scratch_q       <= '0;
    end else begin
      if (clear_tag) begin
        err_tag_q <= '0;
      end else if (tag_sum[16]) begin
        err_tag_q <= 16'hFFFF;
      end else begin
        err_tag_q <= tag_sum[15:0];
      end

      if (clear_walk) begin
        err_walk_q <= '0;
      end else if (walk_error && err_walk_q != 16'hFFFF) begin
        err_walk_q <= err_walk_q + 16'd1;
      end

      if (clear_stream) begin
        err_stream_q <= '0;
      end else if (stream_error && err_stream_q != 16'hFFFF) begin
        err_stream_q <= err_stream_q + 16'd1;
      end

      if (clear_cmd) begin
        err_cmd_q <= '0;
      end else if (command_error && err_cmd_q != 16'hFFFF) begin
        err_cmd_q <= err_cmd_q + 16'd1;
      end

      if (save_event) begin
        save_count_q <= save_count_q + 16'd1;
      end

      if (restore_event) begin
        restore_count_q <= restore_count_q + 16'd1;
      end

      if (write_ok && ring_addr == REG_SCRATCH) begin
        scratch_q <= ring_data;
      end
    end
  end

endmodule
