// Save and restore sequencer: stream format, staging buffer and restore checks.
module save_restore
  import rpc_pkg::*;
#(
  parameter  int SB_ENTRIES = 61,
  localparam int SB_SLOTS   = SB_ENTRIES + SB_HOLD
)(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  clear,

  // BLOCK CONTROL
  input  logic                  save_start,
  input  logic                  save_active,
  input  logic                  restore_start,
  input  logic                  restore_active,

  // SAVE STREAM
  output logic                  hub_tx_tvalid,
  output logic [BEAT_W-1:0]     hub_tx_tdata,
  output logic                  hub_tx_tlast,
  input  logic                  hub_tx_tready,

  // RESTORE STREAM
  input  logic                  hub_rx_tvalid,
  input  logic [BEAT_W-1:0]     hub_rx_tdata,
  input  logic                  hub_rx_tlast,
  output logic                  hub_rx_tready,

  // SAVE SOURCES
  input  logic [7:0]            queue_count,
  input  logic [QADDR_W-1:0]    release_addr,
  input  logic [RECORD_W-1:0]   queue_data,
  output logic                  save_read,
  output logic [1:0]            save_part,
  output logic [QADDR_W-1:0]    save_addr,
  input  logic [7:0]            entry_count,
  input  logic                  save_partial,
  input  logic [BEAT_W-1:0]     save_entry,
  output logic                  save_step,
  input  logic [WALK_W-1:0]     snapshot,
  output logic                  save_done,

  // RESTORE TARGETS
  output logic                  restore_write,
  output logic [1:0]            restore_part,
  output logic [QADDR_W-1:0]    restore_addr,
  output logic                  restore_entry,
  output logic                  restore_partial,
  output logic [BEAT_W-1:0]     restore_data,
  output logic                  snapshot_load,
  output logic                  restore_done,
  output logic                  restore_ok,
  output logic [7:0]            restore_records,
  output logic [7:0]            restore_entries,
  output logic                  restore_resume
);

  localparam int BEAT_COUNT_W = 10;

  typedef enum logic [2:0] {
    KIND_HEADER,
    KIND_QUEUE,
    KIND_ENTRY,
    KIND_SNAPSHOT,
    KIND_END
  } kind_t;

  // SEQUENCER CLOCK
  logic seq_clk;

  clock_gate u_seq_gate (
    .clk         (clk),
    .enable      (~rst_n | clear | save_start | save_active | restore_start | restore_active),
    .test_enable (test_enable),
    .gated_clk   (seq_clk)
  );

  // ==========================================================================
  // STAGING BUFFER
  // ==========================================================================
  // Even cycles write the staging buffer and odd cycles read it, because each
  // staging SRAM has a single port. Save and restore keep the same order.
  logic                     phase_q;
  logic [8:0]               stage_write_ptr_q;
  logic [8:0]               stage_read_ptr_q;
  logic [8:0]               stage_count;
  logic                     stage_full;
  logic                     stage_write;
  logic                     stage_read;
  logic                     tx_write;
  logic                     tx_read;
  logic                     rx_write;
  logic                     rx_read;

  assign stage_count = stage_write_ptr_q - stage_read_ptr_q;
  assign stage_full  = stage_count[8];
  assign stage_write = tx_write | rx_write;
  assign stage_read  = tx_read | rx_read;

  always_ff @(posedge seq_clk) begin
    if (!rst_n || clear || save_start || restore_start) begin
      phase_q <= 1'b0;
    end else if (save_active || restore_active) begin
      phase_q <= ~phase_q;
    end
  end

  always_ff @(posedge seq_clk) begin
    if (!rst_n || clear || save_start || restore_start) begin
      stage_write_ptr_q <= '0;
      stage_read_ptr_q  <= '0;
    end else begin
      if (stage_write) begin
        stage_write_ptr_q <= stage_write_ptr_q + 9'd1;
      end
      if (stage_read) begin
        stage_read_ptr_q <= stage_read_ptr_q + 9'd1;
      end
    end
  end

  // ==========================================================================
  // SAVE PRODUCER
  // ==========================================================================
  kind_t                    kind_q;
  logic [7:0]               records_q;
  logic [7:0]               entries_q;
  logic                     partial_q;
  logic [QADDR_W-1:0]       record_q;
  logic [1:0]               part_q;
  logic [7:0]               entry_q;
  logic                     fetch_q;
  kind_t                    fetch_kind_q;
  logic [1:0]               fetch_part_q;
  logic                     beat_valid_q;
  logic [BEAT_W-1:0]        beat_data_q;
  logic [BEAT_COUNT_W-1:0]  beat_total_q;
  logic                     fetch;

  assign tx_write = save_active & ~phase_q & beat_valid_q & ~stage_full;
  assign fetch    = save_active & ~phase_q & (kind_q != KIND_END) & (~beat_valid_q | tx_write);

  assign save_read = fetch & (kind_q == KIND_QUEUE);
  assign save_part = part_q;
  assign save_addr = release_addr + record_q;
  assign save_step = phase_q & fetch_q & (fetch_kind_q == KIND_ENTRY);

  logic [BEAT_W-1:0] header;

  always_comb begin
    header        = '0;
    header[15:0]  = STREAM_MAGIC;
    header[23:16] = STREAM_VERSION;
    header[31:24] = records_q;
    header[39:32] = entries_q;
    header[40]    = partial_q;
    header[55:48] = 8'(SB_ENTRIES);
  end

  always_ff @(posedge seq_clk) begin
    if (!rst_n || clear) begin
      kind_q       <= KIND_END;
      records_q    <= '0;
      entries_q    <= '0;
      partial_q    <= 1'b0;
      record_q     <= '0;
      part_q       <= '0;
      entry_q      <= '0;
      beat_total_q <= '0;
    end else if (save_start) begin
      kind_q       <= KIND_HEADER;
      records_q    <= queue_count;
      entries_q    <= entry_count;
      partial_q    <= save_partial;
      record_q     <= '0;
      part_q       <= '0;
      entry_q      <= '0;
      beat_total_q <= BEAT_COUNT_W'(2) + {queue_count, 2'b00} + BEAT_COUNT_W'(entry_count);
    end else if (save_active) begin
      if (fetch) begin
        case (kind_q)
          KIND_HEADER: begin
            if (records_q != 8'd0) begin
              kind_q <= KIND_QUEUE;
            end else if (entries_q != 8'd0) begin
              kind_q <= KIND_ENTRY;
            end else begin
              kind_q <= KIND_SNAPSHOT;
            end
          end
          KIND_QUEUE: begin
            part_q <= part_q + 2'd1;
            if (part_q == 2'd3) begin
              record_q <= record_q + 1'b1;
              if (8'(record_q) + 8'd1 == records_q) begin
                kind_q <= (entries_q != 8'd0) ? KIND_ENTRY : KIND_SNAPSHOT;
              end
            end
          end
          KIND_ENTRY: begin
            entry_q <= entry_q + 8'd1;
            if (entry_q + 8'd1 == entries_q) begin
              kind_q <= KIND_SNAPSHOT;
            end
          end
          default: begin
            kind_q <= KIND_END;
          end
        endcase
      end
    end
  end

  always_ff @(posedge seq_clk) begin
    if (!rst_n || clear) begin
      fetch_q      <= 1'b0;
      fetch_kind_q <= KIND_END;
      fetch_part_q <= '0;
      beat_valid_q <= 1'b0;
      beat_data_q  <= '0;
    end else begin
      if (!phase_q) begin
        fetch_q      <= fetch;
        fetch_kind_q <= kind_q;
        fetch_part_q <= part_q;
        if (tx_write) begin
          beat_valid_q <= 1'b0;
        end
      end else if (fetch_q) begin
        fetch_q      <= 1'b0;
        beat_valid_q <= 1'b1;
        case (fetch_kind_q)
          KIND_HEADER:   beat_data_q <= header;
          KIND_QUEUE:    beat_data_q <= queue_data[fetch_part_q*BEAT_W +: BEAT_W];
          KIND_ENTRY:    beat_data_q <= save_entry;
          default:       beat_data_q <= partial_q ? snapshot : '0;
        endcase
      end
    end
  end

  // ==========================================================================
  // RESTORE PORT
  // ==========================================================================
  logic                     port_valid_q;
  logic                     port_taken_q;
  logic                     port_last_q;
  logic [BEAT_W-1:0]        port_data_q;
  logic                     port_clk;
  logic                     port_beat;
  logic                     rx_ready_q;
  logic                     rx_closed_q;
  logic                     stage_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_taken_q <= 1'b0;
    end else begin
      port_valid_q <= hub_rx_tvalid;
      port_taken_q <= rx_ready_q;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (rx_ready_q),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_q <= hub_rx_tdata;
    port_last_q <= hub_rx_tlast;
  end

  assign port_beat = port_valid_q & port_taken_q;
  assign rx_write  = port_beat;

  // The beat with tlast ends the packet, after a failed check as well, so
  // nothing behind it is taken.
  always_ff @(posedge seq_clk) begin
    if (!rst_n || clear || restore_start) begin
      rx_closed_q <= 1'b0;
    end else if (port_beat && port_last_q) begin
      rx_closed_q <= 1'b1;
    end
  end

  // Ready is raised only in odd cycles, so that each beat reaches the port
  // register in an even cycle and is written there. The room counts the beat
  // that the port register holds now.
  assign stage_room = {1'b0, stage_count} + 10'(port_beat) < 10'd256;

  always_ff @(posedge clk) begin
    if (!rst_n || clear || !restore_active || phase_q || rx_closed_q || (port_beat && port_last_q)) begin
      rx_ready_q <= 1'b0;
    end else begin
      rx_ready_q <= stage_room;
    end
  end

  assign hub_rx_tready = rx_ready_q;

  // ==========================================================================
  // STAGING SRAMS
  // ==========================================================================
  logic                     stage_clk;
  logic [7:0]               stage_addr;
  logic [BEAT_W-1:0]        stage_write_data;
  logic [BEAT_W-1:0]        stage_data;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (save_active | restore_active),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  assign stage_addr       = stage_write ? stage_write_ptr_q[7:0] : stage_read_ptr_q[7:0];
  assign stage_write_data = restore_active ? port_data_q : beat_data_q;

  for (genvar h = 0; h < 2; h++) begin : g_stage
    stage_ram u_stage_ram (
      .clk        (stage_clk),
      .enable     (stage_write | stage_read),
      .write      (stage_write),
      .addr       (stage_addr),
      .write_data (stage_write_data[h*64 +: 64]),
      .read_data  (stage_data[h*64 +: 64])
    );
  end

  // ==========================================================================
  // SAVE CONSUMER
  // ==========================================================================
  logic                     read_pending_q;
  logic                     read_last_q;
  logic [BEAT_COUNT_W-1:0]  read_count_q;
  logic                     tx_valid_q;
  logic                     tx_last_q;
  logic [BEAT_W-1:0]        tx_data_q;
  logic                     hold_valid_q;
  logic                     hold_last_q;
  logic [BEAT_W-1:0]        hold_data_q;
  logic                     tx_fire;
  logic                     tx_free;

  assign tx_read = save_active & phase_q & (stage_count != 9'd0) & ~(tx_valid_q & hold_valid_q);
  assign tx_fire = tx_valid_q & hub_tx_tready;
  assign tx_free = ~tx_valid_q | tx_fire;

  always_ff @(posedge seq_clk) begin
    if (!rst_n || clear || save_start) begin
      read_pending_q <= 1'b0;
      read_last_q    <= 1'b0;
      read_count_q   <= '0;
    end else begin
      if (tx_read) begin
        read_count_q <= read_count_q + 1'b1;
      end
      read_pending_q <= tx_read;
      read_last_q    <= read_count_q + 1'b1 == beat_total_q;
    end
  end

  always_ff @(posedge seq_clk) begin
    if (!rst_n || clear) begin
      tx_valid_q   <= 1'b0;
      tx_last_q    <= 1'b0;
      tx_data_q    <= '0;
      hold_valid_q <= 1'b0;
      hold_last_q  <= 1'b0;
      hold_data_q  <= '0;
    end else if (tx_free) begin
      if (hold_valid_q) begin
        tx_valid_q   <= 1'b1;
        tx_last_q    <= hold_last_q;
        tx_data_q    <= hold_data_q;
        hold_valid_q <= read_pending_q;
        hold_last_q  <= read_last_q;
        hold_data_q  <= stage_data;
      end else begin
        tx_valid_q <= read_pending_q;
        tx_last_q  <= read_last_q;
        tx_data_q  <= stage_data;
      end
    end else if (read_pending_q) begin
      hold_valid_q <= 1'b1;
      hold_last_q  <= read_last_q;
      hold_data_q  <= stage_data;
    end
  end

  assign hub_tx_tvalid = tx_valid_q;
  assign hub_tx_tdata  = tx_data_q;
  assign hub_tx_tlast  = tx_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_done <= 1'b0;
    end else begin
      save_done <= tx_fire & tx_last_q;
    end
  end

  // ==========================================================================
  // RESTORE CHECKS
  // ==========================================================================
  logic                     rx_pending_q;
  logic                     rx_pending_last_q;
  logic                     rx_valid_q;
  logic                     rx_last_q;
  logic [BEAT_W-1:0]        rx_data_q;
  logic                     rx_clk;

  assign rx_read = restore_active & phase_q & (stage_count != 9'd0);

  // The port takes nothing after the beat with tlast, so that beat is the
  // newest in the staging buffer once the port has closed.
  always_ff @(posedge seq_clk) begin
    if (!rst_n || clear || restore_start) begin
      rx_pending_q      <= 1'b0;
      rx_pending_last_q <= 1'b0;
      rx_valid_q        <= 1'b0;
    end else begin
      rx_pending_q      <= rx_read;
      rx_pending_last_q <= rx_closed_q & (stage_read_ptr_q + 9'd1 == stage_write_ptr_q);
      rx_valid_q        <= rx_pending_q;
    end
  end

  clock_gate u_rx_gate (
    .clk         (clk),
    .enable      (rx_pending_q),
    .test_enable (test_enable),
    .gated_clk   (rx_clk)
  );

  always_ff @(posedge rx_clk) begin
    rx_data_q <= stage_data;
    rx_last_q <= rx_pending_last_q;
  end

  logic beat;

  assign beat = rx_valid_q;

  // HEADER AND ENTRY CHECKS
  logic [BEAT_COUNT_W-1:0]  rx_index_q;
  logic [BEAT_COUNT_W-1:0]  rx_total_q;
  logic [BEAT_COUNT_W-1:0]  rx_queue_end_q;
  logic [BEAT_COUNT_W-1:0]  rx_entry_end_q;
  logic                     rx_header_q;
  logic [7:0]               rx_records_q;
  logic [7:0]               rx_entries_q;
  logic                     rx_partial_q;
  logic                     rx_failed_q;
  logic                     rx_finished_q;
  logic [SB_SLOTS-1:0]      rx_seen_q;

  logic                     is_header;
  logic                     is_queue;
  logic                     is_entry;
  logic                     is_last;
  logic                     header_bad;
  logic                     entry_bad;
  logic                     last_bad;
  logic                     fail_now;
  logic                     failed;
  logic                     finish;
  logic [7:0]               head_records;
  logic [7:0]               head_entries;
  logic                     head_partial;
  logic [TAG_W-1:0]         entry_slot;
  logic                     entry_first;
  logic                     slot_seen;

  assign head_records = rx_data_q[31:24];
  assign head_entries = rx_data_q[39:32];
  assign head_partial = rx_data_q[40];
  assign entry_slot   = rx_data_q[7:0];

  assign is_header = ~rx_header_q;
  assign is_queue  = rx_header_q & (rx_index_q <= rx_queue_end_q);
  assign is_entry  = rx_header_q & (rx_index_q > rx_queue_end_q) & (rx_index_q <= rx_entry_end_q);
  assign is_last   = rx_header_q & (rx_index_q + 1'b1 == rx_total_q);

  always_comb begin
    slot_seen = 1'b0;
    for (int s = 0; s < SB_SLOTS; s++) begin
      if (entry_slot == TAG_W'(s)) begin
        slot_seen = rx_seen_q[s];
      end
    end
  end

  assign entry_first = rx_index_q == rx_queue_end_q + 1'b1;

  assign header_bad = (rx_data_q[15:0] != STREAM_MAGIC)
                    | (rx_data_q[23:16] != STREAM_VERSION)
                    | (head_records > 8'(QUEUE_DEPTH))
                    | (head_entries > head_records)
                    | (head_entries > 8'(SB_SLOTS))
                    | (head_partial & (head_entries == 8'd0));

  assign entry_bad = (entry_slot >= TAG_W'(SB_SLOTS))
                   | slot_seen
                   | (rx_data_q[8] != (entry_first & rx_partial_q));

  // A header always announces at least two beats, so a header with tlast is
  // early.
  assign last_bad = is_header ? rx_last_q : (rx_last_q != is_last);

  assign fail_now = beat & ~rx_failed_q & ((is_header & header_bad) | (is_entry & entry_bad) | last_bad);
  assign failed   = rx_failed_q | fail_now;
  assign finish   = beat & rx_last_q & ~rx_finished_q;

  always_ff @(posedge seq_clk) begin
    if (!rst_n || clear || restore_start) begin
      rx_index_q     <= '0;
      rx_total_q     <= '0;
      rx_queue_end_q <= '0;
      rx_entry_end_q <= '0;
      rx_header_q    <= 1'b0;
      rx_records_q   <= '0;
      rx_entries_q   <= '0;
      rx_partial_q   <= 1'b0;
      rx_failed_q    <= 1'b0;
      rx_finished_q  <= 1'b0;
      rx_seen_q      <= '0;
    end else if (beat) begin
      rx_index_q  <= rx_index_q + 1'b1;
      rx_failed_q <= failed;
      if (finish) begin
        rx_finished_q <= 1'b1;
      end
      if (is_header) begin
        rx_header_q    <= 1'b1;
        rx_records_q   <= head_records;
        rx_entries_q   <= head_entries;
        rx_partial_q   <= head_partial;
        rx_queue_end_q <= {head_records, 2'b00};
        rx_entry_end_q <= {head_records, 2'b00} + BEAT_COUNT_W'(head_entries);
        rx_total_q     <= {head_records, 2'b00} + BEAT_COUNT_W'(head_entries) + BEAT_COUNT_W'(2);
      end
      if (is_entry) begin
        for (int s = 0; s < SB_SLOTS; s++) begin
          if (entry_slot == TAG_W'(s)) begin
            rx_seen_q[s] <= 1'b1;
          end
        end
      end
    end
  end

  // WRITES
  // A beat is written in the cycle after its check, from the registered
  // outcome, while rx_data_q still holds it. This keeps the slot check out of
  // the scoreboard's free list.
  logic                     good_beat;
  logic [QADDR_W+1:0]       queue_beat;
  logic                     write_queue_q;
  logic                     write_entry_q;
  logic                     write_snapshot_q;
  logic                     write_partial_q;
  logic [1:0]               write_part_q;
  logic [QADDR_W-1:0]       write_addr_q;

  assign good_beat  = beat & ~failed;
  assign queue_beat = rx_index_q[QADDR_W+1:0] - 1'b1;

  always_ff @(posedge seq_clk) begin
    if (!rst_n || clear || restore_start) begin
      write_queue_q    <= 1'b0;
      write_entry_q    <= 1'b0;
      write_snapshot_q <= 1'b0;
    end else begin
      write_queue_q    <= good_beat & is_queue;
      write_entry_q    <= good_beat & is_entry;
      write_snapshot_q <= good_beat & is_last;
    end
  end

  always_ff @(posedge seq_clk) begin
    write_partial_q <= entry_first & rx_partial_q;
    write_part_q    <= queue_beat[1:0];
    write_addr_q    <= queue_beat[QADDR_W+1:2];
  end

  assign restore_write   = write_queue_q;
  assign restore_part    = write_part_q;
  assign restore_addr    = write_addr_q;
  assign restore_entry   = write_entry_q;
  assign restore_partial = write_partial_q;
  assign restore_data    = rx_data_q;
  assign snapshot_load   = write_snapshot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_done <= 1'b0;
      restore_ok   <= 1'b0;
    end else begin
      restore_done <= restore_active & finish;
      restore_ok   <= ~failed;
    end
  end

  assign restore_records = rx_records_q;
  assign restore_entries = rx_entries_q;
  assign restore_resume  = rx_partial_q;

endmodule
