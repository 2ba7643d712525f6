// Primitive queue: setup register, queue SRAMs, issue skid and rasterizer offer.
module prim_queue
  import rpc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  clear,

  // SETUP
  input  logic                  setup_valid,
  input  logic [RECORD_W-1:0]   setup_data,
  output logic                  setup_ready,

  // RASTERIZER OFFER
  output logic                  rast_prim_valid,
  output logic [RECORD_W-1:0]   rast_prim_data,
  output logic [TAG_W-1:0]      rast_prim_tag,
  output logic                  rast_prim_resume,
  output logic [WALK_W-1:0]     rast_resume_data,
  input  logic                  rast_prim_ready,

  // BLOCK CONTROL
  input  logic                  issue_enable,
  input  logic                  halt_request,
  input  logic                  withdraw,

  // SCOREBOARD
  input  logic                  alloc_valid,
  input  logic [TAG_W-1:0]      alloc_tag,
  output logic                  alloc_take,
  output logic                  alloc_may_take,
  input  logic [TAG_W-1:0]      replay_tag,
  output logic                  replay_take,
  output logic                  issue_push,
  output logic [TAG_W-1:0]      issue_tag,
  output logic                  release_valid,
  output logic [TAG_W-1:0]      release_tag,
  input  logic [2:0]            done_count,

  // RESTORE
  input  logic                  restore_write,
  input  logic [1:0]            restore_part,
  input  logic [QADDR_W-1:0]    restore_addr,
  input  logic [BEAT_W-1:0]     restore_data,
  input  logic                  restore_commit,
  input  logic [7:0]            restore_records,
  input  logic [7:0]            restore_entries,
  input  logic                  restore_resume,
  input  logic [WALK_W-1:0]     snapshot,
  output logic                  replay_idle,

  // SAVE
  input  logic                  save_read,
  input  logic [1:0]            save_part,
  input  logic [QADDR_W-1:0]    save_addr,
  output logic [RECORD_W-1:0]   queue_data,
  output logic [QADDR_W-1:0]    release_addr,
  output logic [7:0]            queue_count
);

  // INPUT REGISTER
  logic                 in_valid_q;
  logic                 in_ready_q;
  logic [RECORD_W-1:0]  in_data_q;
  logic                 setup_ready_q;
  logic                 in_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      in_valid_q <= setup_valid;
      in_ready_q <= setup_ready_q;
    end
  end

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (setup_ready_q),
    .test_enable (test_enable),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data_q <= setup_data;
  end

  logic in_write;

  assign in_write = in_valid_q & in_ready_q;

  // POINTERS
  logic [QPTR_W-1:0] write_ptr_q;
  logic [QPTR_W-1:0] issue_ptr_q;
  logic [QPTR_W-1:0] release_ptr_q;
  logic [QPTR_W-1:0] held;

  assign held = write_ptr_q - release_ptr_q;

  // Records written, one in the input register and one that may cross the
  // port in this cycle must all fit before setup_ready is raised again.
  logic [QPTR_W:0] committed;

  assign committed = {1'b0, held} + {{QPTR_W{1'b0}}, in_write} + {{QPTR_W{1'b0}}, setup_ready_q};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      setup_ready_q <= 1'b0;
    end else begin
      setup_ready_q <= issue_enable & ~halt_request & (committed < (QPTR_W+1)'(QUEUE_DEPTH));
    end
  end

  assign setup_ready = setup_ready_q;

  // SKID AND OFFER
  logic                 read_valid_q;
  logic                 skid_valid_q;
  logic [RECORD_W-1:0]  skid_data_q;
  logic                 offer_valid_q;
  logic [RECORD_W-1:0]  offer_data_q;
  logic [TAG_W-1:0]     offer_tag_q;
  logic                 offer_resume_q;
  logic [WALK_W-1:0]    offer_resume_data_q;
  logic                 offer_replay_q;
  logic [7:0]           replay_move_left_q;
  logic [7:0]           replay_fire_left_q;
  logic                 resume_pending_q;

  logic                 fire;
  logic                 offer_free;
  logic                 replaying;
  logic                 tag_ready;
  logic                 may_move;
  logic                 move;
  logic                 skid_free;
  logic                 read_to_offer;
  logic                 read_to_skid;
  logic                 issue_read;

  assign fire          = offer_valid_q & rast_prim_ready;
  assign offer_free    = ~offer_valid_q | fire;
  assign replaying     = replay_move_left_q != 8'd0;
  assign tag_ready     = replaying | alloc_valid;
  assign may_move      = issue_enable & tag_ready & (skid_valid_q | read_valid_q);
  assign move          = may_move & offer_free;
  assign skid_free     = ~skid_valid_q | move;
  assign read_to_offer = move & ~skid_valid_q;
  assign read_to_skid  = read_valid_q & ~read_to_offer & skid_free;

  // A read may replace the held read data only when that data cannot be
  // stranded, which is decided without the ready input.
  assign issue_read = issue_enable & (issue_ptr_q != write_ptr_q) & ~(read_valid_q & skid_valid_q);

  assign alloc_take     = move & ~replaying;
  assign alloc_may_take = may_move & ~replaying;
  assign replay_take    = move & replaying;

  logic [RECORD_W-1:0] ram_data;

  always_ff @(posedge clk) begin
    if (!rst_n || clear || withdraw) begin
      read_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      read_valid_q <= issue_read | (read_valid_q & ~read_to_offer & ~read_to_skid);
      skid_valid_q <= (skid_valid_q & ~move) | read_to_skid;
    end
  end

  // The skid and offer gates open on every cycle in which a move could
  // happen, from registered state only. The ready input reaches the
  // registers as a hold select instead, because through the gate enable it
  // would have to arrive a clock-tree insertion earlier.
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (read_valid_q & (~skid_valid_q | (issue_enable & tag_ready))),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (read_to_skid) begin
      skid_data_q <= ram_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || withdraw) begin
      offer_valid_q <= 1'b0;
    end else if (move) begin
      offer_valid_q <= 1'b1;
    end else if (fire) begin
      offer_valid_q <= 1'b0;
    end
  end

  logic offer_clk;

  clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (~rst_n | clear | may_move),
    .test_enable (test_enable),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    if (!rst_n || clear) begin
      offer_data_q        <= '0;
      offer_tag_q         <= '0;
      offer_resume_q      <= 1'b0;
      offer_resume_data_q <= '0;
      offer_replay_q      <= 1'b0;
    end else if (move) begin
      offer_data_q        <= skid_valid_q ? skid_data_q : ram_data;
      offer_tag_q         <= replaying ? replay_tag : alloc_tag;
      offer_resume_q      <= resume_pending_q;
      offer_resume_data_q <= resume_pending_q ? snapshot : '0;
      offer_replay_q      <= replaying;
    end
  end

  assign rast_prim_valid  = offer_valid_q;
  assign rast_prim_data   = offer_data_q;
  assign rast_prim_tag    = offer_tag_q;
  assign rast_prim_resume = offer_resume_q;
  assign rast_resume_data = offer_resume_data_q;

  assign issue_push    = fire & ~offer_replay_q;
  assign issue_tag     = offer_tag_q;
  assign release_valid = withdraw & offer_valid_q & ~fire & ~offer_replay_q;
  assign release_tag   = offer_tag_q;

  // REPLAY OF RESTORED SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      replay_move_left_q <= '0;
      replay_fire_left_q <= '0;
      resume_pending_q   <= 1'b0;
    end else if (restore_commit) begin
      replay_move_left_q <= restore_entries;
      replay_fire_left_q <= restore_entries;
      resume_pending_q   <= restore_resume;
    end else begin
      if (replay_take) begin
        replay_move_left_q <= replay_move_left_q - 8'd1;
        resume_pending_q   <= 1'b0;
      end
      if (fire && offer_replay_q) begin
        replay_fire_left_q <= replay_fire_left_q - 8'd1;
      end
    end
  end

  assign replay_idle = replay_fire_left_q == 8'd0;

  // POINTER UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_ptr_q   <= '0;
      issue_ptr_q   <= '0;
      release_ptr_q <= '0;
    end else if (restore_commit) begin
      write_ptr_q   <= restore_records;
      issue_ptr_q   <= '0;
      release_ptr_q <= '0;
    end else begin
      if (in_write) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (issue_read) begin
        issue_ptr_q <= issue_ptr_q + 1'b1;
      end
      release_ptr_q <= release_ptr_q + QPTR_W'(done_count);
    end
  end

  assign release_addr = release_ptr_q[QADDR_W-1:0];
  assign queue_count  = held;

  // QUEUE SRAMS
  // SRAM k holds bits 64k+63 to 64k of every record. A restore or save beat
  // covers one pair of SRAMs.
  logic                 any_read;
  logic                 any_write;
  logic                 read_clk;
  logic                 write_clk;

  assign any_read  = issue_read | save_read;
  assign any_write = in_write | restore_write;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (any_read),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (any_write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  for (genvar k = 0; k < QUEUE_RAMS; k++) begin : g_ram
    logic               ram_read;
    logic               ram_write;
    logic [QADDR_W-1:0] ram_read_addr;
    logic [QADDR_W-1:0] ram_write_addr;
    logic [63:0]        ram_write_data;

    assign ram_read       = issue_read | (save_read & (save_part == 2'(k / 2)));
    assign ram_read_addr  = save_read ? save_addr : issue_ptr_q[QADDR_W-1:0];
    assign ram_write      = in_write | (restore_write & (restore_part == 2'(k / 2)));
    assign ram_write_addr = restore_write ? restore_addr : write_ptr_q[QADDR_W-1:0];
    assign ram_write_data = restore_write ? restore_data[(k % 2)*64 +: 64] : in_data_q[k*64 +: 64];

    queue_ram u_queue_ram (
      .read_clk     (read_clk),
      .write_clk    (write_clk),
      .read_enable  (ram_read),
      .read_addr    (ram_read_addr),
      .read_data    (ram_data[k*64 +: 64]),
      .write_enable (ram_write),
      .write_addr   (ram_write_addr),
      .write_data   (ram_write_data)
    );
  end

  assign queue_data = ram_data;

endmodule
