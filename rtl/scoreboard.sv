// Scoreboard slots, walk front, issue-order tag FIFO, free list and drain detection.
module scoreboard
  import rpc_pkg::*;
#(
  parameter  int SB_ENTRIES = 61,
  localparam int SB_SLOTS   = SB_ENTRIES + SB_HOLD,
  localparam int SLOT_W     = $clog2(SB_SLOTS)
)(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      clear,

  // WALK FRONT AND ISSUE-ORDER HEADS
  output logic                      front_valid,
  output logic [TAG_W-1:0]          front_tag,
  output logic [KEY_W-1:0]          front_key,
  output logic                      front_partial,
  output logic                      front_interlock,
  output logic [LANES*TAG_W-1:0]    head_tags,
  output logic [LANES-1:0]          head_queued,

  // DECISION
  input  logic                      front_load,
  input  logic                      front_next_valid,
  input  logic [TAG_W-1:0]          front_next_tag,
  input  logic [KEY_W-1:0]          front_next_key,
  input  logic                      front_next_partial,
  input  logic                      front_next_interlock,
  input  logic [2:0]                pop_count,
  input  logic [LANES-1:0]          delta_valid,
  input  logic [LANES*TAG_W-1:0]    delta_tag,
  input  logic [LANES-1:0]          delta_emit,
  input  logic [LANES-1:0]          delta_last,
  input  logic [LANES-1:0]          delta_interlock,
  input  logic [LANES*COORD_W-1:0]  delta_x,
  input  logic [LANES*COORD_W-1:0]  delta_y,

  // ISSUE AND ALLOCATION
  input  logic                      issue_push,
  input  logic [TAG_W-1:0]          issue_tag,
  output logic                      alloc_valid,
  output logic [TAG_W-1:0]          alloc_tag,
  input  logic                      alloc_take,
  input  logic                      alloc_may_take,
  input  logic                      release_valid,
  input  logic [TAG_W-1:0]          release_tag,
  output logic [TAG_W-1:0]          replay_tag,
  input  logic                      replay_take,
  output logic [2:0]                done_count,

  // RETIRE COUNTS
  output logic [SB_SLOTS-1:0]       allocated,
  input  logic [SB_SLOTS*3-1:0]     shade_add,
  input  logic [SB_SLOTS*3-1:0]     blend_add,

  // RESTORE
  input  logic                      restore_entry,
  input  logic                      restore_partial,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BEAT_W-1:0]         restore_data,     // started bit and padding are checked upstream
  /* verilator lint_on UNUSEDSIGNAL */

  // SAVE
  input  logic                      save_active,
  input  logic                      save_start,
  input  logic                      save_step,
  output logic [BEAT_W-1:0]         save_entry,
  output logic [7:0]                entry_count,
  output logic                      save_partial,

  // STATUS
  input  logic                      drain_watch,
  input  logic                      pipe_busy,
  output logic                      drained,
  output logic [7:0]                free_count
);

  function automatic logic [SLOT_W-1:0] slot_wrap(input logic [SLOT_W:0] index);
    if (index >= (SLOT_W+1)'(SB_SLOTS)) begin
      slot_wrap = SLOT_W'(index - (SLOT_W+1)'(SB_SLOTS));
    end else begin
      slot_wrap = SLOT_W'(index);
    end
  endfunction

  function automatic logic [SLOT_W-1:0] slot_next(input logic [SLOT_W-1:0] index);
    slot_next = slot_wrap({1'b0, index} + 1'b1);
  endfunction

  // One-hot slot pointers
  function automatic logic [SB_SLOTS-1:0] slot_advance(input logic [SB_SLOTS-1:0] hot, input logic [2:0] count);
    slot_advance = SB_SLOTS'(({hot, hot} << count) >> SB_SLOTS);
  endfunction

  function automatic logic [SLOT_W-1:0] slot_index(input logic [SB_SLOTS-1:0] hot);
    slot_index = '0;
    for (int s = 0; s < SB_SLOTS; s++) begin
      slot_index = slot_index | (SLOT_W'(s) & {SLOT_W{hot[s]}});
    end
  endfunction

  // RESTORED ENTRY FIELDS
  logic [TAG_W-1:0]   restore_slot;
  logic               restore_slot_ok;
  logic               restore_interlock;
  logic [COORD_W-1:0] restore_x;
  logic [COORD_W-1:0] restore_y;
  logic [COUNT_W-1:0] restore_emitted;
  logic [COUNT_W-1:0] restore_shaded;
  logic [COUNT_W-1:0] restore_blended;

  assign restore_slot      = restore_data[7:0];
  assign restore_slot_ok   = restore_entry & (restore_slot < TAG_W'(SB_SLOTS));
  assign restore_interlock = restore_data[9];
  assign restore_x         = restore_data[21:10];
  assign restore_y         = restore_data[33:22];
  assign restore_emitted   = restore_data[49:34];
  assign restore_shaded    = restore_data[65:50];
  assign restore_blended   = restore_data[81:66];

  // WALK FRONT
  logic               front_valid_q;
  logic [TAG_W-1:0]   front_tag_q;
  logic [KEY_W-1:0]   front_key_q;
  logic               front_partial_q;
  (* keep *) logic    front_interlock_q;  // read only by the ECO revision

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      front_valid_q     <= 1'b0;
      front_tag_q       <= '0;
      front_key_q       <= '0;
      front_partial_q   <= 1'b0;
      front_interlock_q <= 1'b0;
    end else if (restore_slot_ok && restore_partial) begin
      front_valid_q     <= 1'b1;
      front_tag_q       <= restore_slot;
      front_key_q       <= walk_key(restore_x, restore_y);
      front_partial_q   <= 1'b1;
      front_interlock_q <= restore_interlock;
    end else if (front_load) begin
      front_valid_q     <= front_next_valid;
      front_tag_q       <= front_next_tag;
      front_key_q       <= front_next_key;
      front_partial_q   <= front_next_partial;
      front_interlock_q <= front_next_interlock;
    end
  end

  assign front_valid     = front_valid_q;
  assign front_tag       = front_tag_q;
  assign front_key       = front_key_q;
  assign front_partial   = front_partial_q;
  assign front_interlock = front_interlock_q;

  logic front_holds_partial;

  assign front_holds_partial = front_partial_q & front_valid_q;

  // ISSUE-ORDER FIFO
  // The four oldest tags sit in registers, so the decision reads no array.
  // The array keeps every entry, heads included, for the window and the save.
  // Every queued tag is a slot number, so the array stores SLOT_W bits.
  // The head pointer is one-hot and a pop rotates it. The window is read
  // straight from it, which keeps a pointer add out of the decision loop.
  logic                push_valid_q;
  logic [TAG_W-1:0]    push_tag_q;
  logic [SLOT_W-1:0]   order_q [SB_SLOTS];
  logic [TAG_W-1:0]    head_q [LANES];
  logic [SLOT_W:0]     total_q;
  logic [LANES-1:0]    head_queued_q;    // bit k: more than k tags queued
  logic [SB_SLOTS-1:0] head_ptr_q;       // one-hot
  logic [SLOT_W-1:0]   write_ptr_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      push_valid_q <= 1'b0;
      push_tag_q   <= '0;
    end else begin
      push_valid_q <= issue_push | (restore_slot_ok & ~restore_partial);
      push_tag_q   <= issue_push ? issue_tag : restore_slot;
    end
  end

  logic order_clk;

  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (push_valid_q),
    .test_enable (test_enable),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    order_q[write_ptr_q] <= SLOT_W'(push_tag_q);
  end

  // The replay and save cursors read the order array through a copy that
  // spans every index value, with zero past the last slot, and the queue
  // view has zero entries past its end. An index out of range then reads
  // zero rather than x. Such an index is never used.
  logic [TAG_W-1:0] order_span [2**SLOT_W];

  always_comb begin
    for (int s = 0; s < SB_SLOTS; s++) begin
      order_span[s] = TAG_W'(order_q[s]);
    end
    for (int s = SB_SLOTS; s < 2**SLOT_W; s++) begin
      order_span[s] = '0;
    end
  end

  logic [TAG_W-1:0] window [LANES];
  logic [TAG_W-1:0] queue_view [3*LANES];
  logic [TAG_W-1:0] head_next [LANES];

  // Window entry k is slot head+LANES+k, so each slot is selected by the
  // pointer bit LANES+k places below it.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      window[k] = '0;
      for (int s = 0; s < SB_SLOTS; s++) begin
        window[k] = window[k] | (TAG_W'(order_q[s]) & {TAG_W{head_ptr_q[(s + SB_SLOTS - LANES - k) % SB_SLOTS]}});
      end
    end
    for (int j = 2*LANES; j < 3*LANES; j++) begin
      queue_view[j] = '0;
    end
    for (int j = 0; j < 2*LANES; j++) begin
      if (push_valid_q && total_q == (SLOT_W+1)'(j)) begin
        queue_view[j] = push_tag_q;
      end else if (j < LANES) begin
        queue_view[j] = head_q[j];
      end else begin
        queue_view[j] = window[j-LANES];
      end
    end
    for (int i = 0; i < LANES; i++) begin
      head_next[i] = queue_view[i + int'(pop_count)];
    end
  end

  // The head flags for the next cycle are prepared from the count after the
  // push, so the late pop count only shifts them. A pop never exceeds LANES,
  // which keeps every flag inside the prepared range.
  logic [SLOT_W:0]    total_pushed;
  logic [2*LANES-1:0] pushed_above;
  logic [LANES-1:0]   head_queued_next;

  assign total_pushed = total_q + (SLOT_W+1)'(push_valid_q);

  always_comb begin
    for (int j = 0; j < 2*LANES; j++) begin
      pushed_above[j] = total_pushed > (SLOT_W+1)'(j);
    end
    head_queued_next = LANES'(pushed_above >> pop_count);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      total_q       <= '0;
      head_queued_q <= '0;
      head_ptr_q    <= SB_SLOTS'(1);
      write_ptr_q   <= '0;
      for (int i = 0; i < LANES; i++) begin
        head_q[i] <= '0;
      end
    end else begin
      total_q       <= total_pushed - (SLOT_W+1)'(pop_count);
      head_queued_q <= head_queued_next;
      head_ptr_q    <= slot_advance(head_ptr_q, pop_count);
      if (push_valid_q) begin
        write_ptr_q <= slot_next(write_ptr_q);
      end
      for (int i = 0; i < LANES; i++) begin
        head_q[i] <= head_next[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      head_tags[i*TAG_W +: TAG_W] = head_q[i];
    end
  end

  assign head_queued = head_queued_q;

  // DELTA REGISTER
  logic [LANES-1:0]   delta_valid_q;
  logic [TAG_W-1:0]   delta_tag_q [LANES];
  logic [LANES-1:0]   delta_emit_q;
  logic [LANES-1:0]   delta_last_q;
  logic [LANES-1:0]   delta_interlock_q;
  logic [COORD_W-1:0] delta_x_q [LANES];
  logic [COORD_W-1:0] delta_y_q [LANES];
  logic               delta_clk;

  clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (~rst_n | clear | (|delta_valid) | (|delta_valid_q)),
    .test_enable (test_enable),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    if (!rst_n || clear) begin
      delta_valid_q <= '0;
    end else begin
      delta_valid_q <= delta_valid;
    end
  end

  always_ff @(posedge delta_clk) begin
    delta_emit_q      <= delta_emit;
    delta_last_q      <= delta_last;
    delta_interlock_q <= delta_interlock;
    for (int i = 0; i < LANES; i++) begin
      delta_tag_q[i] <= delta_tag[i*TAG_W +: TAG_W];
      delta_x_q[i]   <= delta_x[i*COORD_W +: COORD_W];
      delta_y_q[i]   <= delta_y[i*COORD_W +: COORD_W];
    end
  end

  always_comb begin
    done_count = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      done_count = done_count + {2'b00, delta_valid_q[i] & delta_last_q[i]};
    end
  end

  // FREE LIST
  // A withdrawn offer returns its slot one cycle late, to keep the ready
  // input off the clock gate enable.
  logic                release_valid_q;
  logic [TAG_W-1:0]    release_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      release_valid_q <= 1'b0;
      release_tag_q   <= '0;
    end else begin
      release_valid_q <= release_valid;
      release_tag_q   <= release_tag;
    end
  end

  logic [SB_SLOTS-1:0] allocated_q;
  logic [SB_SLOTS-1:0] allocated_kept;
  logic [SB_SLOTS-1:0] allocated_taken;
  logic [SB_SLOTS-1:0] allocated_next;
  logic [SB_SLOTS-1:0] freed_q;
  logic [SB_SLOTS-1:0] freed_next;
  logic [SB_SLOTS-1:0] offer_hit;
  logic [SB_SLOTS-1:0] restore_hit;
  logic [SB_SLOTS-1:0] release_hit;
  logic                alloc_valid_q;
  logic [TAG_W-1:0]    alloc_tag_q;

  // Both outcomes of the take are prepared without it and the take only
  // selects one, so the ready input stays out of the search for a free slot.
  always_comb begin
    for (int s = 0; s < SB_SLOTS; s++) begin
      offer_hit[s]   = alloc_tag_q == TAG_W'(s);
      restore_hit[s] = restore_slot_ok & (restore_slot == TAG_W'(s));
      release_hit[s] = release_valid_q & (release_tag_q == TAG_W'(s));
    end
    allocated_kept  = (allocated_q & ~freed_q & ~release_hit) | restore_hit;
    allocated_taken = allocated_kept | offer_hit;
    allocated_next  = alloc_take ? allocated_taken : allocated_kept;
  end

  function automatic logic [TAG_W:0] first_free(input logic [SB_SLOTS-1:0] used);
    first_free = '0;
    for (int s = SB_SLOTS - 1; s >= 0; s--) begin
      if (!used[s]) begin
        first_free = {1'b1, TAG_W'(s)};
      end
    end
  endfunction

  // The candidate is taken from the next free vector, so a slot freed by the
  // retire compare can be offered again two cycles after its last blend count.
  logic [TAG_W:0]      kept_pick;
  logic [TAG_W:0]      taken_pick;
  logic                alloc_next_valid;
  logic [TAG_W-1:0]    alloc_next_tag;

  assign kept_pick  = first_free(allocated_kept);
  assign taken_pick = first_free(allocated_taken);

  assign {alloc_next_valid, alloc_next_tag} = alloc_take ? taken_pick : kept_pick;

  // The gate opens for every possible take, without the ready input. With
  // no change the registers load what they hold, because the candidate is
  // always the first free slot of allocated_q.
  logic free_list_clk;

  clock_gate u_free_list_gate (
    .clk         (clk),
    .enable      (~rst_n | clear | alloc_may_take | release_valid_q | restore_slot_ok | (|freed_q)),
    .test_enable (test_enable),
    .gated_clk   (free_list_clk)
  );

  always_ff @(posedge free_list_clk) begin
    if (!rst_n || clear) begin
      allocated_q   <= '0;
      alloc_valid_q <= 1'b1;
      alloc_tag_q   <= '0;
    end else begin
      allocated_q   <= allocated_next;
      alloc_valid_q <= alloc_next_valid;
      alloc_tag_q   <= alloc_next_tag;
    end
  end

  // Free pulses are kept on their own gate, opened by the registered count
  // updates, so the compare stays off every clock gate enable.
  logic update_any;
  logic freed_clk;

  assign update_any = (|delta_valid_q) | (|shade_add) | (|blend_add);

  clock_gate u_freed_gate (
    .clk         (clk),
    .enable      (~rst_n | clear | update_any | (|freed_q)),
    .test_enable (test_enable),
    .gated_clk   (freed_clk)
  );

  always_ff @(posedge freed_clk) begin
    if (!rst_n || clear) begin
      freed_q <= '0;
    end else begin
      freed_q <= freed_next;
    end
  end

  assign alloc_valid = alloc_valid_q;
  assign alloc_tag   = alloc_tag_q;
  assign allocated   = allocated_q;

  // SLOT FIELDS
  logic [COUNT_W-1:0] emitted [SB_SLOTS];
  logic [COUNT_W-1:0] shaded [SB_SLOTS];
  logic [COUNT_W-1:0] blended [SB_SLOTS];
  logic [COORD_W-1:0] slot_x [SB_SLOTS];
  logic [COORD_W-1:0] slot_y [SB_SLOTS];
  logic               slot_interlock [SB_SLOTS];
  logic [SB_SLOTS-1:0] balanced;

  for (genvar s = 0; s < SB_SLOTS; s++) begin : g_slot
    logic [LANES-1:0]   hit;
    logic [2:0]         emit_add;
    logic               done_hit;
    logic               position_hit;
    logic [COORD_W-1:0] hit_x;
    logic [COORD_W-1:0] hit_y;
    logic               hit_interlock;
    logic [2:0]         shade_inc;
    logic [2:0]         blend_inc;
    logic               update;
    logic               slot_clk;

    logic [COUNT_W-1:0] emitted_q;
    logic [COUNT_W-1:0] shaded_q;
    logic [COUNT_W-1:0] blended_q;
    logic [COORD_W-1:0] x_q;
    logic [COORD_W-1:0] y_q;
    logic               interlock_q;
    logic               done_q;

    logic [COUNT_W-1:0] emitted_sum;
    logic [COUNT_W-1:0] shaded_sum;
    logic [COUNT_W-1:0] blended_sum;
    logic               done_sum;

    assign shade_inc = shade_add[s*3 +: 3];
    assign blend_inc = blend_add[s*3 +: 3];

    always_comb begin
      emit_add      = 3'd0;
      done_hit      = 1'b0;
      position_hit  = 1'b0;
      hit_x         = x_q;
      hit_y         = y_q;
      hit_interlock = interlock_q;
      for (int l = 0; l < LANES; l++) begin
        hit[l] = delta_valid_q[l] & (delta_tag_q[l] == TAG_W'(s));
        if (hit[l]) begin
          emit_add      = emit_add + {2'b00, delta_emit_q[l]};
          done_hit      = done_hit | delta_last_q[l];
          position_hit  = 1'b1;
          hit_x         = delta_x_q[l];
          hit_y         = delta_y_q[l];
          hit_interlock = delta_interlock_q[l];
        end
      end
    end

    assign emitted_sum = emitted_q + COUNT_W'(emit_add);
    assign shaded_sum  = shaded_q + COUNT_W'(shade_inc);
    assign blended_sum = blended_q + COUNT_W'(blend_inc);
    assign done_sum    = done_q | done_hit;

    assign update = position_hit | (|shade_inc) | (|blend_inc);

    // Bypass compare: the slot is freed from the values being written, one
    // cycle ahead of the registered counts.
    assign freed_next[s] = allocated_q[s] & ~freed_q[s] & update & done_sum & (blended_sum == emitted_sum);

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (~rst_n | clear | freed_q[s] | release_hit[s] | restore_hit[s] | update),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    // A slot is zeroed when it is freed, so that allocation, which follows
    // the ready input, does not open the slot clock.
    always_ff @(posedge slot_clk) begin
      if (!rst_n || clear || freed_q[s] || release_hit[s]) begin
        emitted_q   <= '0;
        shaded_q    <= '0;
        blended_q   <= '0;
        x_q         <= '0;
        y_q         <= '0;
        interlock_q <= 1'b0;
        done_q      <= 1'b0;
      end else if (restore_hit[s]) begin
        emitted_q   <= restore_emitted;
        shaded_q    <= restore_shaded;
        blended_q   <= restore_blended;
        x_q         <= restore_x;
        y_q         <= restore_y;
        interlock_q <= restore_interlock;
        done_q      <= 1'b0;
      end else begin
        emitted_q   <= emitted_sum;
        shaded_q    <= shaded_sum;
        blended_q   <= blended_sum;
        x_q         <= hit_x;
        y_q         <= hit_y;
        interlock_q <= hit_interlock;
        done_q      <= done_sum;
      end
    end

    assign emitted[s]        = emitted_q;
    assign shaded[s]         = shaded_q;
    assign blended[s]        = blended_q;
    assign slot_x[s]         = x_q;
    assign slot_y[s]         = y_q;
    assign slot_interlock[s] = interlock_q;
    assign balanced[s]       = ~allocated_q[s] | ((shaded_q == emitted_q) & (blended_q == emitted_q));
  end

  // REPLAY AFTER A RESTORE
  logic               replay_first_q;
  logic [TAG_W-1:0]   resume_tag_q;
  logic [SLOT_W-1:0]  replay_ptr_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      replay_first_q <= 1'b0;
      resume_tag_q   <= '0;
      replay_ptr_q   <= '0;
    end else if (restore_slot_ok && restore_partial) begin
      replay_first_q <= 1'b1;
      resume_tag_q   <= restore_slot;
    end else if (replay_take) begin
      if (replay_first_q) begin
        replay_first_q <= 1'b0;
      end else begin
        replay_ptr_q <= slot_next(replay_ptr_q);
      end
    end
  end

  assign replay_tag = replay_first_q ? resume_tag_q : order_span[replay_ptr_q];

  // SAVE CURSOR
  logic               save_first_q;
  logic [SLOT_W-1:0]  save_ptr_q;
  logic [TAG_W-1:0]   save_tag_q;
  logic               save_started_q;

  logic save_clk;

  clock_gate u_save_gate (
    .clk         (clk),
    .enable      (~rst_n | clear | save_start | save_active),
    .test_enable (test_enable),
    .gated_clk   (save_clk)
  );

  always_ff @(posedge save_clk) begin
    if (!rst_n || clear) begin
      save_first_q <= 1'b0;
      save_ptr_q   <= '0;
    end else if (save_start) begin
      save_first_q <= front_holds_partial;
      save_ptr_q   <= slot_index(head_ptr_q);
    end else if (save_step) begin
      if (save_first_q) begin
        save_first_q <= 1'b0;
      end else begin
        save_ptr_q <= slot_next(save_ptr_q);
      end
    end
  end

  always_ff @(posedge save_clk) begin
    save_tag_q     <= save_first_q ? front_tag_q : order_span[save_ptr_q];
    save_started_q <= save_first_q;
  end

  // The entry fields are picked by a slot decode that all their bits share,
  // so a tag past the last slot reads zero. This takes far fewer cells than
  // a multiplexer over a zero-padded copy.
  logic [SLOT_W-1:0] save_slot;
  logic [81:9]       save_fields;

  assign save_slot = SLOT_W'(save_tag_q);

  always_comb begin
    save_fields = '0;
    for (int s = 0; s < SB_SLOTS; s++) begin
      save_fields = save_fields | ({blended[s], shaded[s], emitted[s], slot_y[s], slot_x[s], slot_interlock[s]}
                                   & {$bits(save_fields){save_slot == SLOT_W'(s)}});
    end
  end

  always_comb begin
    save_entry       = '0;
    save_entry[7:0]  = save_tag_q;
    save_entry[8]    = save_started_q;
    save_entry[81:9] = save_fields;
  end

  assign entry_count  = 8'(total_q) + {7'd0, front_holds_partial};
  assign save_partial = front_holds_partial;

  // DRAIN DETECTION
  logic [SB_SLOTS-1:0] balanced_q;
  logic                busy;
  logic                busy_q;
  logic                drained_q;

  assign busy = pipe_busy | (|delta_valid_q) | push_valid_q | (|shade_add) | (|blend_add);

  logic drain_clk;

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (~rst_n | clear | drain_watch),
    .test_enable (test_enable),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (!rst_n || clear) begin
      balanced_q <= '0;
      busy_q     <= 1'b1;
      drained_q  <= 1'b0;
    end else begin
      balanced_q <= balanced;
      busy_q     <= busy;
      drained_q  <= (&balanced_q) & ~busy & ~busy_q;
    end
  end

  assign drained = drained_q;

  // FREE SLOT COUNT
  // The count follows the registered free list one cycle late, which keeps
  // the ready input and the restore checks out of its adder tree.
  logic       count_stale_q;
  logic       count_clk;
  logic [7:0] free_sum;
  logic [7:0] free_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count_stale_q <= 1'b0;
    end else begin
      count_stale_q <= alloc_take | release_valid_q | restore_slot_ok | (|freed_q);
    end
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (~rst_n | clear | count_stale_q),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_comb begin
    free_sum = '0;
    for (int s = 0; s < SB_SLOTS; s++) begin
      free_sum = free_sum + {7'd0, ~allocated_q[s]};
    end
  end

  always_ff @(posedge count_clk) begin
    if (!rst_n || clear) begin
      free_count_q <= 8'(SB_SLOTS);
    end else begin
      free_count_q <= free_sum;
    end
  end

  assign free_count = free_count_q;

endmodule
