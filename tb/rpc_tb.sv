`timescale 1ns/1ps

module rpc_tb;

  import rpc_model_pkg::*;
  import rpc_prim_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns = 1.111;
  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // PORTS
  logic         setup_valid;
  logic [511:0] setup_data;
  logic         setup_ready;
  logic         rast_prim_valid;
  logic [511:0] rast_prim_data;
  logic [7:0]   rast_prim_tag;
  logic         rast_prim_resume;
  logic [127:0] rast_resume_data;
  logic         rast_prim_ready;
  logic [199:0] rast_quad_data;
  logic [127:0] rast_walk_data;
  logic         rast_halt;
  logic         rast_halt_ack;
  logic [1:0]   rast_credit;
  logic [199:0] disp_quad_data;
  logic         disp_credit;
  logic [3:0]   ret_shade_valid;
  logic [31:0]  ret_shade_tag;
  logic [3:0]   ret_blend_valid;
  logic [31:0]  ret_blend_tag;
  logic         hub_tx_tvalid;
  logic [127:0] hub_tx_tdata;
  logic         hub_tx_tlast;
  logic         hub_tx_tready;
  logic         hub_rx_tvalid;
  logic [127:0] hub_rx_tdata;
  logic         hub_rx_tlast;
  logic         hub_rx_tready;
  logic         fe_cmd_valid;
  logic [1:0]   fe_cmd;
  logic         fe_cmd_ready;
  logic         fe_done_valid;
  logic [1:0]   fe_done_status;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  rpc_top dut (.*);

  // RUN CONTROL
  string     test;
  int        seed;
  int        cyc;
  int        rcyc;
  bit        failed;
  bit [63:0] rng_core;
  bit [63:0] rng_ring;
  rpc_model  model;
  prim_t     prims[int];
  prim_maker maker;

  bit verbose;

  task automatic note(input string message);
    if (verbose) $display("%0d: %s", cyc, message);
  endtask

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s: core cycle %0d, ring cycle %0d, %0t: %s", test, cyc, rcyc, $realtime, message);
      $error("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic int unsigned rnd(int unsigned n);
    rng_core ^= rng_core << 13;
    rng_core ^= rng_core >> 7;
    rng_core ^= rng_core << 17;
    return (n == 0) ? 0 : int'(rng_core[47:16] % n);
  endfunction

  function automatic int unsigned ring_rnd(int unsigned n);
    rng_ring ^= rng_ring << 13;
    rng_ring ^= rng_ring >> 7;
    rng_ring ^= rng_ring << 17;
    return (n == 0) ? 0 : int'(rng_ring[47:16] % n);
  endfunction

  function automatic bit [31:0] rnd32();
    bit [31:0] v;
    v[15:0]  = rnd(65536);
    v[31:16] = rnd(65536);
    return v;
  endfunction

  function automatic bit [127:0] rnd128();
    return {rnd32(), rnd32(), rnd32(), rnd32()};
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    #0.25;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  typedef bit [127:0] beat_q_t[$];
  typedef bit [511:0] record_q_t[$];
  typedef int         slot_q_t[$];

  function automatic prim_t make_prim(int kind, bit interlock);
    prim_t p;
    p = maker.make(kind, interlock);
    prims[p.id] = p;
    return p;
  endfunction

  // CORE RESET TRACKING
  bit      core_rst_active;
  int      core_release_edges;
  bit      cyc_in_reset;
  int      reset_edges;
  realtime core_assert_time;
  realtime core_out_time;

  // MONITOR STATE
  bit [199:0] exp_disp[4];
  int         exp_credit[4];
  int         preempt_cycle;
  int         run_entry_cycle;
  bit         halt_low;
  bit         start_waiting;
  bit         entry_from_start;
  int         fall_deadline;
  bit         cmd_pending;
  int         cmd_kind;
  int         cmd_cycle;
  int         cmd_expect;
  int         resp_count;
  int         last_status;
  int         ignored_acks;
  bit [127:0] save_expect[$];
  int         save_index;
  bit         save_started;
  bit         save_complete;
  int         save_beat_cycle;
  int         save_back_to_back;
  bit [127:0] last_save[$];
  bit [127:0] rx_taken[$];
  bit         rx_taken_last[$];
  int         rx_last_cycle;
  bit         restore_loaded;
  bit         prev_offer_valid;
  bit         prev_offer_ready;
  bit         prev_halt;
  bit [511:0] prev_offer_data;
  bit [7:0]   prev_offer_tag;
  bit         prev_offer_resume;
  bit [127:0] prev_offer_resume_data;
  bit         prev_tx_valid;
  bit         prev_tx_ready;
  bit [127:0] prev_tx_data;
  bit         prev_tx_last;
  int         offer_due_cycle;
  int         prev_state;
  bit [511:0] offer_due_data;
  int         last_group_cycle;
  int         groups_passed;
  int         groups_held;
  int         walk_errors_seen;
  int         starts_histogram[5];
  int         prims_issued;
  int         latency_checks;
  int         start_checks;
  int         slot_uses[SB_SLOTS];
  int         partial_slots[SB_SLOTS];
  int         order_queued;               // unstarted tags ahead of this cycle's issue
  int         order_deep[SB_SLOTS];       // pops from the FIFO head on the slot with more than four tags queued
  int         order_window[SB_SLOTS][4];  // window entry k read from the slot with more than 4+k tags queued
  bit [6:0]   order_lift[SB_SLOTS][4];    // tag bits set in the slot and clear in a window entry k read elsewhere
  int         window_start;
  int         window_end;
  int         window_quads;
  int         window_prims;
  int         cmd_state;              // state in which the last command was taken
  int         withdrawn_fresh;
  int         withdrawn_restored;
  int         empty_ahead_groups;     // passed groups with an empty lane 0 and a covered lane 1
  int         resume_checks;          // resumed primitives whose walk state was checked

  // RASTERIZER
  typedef struct {
    int id;
    int tag;
    int index;
    int groups;
  } ras_entry_t;

  ras_entry_t ras_list[$];
  int         ras_credits;
  bit         ras_halted;
  bit         ras_acked;
  int         ras_extra;
  int         ras_ack_delay;
  bit         ras_prev_halt;
  int         ras_idle;
  int         ras_capacity;
  int         ras_ready_pct;
  int         ras_group_pct;
  bit         ras_walk;
  bit         ras_random_lanes;
  bit         ras_multi;
  bit         ras_fill;
  int         ras_extra_max;
  int         ras_ack_max;
  int         ras_ack_hold;
  bit         ras_spurious_ack;
  int         ras_stray;
  bit         ras_hold_upper;         // idle cycles repeat lanes 1 to 3 of the last group behind an invalid lane 0
  bit [199:0] ras_last_group;
  bit [199:0] man_quads[$];
  bit [127:0] man_walk[$];
  int         group_id[8][4];
  int         group_index[8][4];
  bit         ras_next_group;
  bit         ras_next_last;
  bit         ras_next_partial;
  int         ras_next_prim;
  int         ras_next_prim_group;
  bit         ras_ack_early;
  bit         ras_noise;              // idle cycles carry junk behind an invalid lane 0
  bit         ras_quiet;              // no group in the cycle after the trigger group
  bit         ras_quiet_next;
  int         ras_lanes;              // lanes in a group at most
  int         ras_starved;            // cycles with a group to send and no credit

  // DISPATCH AND RETIRE
  typedef struct {
    int       due;
    int       seq;
    bit [7:0] tag;
  } tag_item_t;

  int         disp_pool_size;
  int         disp_pool;
  int         disp_total;
  int         disp_returns[$];
  int         disp_credit_lat;
  int         disp_credit_jitter;
  int         disp_grant_pct;
  int         disp_lane0_empty;       // groups counted with lane 0 all zero
  tag_item_t  shade_q[$];
  tag_item_t  blend_q[$];
  int         shade_lat;
  int         shade_jitter;
  int         blend_lat;
  int         blend_jitter;
  bit         blend_hold;
  bit         tag_scatter;
  int         tag_max;
  int         last_tag_cycle;
  int         tag_seq;
  int         shade_done;
  bit         stray_tags;
  bit [3:0]   stray_shade_valid;
  bit [31:0]  stray_shade_tag;
  bit [3:0]   stray_blend_valid;
  bit [31:0]  stray_blend_tag;

  // SETUP
  bit [511:0] setup_fifo[$];
  int         setup_pct;
  bit         setup_hold_valid;

  // MEMORY HUB
  int         tx_ready_pct;
  int         tx_hold_min;
  int         tx_hold_max;
  int         tx_hold_left;
  int         tx_hold_pct;
  bit [127:0] rx_beats[$];
  bit         rx_lasts[$];
  bit [127:0] rx_packet[$];
  bit         rx_packet_last[$];
  int         rx_pct;
  int         rx_gap_left;
  int         rx_gap_max;

  // FRONT END
  localparam int TRIG_NOW     = 0;
  localparam int TRIG_LAST    = 1;
  localparam int TRIG_PARTIAL = 2;
  localparam int TRIG_GAP     = 3;
  localparam int TRIG_SETUP   = 4;
  localparam int TRIG_STALL   = 5;
  localparam int TRIG_GROUP   = 6;
  localparam int TRIG_COUNT   = 7;

  bit         fe_req;
  int         fe_req_cmd;
  int         fe_trigger;
  int         fe_trigger_deadline;
  int         fe_trigger_prim;
  int         fe_trigger_group;
  bit         fe_hold_in_reset;
  bit         reset_junk;

  // ===================================================================
  // CORE DOMAIN CYCLE
  // ===================================================================

  always @(posedge core_clk) core_edge();

  task automatic core_edge();
    cyc++;
    if (!core_rst_n) begin
      cyc_in_reset       = 1;
      core_release_edges = 0;
      reset_edges++;
    end else if (core_rst_active) begin
      core_release_edges++;
      cyc_in_reset = 1;
      reset_edges++;
      if (core_release_edges == 2) begin
        core_rst_active = 0;
        core_out_time   = $realtime;
      end
    end else begin
      cyc_in_reset = 0;
      reset_edges  = 0;
    end

    if (cyc_in_reset) in_reset_cycle();
    else monitor_cycle();

    rasterizer_step();
    dispatch_step();
    setup_step();
    hub_tx_step();
    hub_rx_step();
    frontend_step();
  endtask

  // RESET CHECKS
  task automatic check_forced(input string where, input bit whole_lanes);
    bit [199:0] lanes;
    lanes = disp_quad_data;
    if (!whole_lanes) lanes = lanes & {4{50'h1}};
    if (setup_ready !== 1'b0) fail($sformatf("%s: setup_ready %b, expected 0 in reset", where, setup_ready));
    if (fe_cmd_ready !== 1'b0) fail($sformatf("%s: fe_cmd_ready %b, expected 0 in reset", where, fe_cmd_ready));
    if (hub_rx_tready !== 1'b0) fail($sformatf("%s: hub_rx_tready %b, expected 0 in reset", where, hub_rx_tready));
    if (rast_credit !== 2'd0) fail($sformatf("%s: rast_credit %b, expected 0 in reset", where, rast_credit));
    if (rast_prim_valid !== 1'b0) fail($sformatf("%s: rast_prim_valid %b, expected 0 in reset", where, rast_prim_valid));
    if (lanes !== '0) fail($sformatf("%s: disp_quad_data %050h, expected zero lanes in reset", where, disp_quad_data));
    if (hub_tx_tvalid !== 1'b0) fail($sformatf("%s: hub_tx_tvalid %b, expected 0 in reset", where, hub_tx_tvalid));
    if (fe_done_valid !== 1'b0) fail($sformatf("%s: fe_done_valid %b, expected 0 in reset", where, fe_done_valid));
    if (rast_halt !== 1'b1) fail($sformatf("%s: rast_halt %b, expected 1 in reset", where, rast_halt));
  endtask

  task automatic in_reset_cycle();
    check_forced("core reset", reset_edges >= 2);
    model.reset();
    for (int i = 0; i < 4; i++) begin
      exp_disp[i]   = '0;
      exp_credit[i] = 0;
    end
    cmd_pending      = 0;
    start_waiting    = 0;
    restore_loaded   = 0;
    halt_low         = 0;
    save_started     = 0;
    save_complete    = 0;
    save_expect.delete();
    rx_taken.delete();
    rx_taken_last.delete();
    offer_due_cycle  = -1;
    prev_offer_valid = 0;
    prev_tx_valid    = 0;
    prev_halt        = 1;
    preempt_cycle    = -100;
  endtask

  // MONITOR
  task automatic monitor_cycle();
    bit [199:0] quads;
    bit [199:0] expected;
    bit         own;
    bit         pass;
    bit         halt_rise;
    string      message;
    int         slot;
    int         status;
    int         lanes;
    int         starts;
    bit [49:0]  lane;
    bit         front_before;
    prim_t      p;

    // dispatch and credit, two cycles after the group
    if (disp_quad_data !== exp_disp[cyc % 4]) begin
      message = "";
      for (int i = 0; i < 4; i++)
        message = {message, $sformatf(" lane %0d expected %013h seen %013h;", i, exp_disp[cyc % 4][50*i +: 50],
                                      disp_quad_data[50*i +: 50])};
      fail({"disp_quad_data mismatch:", message});
    end
    if (rast_credit !== 2'(exp_credit[cyc % 4]))
      fail($sformatf("rast_credit %0d, expected %0d (disp_credit two cycles earlier plus the block's own)",
                     rast_credit, exp_credit[cyc % 4]));
    exp_disp[(cyc + 2) % 4]   = '0;
    exp_credit[(cyc + 2) % 4] = (disp_credit === 1'b1) ? 1 : 0;

    // state changes seen on rast_halt
    halt_rise = (rast_halt === 1'b1) && !prev_halt;
    case (model.state)
      ST_EMPTY: begin
        if (rast_halt !== 1'b1) begin
          if (start_waiting) begin
            start_waiting    = 0;
            model.state      = ST_RUN;
            halt_low         = 1;
            run_entry_cycle  = cyc;
            entry_from_start = 1;
          end else begin
            fail($sformatf("rast_halt %b in EMPTY, expected 1", rast_halt));
          end
        end else if (start_waiting && cyc > fall_deadline) begin
          fail("rast_halt did not fall within eight cycles of the start command");
        end
      end
      ST_RUN, ST_RESUME: begin
        if (!halt_low) begin
          if (rast_halt === 1'b0) begin
            halt_low         = 1;
            run_entry_cycle  = cyc;
            entry_from_start = 0;
          end else if (cyc > fall_deadline) begin
            fail("rast_halt did not fall within eight cycles of the restore response");
          end
        end else if (rast_halt !== 1'b0) begin
          fail($sformatf("rast_halt %b in RUN or RESUME with no preempt, expected 0", rast_halt));
        end
      end
      ST_HALT: begin
        if (cyc <= preempt_cycle + 2 && rast_halt !== 1'b0)
          fail($sformatf("rast_halt rose in cycle p+%0d, expected p+3", cyc - preempt_cycle));
        if (cyc >= preempt_cycle + 3 && rast_halt !== 1'b1)
          fail($sformatf("rast_halt %b in cycle p+%0d, expected 1 from p+3", rast_halt, cyc - preempt_cycle));
      end
      ST_RESTORE: begin
        // RESUME may begin before the restore is answered
        if (rast_halt !== 1'b1) begin
          check_restore_taken("entered RESUME");
          if (model.restore_status(rx_packet, rx_packet_last) != STATUS_DONE)
            fail("rast_halt fell after a malformed restore packet");
          model.restore_load(rx_packet);
          restore_loaded   = 1;
          halt_low         = 1;
          run_entry_cycle  = cyc;
          entry_from_start = 0;
        end
      end
      default: begin
        if (rast_halt !== 1'b1) fail($sformatf("rast_halt %b in state %0d, expected 1", rast_halt, model.state));
      end
    endcase

    // command ready and responses
    if (cmd_pending && fe_cmd_ready !== 1'b0)
      fail($sformatf("fe_cmd_ready %b between the command in cycle %0d and its response", fe_cmd_ready, cmd_cycle));
    if (fe_done_valid === 1'b1) begin
      if (!cmd_pending) fail("fe_done_valid with no command outstanding");
      check_response();
    end else if (fe_done_valid !== 1'b0) begin
      fail("fe_done_valid unknown");
    end
    if (cmd_pending && cmd_expect == STATUS_REFUSED && cyc > cmd_cycle + 4)
      fail($sformatf("refused command of cycle %0d not answered within four cycles", cmd_cycle));

    // setup
    if (setup_ready === 1'b1) begin
      if (!((model.state == ST_RUN || model.state == ST_RESUME) && halt_low &&
            (cyc > run_entry_cycle || !entry_from_start)) &&
          !(model.state == ST_HALT && cyc <= preempt_cycle + 1))
        fail($sformatf("setup_ready high in state %0d (p+%0d)", model.state, cyc - preempt_cycle));
    end else if (setup_ready !== 1'b0) begin
      fail("setup_ready unknown");
    end else if (model.state == ST_RUN && halt_low && entry_from_start && cyc == run_entry_cycle + 1) begin
      fail("setup_ready did not rise one cycle after rast_halt fell on start");
    end
    if (model.state == ST_RUN && halt_low && entry_from_start && cyc == run_entry_cycle + 1) start_checks++;
    if (setup_valid && setup_ready === 1'b1) begin
      if (model.queue_count() >= QUEUE_DEPTH)
        fail($sformatf("setup record taken with %0d records already held", model.queue_count()));
      if (model.queue_count() == 0 && !rast_prim_valid && (model.state == ST_RUN) && model.free_slots() >= 12 &&
          offer_due_cycle < 0) begin
        offer_due_cycle = cyc + 4;
        offer_due_data  = setup_data;
      end
      model.take_record(setup_data);
    end

    // primitive offer
    if (rast_prim_resume !== 1'b1 && rast_resume_data !== '0)
      fail($sformatf("rast_resume_data %032h while rast_prim_resume is %b", rast_resume_data, rast_prim_resume));
    if (prev_offer_valid && !prev_offer_ready && halt_rise) begin
      if (model.withdraw()) withdrawn_restored++;
      else withdrawn_fresh++;
    end
    if (prev_offer_valid && !prev_offer_ready && !halt_rise) begin
      if (rast_prim_valid !== 1'b1 || rast_prim_data !== prev_offer_data || rast_prim_tag !== prev_offer_tag ||
          rast_prim_resume !== prev_offer_resume || rast_resume_data !== prev_offer_resume_data)
        fail("offer changed or withdrawn without a transfer");
    end
    if (rast_prim_valid === 1'b1) begin
      if (rast_halt === 1'b1) fail("rast_prim_valid high while rast_halt is high");
      message = model.check_offer(rast_prim_data, rast_prim_tag, rast_prim_resume, rast_resume_data);
      if (message != "") fail(message);
    end else if (rast_prim_valid !== 1'b0) begin
      fail("rast_prim_valid unknown");
    end
    if (offer_due_cycle >= 0) begin
      if (model.state != ST_RUN) begin
        offer_due_cycle = -1;
      end else if (cyc < offer_due_cycle) begin
        if (rast_prim_valid === 1'b1) fail("record offered before cycle t+4");
      end else begin
        if (rast_prim_valid !== 1'b1 || rast_prim_data !== offer_due_data)
          fail("record taken through an empty queue in cycle t not offered in cycle t+4");
        offer_due_cycle = -1;
        latency_checks++;
      end
    end
    order_queued = model.unstarted.size();
    if (rast_prim_valid === 1'b1 && rast_prim_ready === 1'b1) begin
      model.issue(rast_prim_tag);
      if (rast_prim_tag < SB_SLOTS) slot_uses[rast_prim_tag]++;
      prims_issued++;
      if (cyc >= window_start && cyc < window_end) window_prims++;
    end else if (rast_prim_valid === 1'b1) begin
      model.offer_seen(rast_prim_tag);
    end

    // quads
    quads = rast_quad_data;
    if (quads[0]) begin
      last_group_cycle = cyc;
      pass = (model.state == ST_RUN || model.state == ST_RESUME || (model.state == ST_HALT && cyc <= preempt_cycle));
      if (pass) begin
        lanes  = 0;
        starts = 0;
        for (int i = 0; i < 4; i++) if (lanes == i && quads[50*i]) lanes++;
        front_before = model.front_partial;
        model.pass_group(quads, rast_walk_data, expected, own);
        exp_disp[(cyc + 2) % 4] = expected;
        exp_credit[(cyc + 2) % 4] += own;
        groups_passed++;
        if (model.group_failed) walk_errors_seen++;
        for (int i = 0; i < lanes; i++) begin
          lane = quads[50*i +: 50];
          if (i == 0 ? !front_before : lane_last(quads[50*(i-1) +: 50])) starts++;
          if (lane_coverage(lane) != 0) begin
            if (cyc >= window_start && cyc < window_end) window_quads++;
          end
          if (group_id[cyc % 8][i] > 0) begin
            p = prims[group_id[cyc % 8][i]];
            if (lane_coverage(lane) != 0) begin
              if (group_index[cyc % 8][i] != p.passed)
                fail($sformatf("primitive %0d: quad %0d passed where quad %0d was next (lost or repeated)",
                               p.id, group_index[cyc % 8][i], p.passed));
              p.passed++;
            end
            if (lane_last(lane)) begin
              if (p.finished) fail($sformatf("primitive %0d finished twice", p.id));
              if (p.passed != p.n) fail($sformatf("primitive %0d finished after %0d of %0d quads", p.id, p.passed, p.n));
              p.finished = 1;
            end
          end
        end
        if (starts <= 4) starts_histogram[starts]++;
        order_sample(model.group_pops);
        if (lanes >= 2 && lane_coverage(quads[49:0]) == 0 && lane_coverage(quads[99:50]) != 0) empty_ahead_groups++;
      end else begin
        exp_credit[(cyc + 2) % 4] += 1;
        groups_held++;
      end
    end

    // retire tags
    if (ret_shade_valid != 0 || ret_blend_valid != 0) last_tag_cycle = cyc;
    model.retire(ret_shade_valid, ret_shade_tag, ret_blend_valid, ret_blend_tag);

    // halt acknowledge
    if (rast_halt_ack === 1'b1) begin
      if (model.state == ST_HALT && rast_halt === 1'b1 && cyc >= preempt_cycle + 3) begin
        model.state = ST_DRAIN;
      end else begin
        ignored_acks++;
      end
    end

    // save stream
    if (prev_tx_valid && !prev_tx_ready) begin
      if (hub_tx_tvalid !== 1'b1 || hub_tx_tdata !== prev_tx_data || hub_tx_tlast !== prev_tx_last)
        fail("hub_tx beat changed or withdrawn before its transfer");
    end
    if (hub_tx_tvalid === 1'b1) begin
      if (model.state == ST_DRAIN) begin
        if (shade_q.size() != 0 || blend_q.size() != 0 || cyc <= last_tag_cycle)
          fail("save started while retire tags were still due");
        if (!model.drained()) fail("save started before every slot was shaded and blended");
        model.state = ST_SAVE;
        model.save_packet(save_expect);
        save_index    = 0;
        save_started  = 1;
        save_complete = 0;
      end else if (model.state != ST_SAVE) begin
        fail($sformatf("hub_tx_tvalid in state %0d, before the drain ended", model.state));
      end
      if (save_complete) fail("hub_tx beat after the packet's last beat");
      if (hub_tx_tdata !== save_expect[save_index])
        fail($sformatf("save beat %0d of %0d: expected %032h, seen %032h", save_index, save_expect.size(),
                       save_expect[save_index], hub_tx_tdata));
      if (hub_tx_tlast !== (save_index == save_expect.size() - 1))
        fail($sformatf("save beat %0d of %0d: hub_tx_tlast %b", save_index, save_expect.size(), hub_tx_tlast));
      if (hub_tx_tready === 1'b1) begin
        if (save_beat_cycle == cyc - 1) save_back_to_back++;
        save_beat_cycle = cyc;
        save_index++;
        if (save_index == save_expect.size()) begin
          save_complete   = 1;
        end
      end
    end else if (hub_tx_tvalid !== 1'b0) begin
      fail("hub_tx_tvalid unknown");
    end

    // restore stream
    if (hub_rx_tready === 1'b1) begin
      if (model.state != ST_RESTORE && prev_state != ST_RESTORE)
        fail($sformatf("hub_rx_tready high in state %0d", model.state));
    end else if (hub_rx_tready !== 1'b0) begin
      fail("hub_rx_tready unknown");
    end
    if (hub_rx_tvalid && hub_rx_tready === 1'b1) begin
      if (hub_rx_tlast) note("restore beat with tlast taken");
      rx_taken.push_back(hub_rx_tdata);
      rx_taken_last.push_back(hub_rx_tlast);
      if (hub_rx_tlast) rx_last_cycle = cyc;
    end

    // command transfer
    if (fe_cmd_valid && fe_cmd_ready === 1'b1) begin
      note($sformatf("command %0d taken in state %0d", fe_cmd, model.state));
      cmd_pending = 1;
      cmd_kind    = fe_cmd;
      cmd_cycle   = cyc;
      cmd_state   = model.state;
      status      = model.command(fe_cmd);
      cmd_expect  = status;
      if (status < 0) begin
        case (fe_cmd)
          CMD_PREEMPT: begin
            preempt_cycle = cyc;
            halt_low      = 0;
            save_started  = 0;
            save_complete = 0;
            offer_due_cycle = -1;
          end
          CMD_RESTORE: begin
            rx_taken.delete();
            rx_taken_last.delete();
            rx_last_cycle = -1;
          end
          CMD_START: begin
            start_waiting = 1;
            fall_deadline = cyc + 8;
          end
          default: ;
        endcase
      end
    end else if (fe_cmd_ready !== 1'b0 && fe_cmd_ready !== 1'b1) begin
      fail("fe_cmd_ready unknown");
    end

    // remember for the next cycle
    prev_offer_valid       = (rast_prim_valid === 1'b1);
    prev_offer_ready       = (rast_prim_ready === 1'b1);
    prev_offer_data        = rast_prim_data;
    prev_offer_tag         = rast_prim_tag;
    prev_offer_resume      = rast_prim_resume;
    prev_offer_resume_data = rast_resume_data;
    prev_halt              = (rast_halt === 1'b1);
    prev_tx_valid          = (hub_tx_tvalid === 1'b1);
    prev_tx_ready          = (hub_tx_tready === 1'b1);
    prev_tx_data           = hub_tx_tdata;
    prev_tx_last           = hub_tx_tlast;
    prev_state             = model.state;
  endtask

  // The issue-order FIFO keeps its four oldest tags in registers and reads
  // window entry k (slot head+4+k) from its array, which also holds stale
  // tags. A pop of n takes entries 0 to n-1, each from the array only while
  // more than 4+k tags were queued before this cycle's issue. A slot wrongly
  // selected into an entry shows only in the bits it holds and the entry
  // lacks. This cycle's push is left out, as the array takes it at the end
  // of the cycle.
  function automatic void order_sample(int pops);
    int       head;
    int       read;
    int       pushed;
    bit [6:0] absent;

    if (pops == 0) return;
    head   = (model.order_head + SB_SLOTS - pops) % SB_SLOTS;
    pushed = (model.unstarted.size() + pops > order_queued) ? (head + order_queued) % SB_SLOTS : -1;
    if (order_queued > 4) order_deep[head]++;
    for (int k = 0; k < pops && k < 4; k++) begin
      if (order_queued > 4 + k) begin
        read = (head + 4 + k) % SB_SLOTS;
        order_window[read][k]++;
        absent = ~7'(model.order_ring[read]);
        for (int s = 0; s < SB_SLOTS; s++)
          if (s != read && s != pushed) order_lift[s][k] |= 7'(model.order_ring[s]) & absent;
      end
    end
  endfunction

  task automatic check_restore_taken(input string what);
    if (rx_beats.size() != 0 || rx_last_cycle < 0 || rx_last_cycle >= cyc)
      fail({"restore ", what, " before the packet's last beat was taken"});
    if (rx_taken.size() != rx_packet.size()) fail("restore took a different number of beats than were sent");
    foreach (rx_taken[i])
      if (rx_taken[i] !== rx_packet[i] || rx_taken_last[i] !== rx_packet_last[i])
        fail($sformatf("restore beat %0d taken differs from the beat sent", i));
  endtask

  task automatic check_response();
    int status;
    note($sformatf("response %0d to command %0d of cycle %0d, rast_halt %b", fe_done_status, cmd_kind, cmd_cycle,
                   rast_halt));
    if ($isunknown(fe_done_status)) fail("fe_done_status unknown");
    status = fe_done_status;
    resp_count++;
    if (cmd_expect == STATUS_REFUSED) begin
      if (status != STATUS_REFUSED)
        fail($sformatf("command %0d of cycle %0d answered %0d, expected 1 (refused)", cmd_kind, cmd_cycle, status));
    end else begin
      case (cmd_kind)
        CMD_PREEMPT: begin
          if (!save_complete) fail("preempt answered before the save packet's last beat");
          if (status != STATUS_DONE) fail($sformatf("preempt answered %0d, expected 0", status));
          last_save = save_expect;
          if (save_expect[0][40]) partial_slots[save_expect[1 + 4 * save_expect[0][31:24]][7:0]]++;
          model.save_done();
          save_started  = 0;
          save_complete = 0;
        end
        CMD_RESTORE: begin
          if (restore_loaded) begin
            if (status != STATUS_DONE) fail($sformatf("restore answered %0d after entering RESUME", status));
            restore_loaded = 0;
          end else begin
            check_restore_taken("answered");
            cmd_expect = model.restore_status(rx_packet, rx_packet_last);
            if (status != cmd_expect)
              fail($sformatf("restore answered %0d, expected %0d", status, cmd_expect));
            if (status == STATUS_DONE) begin
              model.restore_load(rx_packet);
              halt_low      = 0;
              fall_deadline = cyc + 8;
            end else begin
              model.restore_failed();
            end
          end
        end
        CMD_START: begin
          if (status != STATUS_DONE) fail($sformatf("start answered %0d, expected 0", status));
        end
        default: fail("response to a reserved command that was not refused");
      endcase
    end
    last_status = status;
    cmd_pending = 0;
  endtask

  // ===================================================================
  // RASTERIZER
  // ===================================================================

  task automatic ras_accept();
    int         id;
    int         index;
    prim_t      p;
    ras_entry_t e;
    id = rast_prim_data[31:0];
    if (!prims.exists(id)) begin
      fail($sformatf("rasterizer was offered an unknown primitive %0d", id));
      return;
    end
    p     = prims[id];
    index = 0;
    if (rast_prim_resume) begin
      index = p.resume_index(rast_resume_data, rast_prim_tag);
      if (index < 0) begin
        fail($sformatf("primitive %0d resumed with walk state %032h that matches no quad", id, rast_resume_data));
        return;
      end
      if (index != p.passed)
        fail($sformatf("primitive %0d resumes at quad %0d, but %0d quads have passed", id, index, p.passed));
      resume_checks++;
    end
    e.id     = id;
    e.tag    = rast_prim_tag;
    e.index  = index;
    e.groups = 0;
    ras_list.push_back(e);
  endtask

  function automatic int ras_quads_ready();
    int total;
    total = 0;
    foreach (ras_list[k]) begin
      if (prims[ras_list[k].id].n == 0) total++;
      else total += prims[ras_list[k].id].n - ras_list[k].index;
    end
    return total;
  endfunction

  task automatic ras_build(output bit [199:0] quads, output bit [127:0] walk);
    int        lanes;
    int        limit;
    int        k;
    int        last_id;
    bit [19:0] last_tile;
    bit [19:0] tile;
    int        i;
    prim_t     p;
    prim_t     lp;
    int        ltag;
    int        lindex;
    bit        closed;

    quads  = '0;
    walk   = '0;
    lanes  = 0;
    limit  = ras_random_lanes ? 1 + rnd(ras_lanes) : ras_lanes;
    k      = 0;
    last_id = -1;
    last_tile = 0;
    ras_next_last    = 0;
    ras_next_prim    = ras_list[0].id;
    ras_next_prim_group = ras_list[0].groups;
    ras_list[0].groups++;
    while (lanes < limit && k < ras_list.size()) begin
      p = prims[ras_list[k].id];
      closed = 0;
      if (p.n == 0) begin
        quads[50*lanes +: 50] = make_lane(1, p.interlock, 8'(ras_list[k].tag), p.empty_x, p.empty_y, 4'd0,
                                          p.empty_payload);
        group_id[(cyc + 1) % 8][lanes]    = p.id;
        group_index[(cyc + 1) % 8][lanes] = 0;
        ras_list[k].index = 1;
        lanes++;
        closed = 1;
      end else begin
        i    = ras_list[k].index;
        tile = walk_tile(p.x[i], p.y[i]);
        if (lanes > 0 && last_id == p.id && tile != last_tile) break;
        quads[50*lanes +: 50] = make_lane(i == p.n - 1, p.interlock, 8'(ras_list[k].tag), p.x[i], p.y[i],
                                          p.coverage[i], p.payload[i]);
        group_id[(cyc + 1) % 8][lanes]    = p.id;
        group_index[(cyc + 1) % 8][lanes] = i;
        ras_list[k].index++;
        lanes++;
        last_id   = p.id;
        last_tile = tile;
        closed    = (i == p.n - 1);
      end
      lp     = p;
      ltag   = ras_list[k].tag;
      lindex = ras_list[k].index;
      if (closed) begin
        ras_next_last = 1;
        k++;
        if (!ras_multi) break;
      end
    end
    for (int j = lanes; j < 4; j++) group_id[(cyc + 1) % 8][j] = 0;
    ras_next_partial = !lane_last(quads[50*(lanes-1) +: 50]);
    walk = lp.walk_state(lindex, 8'(ltag));
    while (ras_list.size() > 0 && ras_list[0].index >= ((prims[ras_list[0].id].n == 0) ? 1 : prims[ras_list[0].id].n))
      void'(ras_list.pop_front());
  endtask

  // Noise on the inputs that a core reset ignores, up to the last edge in reset.
  function automatic bit junk();
    return reset_junk && core_rst_active;
  endfunction

  function automatic bit [199:0] noise_lanes();
    bit [199:0] lanes;
    lanes    = {rnd32(), rnd32(), rnd32(), rnd32(), rnd32(), rnd32(), 8'(rnd(256))};
    lanes[0] = 1'b0;
    return lanes;
  endfunction

  function automatic bit [199:0] upper_lanes();
    bit [199:0] lanes;
    lanes      = ras_last_group;
    lanes[0]   = 1'b0;
    lanes[50]  = 1'b1;
    lanes[100] = 1'b1;
    lanes[150] = 1'b1;
    return lanes;
  endfunction

  task automatic rasterizer_step();
    bit [199:0] quads;
    bit [127:0] walk;
    bit         send;

    for (int j = 0; j < 4; j++) group_id[(cyc + 1) % 8][j] = 0;
    ras_next_group = 0;
    ras_next_last  = 0;
    ras_next_partial = 0;

    if (cyc_in_reset) begin
      ras_list.delete();
      ras_quiet_next = 0;
      ras_credits   = 0;
      ras_halted    = 0;
      ras_acked     = 0;
      ras_prev_halt = 1;
      ras_idle      = 0;
      man_quads.delete();
      man_walk.delete();
      rast_quad_data  <= junk() ? {rnd32(), rnd32(), rnd32(), rnd32(), rnd32(), rnd32(), 8'(rnd(256)), 1'b1} : '0;
      rast_walk_data  <= rnd128();
      rast_prim_ready <= junk() && rnd(2);
      rast_halt_ack   <= junk() && rnd(2);
      return;
    end

    ras_credits += rast_credit;
    if (rast_prim_valid === 1'b1 && rast_prim_ready === 1'b1) ras_accept();

    if (rast_halt === 1'b1 && !ras_prev_halt && !ras_halted) begin
      ras_halted    = 1;
      ras_acked     = 0;
      ras_extra     = rnd(ras_extra_max + 1);
      ras_ack_delay = rnd(ras_ack_max + 1) + ras_ack_hold;
    end
    if (rast_halt === 1'b0 && ras_halted && ras_acked) begin
      ras_halted = 0;
      ras_acked  = 0;
    end
    ras_prev_halt = (rast_halt === 1'b1);

    if (ras_walk && ras_credits == 0 && ras_list.size() > 0 && !ras_halted && !ras_quiet_next && man_quads.size() == 0 &&
        ras_stray == 0)
      ras_starved++;

    quads = '0;
    walk  = rnd128();
    send  = 0;
    if (ras_quiet_next) begin
      ras_quiet_next = 0;
    end else if (man_quads.size() > 0) begin
      if (ras_credits > 0) begin
        quads = man_quads.pop_front();
        walk  = man_walk.pop_front();
        send  = 1;
      end
    end else if (ras_stray > 0) begin
      if (ras_credits > 0) begin
        for (int j = 0; j < 4; j++) quads[50*j +: 50] = {rnd32(), 18'(rnd(262144))};
        quads[0] = 1'b1;
        ras_stray--;
        send = 1;
      end
    end else if (ras_walk && ras_credits > 0 && ras_list.size() > 0 && (!ras_halted || ras_extra > 0) &&
                 rnd(100) < ras_group_pct &&
                 (!ras_fill || ras_quads_ready() >= ras_lanes || ras_idle > 6)) begin
      ras_build(quads, walk);
      send = 1;
      if (ras_halted) ras_extra--;
    end
    if (send) begin
      ras_credits--;
      ras_idle       = 0;
      ras_next_group = 1;
      ras_last_group = quads;
    end else begin
      ras_idle++;
      if (ras_noise) quads = noise_lanes();
      if (ras_hold_upper) quads = upper_lanes();
    end
    rast_quad_data <= quads;
    rast_walk_data <= walk;

    // halt: drop what is held, then acknowledge
    rast_halt_ack <= 1'b0;
    if (ras_halted && !ras_acked && (ras_extra == 0 || !send)) begin
      ras_extra = 0;
      ras_list.delete();
      if (ras_ack_delay == 0) begin
        rast_halt_ack <= 1'b1;
        ras_acked = 1;
      end else begin
        ras_ack_delay--;
      end
    end
    if (ras_spurious_ack) begin
      rast_halt_ack   <= 1'b1;
      ras_spurious_ack = 0;
    end

    rast_prim_ready <= !ras_halted && ras_list.size() < ras_capacity && rnd(100) < ras_ready_pct;
  endtask

  // ===================================================================
  // DISPATCH AND RETIRE TAGS
  // ===================================================================

  task automatic push_tag(ref tag_item_t q[$], input int due, input int seq, input bit [7:0] tag);
    tag_item_t item;
    if (q.size() > 0 && q[q.size() - 1].due > due) due = q[q.size() - 1].due;
    item.due = due;
    item.seq = seq;
    item.tag = tag;
    q.push_back(item);
  endtask

  // A blend tag never goes ahead of the shade tag of its quad.
  task automatic drive_tags(ref tag_item_t q[$], input bit blend, output bit [3:0] valid, output bit [31:0] tags);
    int order[4];
    int count;
    int j;
    int t;
    valid = 0;
    tags  = rnd32();
    count = 0;
    for (int i = 0; i < 4; i++) order[i] = i;
    if (tag_scatter)
      for (int i = 3; i > 0; i--) begin
        j = rnd(i + 1);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
    while (count < tag_max && q.size() > 0 && q[0].due <= cyc + 1 && (!blend || q[0].seq < shade_done)) begin
      valid[order[count]]       = 1'b1;
      tags[8*order[count] +: 8] = q[0].tag;
      void'(q.pop_front());
      if (!blend) shade_done++;
      count++;
    end
  endtask

  task automatic dispatch_step();
    bit [3:0]  valid;
    bit [31:0] tags;
    bit        any;
    bit [49:0] lane;

    if (cyc_in_reset) begin
      disp_pool  = disp_pool_size;
      disp_total = disp_pool_size;
      disp_returns.delete();
      shade_q.delete();
      blend_q.delete();
      tag_seq    = 0;
      shade_done = 0;
      stray_tags = 0;
      disp_credit     <= junk() && rnd(2);
      ret_shade_valid <= junk() ? 4'(rnd(16)) : 4'd0;
      ret_blend_valid <= junk() ? 4'(rnd(16)) : 4'd0;
      ret_shade_tag   <= rnd32();
      ret_blend_tag   <= rnd32();
      return;
    end

    any = 0;
    for (int i = 0; i < 4; i++) begin
      lane = disp_quad_data[50*i +: 50];
      if (lane[0]) begin
        any = 1;
        push_tag(shade_q, cyc + shade_lat + rnd(shade_jitter + 1), tag_seq, lane_tag(lane));
        push_tag(blend_q, cyc + blend_lat + rnd(blend_jitter + 1), tag_seq, lane_tag(lane));
        tag_seq++;
      end
    end
    if (any) begin
      if (!disp_quad_data[0]) disp_lane0_empty++;
      disp_returns.push_back(cyc + disp_credit_lat + rnd(disp_credit_jitter + 1));
    end
    while (disp_returns.size() > 0 && disp_returns[0] <= cyc) begin
      disp_pool++;
      void'(disp_returns.pop_front());
    end
    if (disp_pool > 0 && rnd(100) < disp_grant_pct) begin
      disp_credit <= 1'b1;
      disp_pool--;
    end else begin
      disp_credit <= 1'b0;
    end

    if (stray_tags) begin
      ret_shade_valid <= stray_shade_valid;
      ret_shade_tag   <= stray_shade_tag;
      ret_blend_valid <= stray_blend_valid;
      ret_blend_tag   <= stray_blend_tag;
      stray_tags = 0;
    end else begin
      drive_tags(shade_q, 0, valid, tags);
      ret_shade_valid <= valid;
      ret_shade_tag   <= tags;
      if (blend_hold) begin
        ret_blend_valid <= 4'd0;
        ret_blend_tag   <= rnd32();
      end else begin
        drive_tags(blend_q, 1, valid, tags);
        ret_blend_valid <= valid;
        ret_blend_tag   <= tags;
      end
    end
  endtask

  // ===================================================================
  // SETUP, HUB AND FRONT END
  // ===================================================================

  task automatic setup_step();
    bit [511:0] filler;
    if (!cyc_in_reset && setup_valid && setup_ready === 1'b1) begin
      void'(setup_fifo.pop_front());
      setup_hold_valid = 0;
    end
    for (int w = 0; w < 16; w++) filler[32*w +: 32] = rnd32();
    if (setup_fifo.size() > 0 && (setup_hold_valid || rnd(100) < setup_pct)) begin
      setup_valid     <= 1'b1;
      setup_data      <= setup_fifo[0];
      setup_hold_valid = 1;
    end else begin
      setup_valid <= 1'b0;
      setup_data  <= filler;
    end
  endtask

  task automatic hub_tx_step();
    if (cyc_in_reset) begin
      tx_hold_left = 0;
      hub_tx_tready <= junk() && rnd(2);
      return;
    end
    if (tx_hold_left > 0) begin
      tx_hold_left--;
      hub_tx_tready <= 1'b0;
    end else if (tx_hold_pct > 0 && rnd(1000) < tx_hold_pct) begin
      tx_hold_left = tx_hold_min + rnd(tx_hold_max - tx_hold_min + 1);
      hub_tx_tready <= 1'b0;
    end else begin
      hub_tx_tready <= (rnd(100) < tx_ready_pct);
    end
  endtask

  task automatic hub_rx_step();
    if (cyc_in_reset) begin
      rx_beats.delete();
      rx_lasts.delete();
      hub_rx_tvalid <= junk() && rnd(2);
      hub_rx_tlast  <= junk() && rnd(2);
      hub_rx_tdata  <= rnd128();
      return;
    end
    if (hub_rx_tvalid && hub_rx_tready === 1'b1) begin
      void'(rx_beats.pop_front());
      void'(rx_lasts.pop_front());
    end else if (hub_rx_tvalid) begin
      return;
    end
    if (rx_gap_left > 0) rx_gap_left--;
    else if (rx_gap_max > 0 && rnd(100) < 2) rx_gap_left = rnd(rx_gap_max + 1);
    if (rx_beats.size() > 0 && rx_gap_left == 0 && rnd(100) < rx_pct) begin
      hub_rx_tvalid <= 1'b1;
      hub_rx_tdata  <= rx_beats[0];
      hub_rx_tlast  <= rx_lasts[0];
    end else begin
      hub_rx_tvalid <= 1'b0;
      hub_rx_tdata  <= rnd128();
      hub_rx_tlast  <= rnd(2);
    end
  endtask

  task automatic frontend_step();
    bit raise;
    if (!cyc_in_reset && fe_cmd_valid && fe_cmd_ready === 1'b1) fe_req = 0;
    if (cyc_in_reset) begin
      fe_cmd_valid <= (fe_req && fe_hold_in_reset) || (junk() && rnd(2));
      fe_cmd       <= (fe_req && fe_hold_in_reset) ? 2'(fe_req_cmd) : 2'(rnd(4));
      return;
    end
    raise = 0;
    if (fe_req) begin
      if (fe_cmd_valid) raise = 1;
      else if (cyc >= fe_trigger_deadline) raise = 1;
      else
        case (fe_trigger)
          TRIG_NOW:     raise = 1;
          TRIG_LAST:    raise = ras_next_group && ras_next_last;
          TRIG_PARTIAL: raise = ras_next_group && ras_next_partial;
          TRIG_GAP:     raise = !ras_next_group && ras_list.size() > 0;
          TRIG_SETUP:   raise = setup_fifo.size() > 0 && setup_ready === 1'b1;
          TRIG_STALL:   raise = rast_prim_valid === 1'b1 && rast_prim_ready === 1'b0;
          TRIG_GROUP:   raise = ras_next_group && ras_next_prim == fe_trigger_prim &&
                                ras_next_prim_group == fe_trigger_group;
          default:      raise = 1;
        endcase
    end
    if (raise && !fe_cmd_valid && fe_req_cmd == CMD_PREEMPT && ras_ack_early) ras_spurious_ack = 1;
    if (raise && !fe_cmd_valid && ras_quiet && fe_trigger == TRIG_GROUP && ras_next_group &&
        ras_next_prim == fe_trigger_prim && ras_next_prim_group == fe_trigger_group)
      ras_quiet_next = 1;
    fe_cmd_valid <= raise;
    fe_cmd       <= raise ? 2'(fe_req_cmd) : 2'(rnd(4));
  endtask

  // ===================================================================
  // REGISTER RING
  // ===================================================================

  localparam int RX_EMPTY  = 0;
  localparam int RX_WORD   = 1;
  localparam int RX_ERROR  = 2;
  localparam int RX_EITHER = 3;

  typedef struct {
    bit [31:0] word;
    int        id;
  } ring_item_t;

  bit         ring_rst_active;
  int         ring_release_edges;
  bit         rcyc_in_reset;
  ring_item_t ring_tx_q[$];
  bit         ring_background;
  int         ring_bg_pct;
  int         ring_next_id_drive;
  int         rexp_kind;
  bit [31:0]  rexp_word;
  bit [3:0]   rexp_codes;
  int         rexp_id;
  bit [31:0]  rexp_request;
  bit         ring_open;
  bit [31:0]  ring_open_word;
  int         ring_open_id;
  bit         ring_open_reset;
  realtime    ring_open_time;         // ring edge that took the open access
  realtime    rexp_time;
  realtime    ring_reset_time;        // core reset assertion while the access was open
  bit [31:0]  ring_reset_own;         // the access's own response at that assertion
  bit [31:0]  ring_result[int];
  bit         ring_done[int];
  bit         ring_dropped[int];
  int         ring_ids;
  int         ring_forwarded;
  bit         ring_scratch_either;
  bit [15:0]  ring_scratch_other;

  always @(posedge ring_clk) ring_edge();

  function automatic bit core_certain_reset();
    return core_rst_active && ($realtime - core_assert_time >= 16.5);
  endfunction

  function automatic bit core_certain_running();
    return !core_rst_active && ($realtime - core_out_time >= 16.5);
  endfunction

  task automatic ring_finish(int id, bit [31:0] word, bit dropped);
    if (id > 0) begin
      ring_result[id]  = word;
      ring_done[id]    = 1;
      ring_dropped[id] = dropped;
    end
  endtask

  task automatic ring_response_check();
    bit [31:0] expected;
    bit [31:0] seen;
    realtime   after;
    seen = ring_out_data;
    if (ring_scratch_either && ring_open_word[31:30] == RING_READ && ring_open_word[23:16] == REG_SCRATCH) begin
      if (seen[31:30] == 2'd2 && seen[15:0] == ring_scratch_other) model.scratch = ring_scratch_other;
      ring_scratch_either = 0;
    end
    if (seen[29:24] !== 6'd0) fail($sformatf("ring response %08h to %08h carries hop %0d, expected 0", seen,
                                             ring_open_word, seen[29:24]));
    if (ring_open_reset) begin
      // A core reset in the crossing may cut the access until the core's
      // third edge after the take, which can lie up to four core periods on.
      expected = ring_reset_own;
      after    = ring_reset_time - ring_open_time;
      if (seen[31:30] !== 2'd3 || seen[15:0] !== 16'(CODE_RESET)) begin
        if (after < 2.0 * period_ns)
          fail($sformatf("ring response %08h to %08h with a core reset %0.3f ns after the take, expected code 2",
                         seen, ring_open_word, after));
        else if (expected[31:30] == 2'd2 &&
                 (seen[31:30] !== 2'd2 || seen[23:16] !== expected[23:16] || seen[15:0] !== expected[15:0]))
          fail($sformatf("ring response %08h to %08h with a core reset %0.3f ns after the take, expected %08h or code 2",
                         seen, ring_open_word, after, expected));
        else if (expected[31:30] != 2'd2 && (seen[31:30] !== 2'd3 || seen[15:0] !== expected[15:0]))
          fail($sformatf("ring response %08h to %08h with a core reset %0.3f ns after the take, expected code %0d or 2",
                         seen, ring_open_word, after, expected[15:0]));
      end
    end else begin
      expected = model.ring_response(ring_open_word, 0);
      if (expected[31:30] == 2'd2) begin
        if (seen[31:30] !== 2'd2 || seen[23:16] !== expected[23:16] || seen[15:0] !== expected[15:0])
          fail($sformatf("ring response %08h to request %08h, expected kind 2, address %02h, data %04h",
                         seen, ring_open_word, expected[23:16], expected[15:0]));
      end else begin
        if (seen[31:30] !== 2'd3 || seen[15:0] !== expected[15:0])
          fail($sformatf("ring response %08h to request %08h, expected kind 3 code %0d", seen, ring_open_word,
                         expected[15:0]));
      end
    end
    ring_finish(ring_open_id, seen, 0);
    ring_open = 0;
  endtask

  task automatic ring_edge();
    bit [31:0]  word;
    bit [31:0]  seen;
    ring_item_t item;
    int         id;

    rcyc++;
    id = ring_next_id_drive;

    if (!ring_rst_n) begin
      rcyc_in_reset      = 1;
      ring_release_edges = 0;
    end else if (ring_rst_active) begin
      ring_release_edges++;
      rcyc_in_reset = 1;
      if (ring_release_edges == 2) ring_rst_active = 0;
    end else begin
      rcyc_in_reset = 0;
    end

    if (rcyc_in_reset) begin
      if (ring_out_valid !== 1'b0) fail($sformatf("ring_out_valid %b while the ring domain is in reset", ring_out_valid));
      if (ring_open) begin
        ring_finish(ring_open_id, 0, 1);
        ring_open = 0;
      end
      if (rexp_kind == RX_ERROR || rexp_kind == RX_EITHER) ring_finish(rexp_id, 0, 1);
      if (ring_in_valid) ring_finish(id, 0, 1);
      rexp_kind = RX_EMPTY;
    end else begin
      seen = ring_out_data;
      case (rexp_kind)
        RX_EMPTY: begin
          if (ring_out_valid === 1'b1) begin
            if (ring_open) ring_response_check();
            else fail($sformatf("ring word %08h in a free slot with no access open", seen));
          end else if (ring_out_valid !== 1'b0) begin
            fail("ring_out_valid unknown");
          end
        end
        RX_WORD: begin
          if (ring_out_valid !== 1'b1 || seen !== rexp_word)
            fail($sformatf("ring word %08h (valid %b), expected %08h forwarded", seen, ring_out_valid, rexp_word));
          ring_forwarded++;
        end
        RX_ERROR: begin
          if (ring_out_valid !== 1'b1 || seen[31:30] !== 2'd3 || seen[29:24] !== 6'd0 || seen[15:0] > 3 ||
              !rexp_codes[seen[3:0]])
            fail($sformatf("ring answer %08h (valid %b) to %08h, expected kind 3 with code in %b", seen,
                           ring_out_valid, rexp_request, rexp_codes));
          ring_finish(rexp_id, seen, 0);
        end
        RX_EITHER: begin
          if (ring_out_valid === 1'b1) begin
            if (seen[31:30] !== 2'd3 || seen[29:24] !== 6'd0 || seen[15:0] !== 16'(CODE_RESET))
              fail($sformatf("ring answer %08h to %08h next to a core reset, expected code 2 or none", seen,
                             rexp_request));
            ring_finish(rexp_id, seen, 0);
          end else begin
            ring_open       = 1;
            ring_open_word  = rexp_request;
            ring_open_id    = rexp_id;
            ring_open_reset = 0;
            ring_open_time  = rexp_time;
          end
        end
        default: ;
      endcase

      rexp_kind = RX_EMPTY;
      if (ring_in_valid) begin
        word = ring_in_data;
        if (word[31:30] >= 2) begin
          rexp_kind = RX_WORD;
          rexp_word = word;
        end else if (word[29:24] != 0) begin
          rexp_kind = RX_WORD;
          rexp_word = {word[31:30], word[29:24] - 6'd1, word[23:0]};
        end else begin
          rexp_request = word;
          rexp_id      = id;
          rexp_time    = $realtime;
          if (core_certain_reset()) begin
            rexp_kind  = RX_ERROR;
            rexp_codes = 4'b0100;
          end else if (ring_open) begin
            rexp_kind  = RX_ERROR;
            rexp_codes = core_certain_running() ? 4'b0010 : 4'b0110;
          end else if (!core_certain_running()) begin
            rexp_kind = RX_EITHER;
          end else begin
            ring_open       = 1;
            ring_open_word  = word;
            ring_open_id    = id;
            ring_open_reset = 0;
            ring_open_time  = $realtime;
          end
        end
      end
    end

    // drive the next word
    ring_next_id_drive = 0;
    if (ring_tx_q.size() > 0) begin
      item = ring_tx_q.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data  <= item.word;
      ring_next_id_drive = item.id;
    end else if (ring_background && ring_rnd(100) < ring_bg_pct) begin
      word = {ring_rnd(65536), ring_rnd(65536)};
      if (word[31:30] < 2 && word[29:24] == 0) word[29:24] = 6'd1 + ring_rnd(63);
      ring_in_valid <= 1'b1;
      ring_in_data  <= word;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= {ring_rnd(65536), ring_rnd(65536)};
    end
  endtask

  task automatic ring_send(input bit [31:0] word, output int id);
    ring_item_t item;
    ring_ids++;
    id = ring_ids;
    ring_done[id]    = 0;
    ring_dropped[id] = 0;
    item.word = word;
    item.id   = id;
    ring_tx_q.push_back(item);
  endtask

  task automatic ring_wait(input int id, output bit [31:0] response, output bit dropped);
    int waited;
    waited = 0;
    while (!ring_done[id]) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 400) fail($sformatf("ring request %0d got no response in 400 ring cycles", id));
    end
    response = ring_result[id];
    dropped  = ring_dropped[id];
  endtask

  function automatic bit [31:0] ring_word(int kind, int hop, int address, bit [15:0] data);
    return {2'(kind), 6'(hop), 8'(address), data};
  endfunction

  // A read or write to this node, retried while the core is leaving reset.
  task automatic ring_do_access(input int kind, input int address, input bit [15:0] data, output bit [31:0] response);
    int id;
    bit dropped;
    for (int attempt = 0; attempt < 6; attempt++) begin
      @(negedge ring_clk);
      ring_send(ring_word(kind, 0, address, data), id);
      ring_wait(id, response, dropped);
      if (dropped) fail("ring access dropped with no ring reset");
      if (!(response[31:30] == 2'd3 && response[15:0] == CODE_RESET && !core_certain_running())) return;
    end
    fail("ring access kept answering code 2 after the core left reset");
  endtask

  // RING JOBS
  localparam int RJ_ACCESS = 0;
  localparam int RJ_EXPECT = 1;
  localparam int RJ_STATUS = 2;

  bit         rjob_busy;
  int         rjob_kind;
  int         rjob_access;
  int         rjob_address;
  bit [15:0]  rjob_data;
  bit [31:0]  rjob_response;
  string      rjob_what;

  initial begin
    forever begin
      @(negedge ring_clk);
      if (rjob_busy) begin
        case (rjob_kind)
          RJ_ACCESS: ring_do_access(rjob_access, rjob_address, rjob_data, rjob_response);
          RJ_EXPECT: begin
            ring_do_access(RING_READ, rjob_address, 16'd0, rjob_response);
            if (rjob_response[31:30] != 2'd2 || rjob_response[15:0] != rjob_data)
              fail($sformatf("%s: register %02h answered %08h, expected %04h", rjob_what, rjob_address, rjob_response,
                             rjob_data));
          end
          default: begin
            // the ring monitor compares each answer with the model
            for (int address = REG_STATE; address <= REG_RESTORE_COUNT; address++) begin
              ring_do_access(RING_READ, address, 16'd0, rjob_response);
              if (rjob_response[31:30] != 2'd2)
                fail($sformatf("%s: register %02h answered %08h", rjob_what, address, rjob_response));
            end
          end
        endcase
        rjob_busy = 0;
      end
    end
  end

  task automatic ring_job(input int kind, input int access, input int address, input bit [15:0] data,
                          input string what);
    rjob_kind    = kind;
    rjob_access  = access;
    rjob_address = address;
    rjob_data    = data;
    rjob_what    = what;
    rjob_busy    = 1;
    while (rjob_busy) @(negedge ring_clk);
  endtask

  task automatic ring_access(input int kind, input int address, input bit [15:0] data, output bit [31:0] response);
    ring_job(RJ_ACCESS, kind, address, data, "");
    response = rjob_response;
  endtask

  task automatic ring_expect(input int address, input bit [15:0] value, input string what);
    ring_job(RJ_EXPECT, RING_READ, address, value, what);
  endtask

  task automatic ring_write(input int address, input bit [15:0] data);
    ring_job(RJ_ACCESS, RING_WRITE, address, data, "");
  endtask

  task automatic check_registers(input string what);
    ring_job(RJ_STATUS, RING_READ, 0, 16'd0, what);
  endtask

  // ===================================================================
  // TEST HELPERS
  // ===================================================================

  task automatic send_command(input int cmd, input int trigger);
    @(negedge core_clk);
    if (fe_req) fail("bench issued a command while another was waiting");
    fe_req              = 1;
    fe_req_cmd          = cmd;
    fe_trigger          = trigger;
    fe_trigger_deadline = cyc + 400;
  endtask

  task automatic wait_response(output int status);
    int count;
    int waited;
    count  = resp_count;
    waited = 0;
    while (resp_count == count) begin
      @(negedge core_clk);
      waited++;
      if (waited > 40000) fail($sformatf("no response to command %0d", fe_req_cmd));
    end
    status = last_status;
  endtask

  task automatic load_packet(input bit [127:0] beats[$], input bit lasts[$]);
    @(negedge core_clk);
    rx_beats       = beats;
    rx_lasts       = lasts;
    rx_packet      = beats;
    rx_packet_last = lasts;
  endtask

  function automatic void lasts_for(ref bit lasts[$], input int size);
    lasts.delete();
    for (int i = 0; i < size; i++) lasts.push_back(i == size - 1);
  endfunction

  // CORE OPERATIONS
  localparam int OP_COMMAND   = 1;
  localparam int OP_PREEMPT   = 2;
  localparam int OP_RESTORE   = 3;
  localparam int OP_START     = 4;
  localparam int OP_IDLE      = 5;
  localparam int OP_COMPLETE  = 6;
  localparam int OP_CREDITS   = 7;
  localparam int OP_MALFORMED = 8;

  bit         op_busy;
  int         op_code;
  int         op_arg;
  int         op_arg2;
  bit [127:0] op_beats[$];
  bit         op_lasts[$];
  string      op_what;

  task automatic do_command(input int cmd, input int expect_status);
    int status;
    send_command(cmd, TRIG_NOW);
    wait_response(status);
    if (status != expect_status) fail($sformatf("command %0d answered %0d, expected %0d", cmd, status, expect_status));
  endtask

  task automatic wait_running();
    int waited;
    waited = 0;
    while (!((model.state == ST_RUN || model.state == ST_RESUME) && halt_low)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 200) fail("block did not enter RUN or RESUME");
    end
  endtask

  task automatic do_restore(input int expect_status);
    load_packet(op_beats, op_lasts);
    do_command(CMD_RESTORE, expect_status);
    if (expect_status == STATUS_DONE) wait_running();
  endtask

  task automatic do_idle(input int limit);
    int waited;
    waited = 0;
    while (setup_fifo.size() > 0 || model.queue_count() > 0 || ras_list.size() > 0 || shade_q.size() > 0 ||
           blend_q.size() > 0 || disp_returns.size() > 0 || man_quads.size() > 0 || model.free_slots() != SB_SLOTS ||
           cyc < last_tag_cycle + 8) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("traffic did not drain: setup %0d, queue %0d, rasterizer %0d, tags %0d, free slots %0d",
                       setup_fifo.size(), model.queue_count(), ras_list.size(), shade_q.size() + blend_q.size(),
                       model.free_slots()));
    end
  endtask

  task automatic do_malformed();
    bit [15:0] errors;
    errors = model.err_stream;
    load_packet(op_beats, op_lasts);
    do_command(CMD_RESTORE, STATUS_MALFORMED);
    if (model.err_stream != errors + 1) fail({"model did not count the malformed packet: ", op_what});
    repeat (4) @(negedge core_clk);
    if (rx_beats.size() != 0) fail({"block left beats of a malformed packet untaken: ", op_what});
    ring_expect(REG_STATE, ST_EMPTY, op_what);
    ring_expect(REG_ERR_STREAM, model.err_stream, op_what);
    ring_expect(REG_FREE_SLOTS, SB_SLOTS, op_what);
    ring_expect(REG_QUEUE_COUNT, 0, op_what);
  endtask

  initial begin
    int status;
    forever begin
      @(negedge core_clk);
      if (op_busy) begin
        case (op_code)
          OP_COMMAND: do_command(op_arg, op_arg2);
          OP_PREEMPT: begin
            send_command(CMD_PREEMPT, op_arg);
            wait_response(status);
            if (status != STATUS_DONE) fail($sformatf("preempt answered %0d", status));
          end
          OP_RESTORE: do_restore(op_arg);
          OP_START: begin
            do_command(CMD_START, STATUS_DONE);
            wait_running();
          end
          OP_IDLE: do_idle(op_arg);
          OP_COMPLETE: begin
            foreach (prims[id])
              if (prims[id].tracked && !prims[id].finished)
                fail($sformatf("primitive %0d ended with %0d of %0d quads passed", id, prims[id].passed,
                               prims[id].n));
          end
          OP_CREDITS: begin
            for (int k = 0; k < 200 && (ras_credits != disp_total || disp_pool != 0); k++) @(negedge core_clk);
            if (ras_credits != disp_total || disp_pool != 0)
              fail($sformatf("%s: rasterizer holds %0d credits and dispatch %0d, expected %0d and 0", op_what,
                             ras_credits, disp_pool, disp_total));
          end
          OP_MALFORMED: do_malformed();
          default: fail("bench asked for an unknown operation");
        endcase
        op_busy = 0;
      end
    end
  end

  task automatic run_op(input int code, input int arg, input string what);
    op_code = code;
    op_arg  = arg;
    op_what = what;
    op_busy = 1;
    while (op_busy) @(negedge core_clk);
  endtask

  task automatic command(input int cmd, input int expect_status);
    op_arg2 = expect_status;
    run_op(OP_COMMAND, cmd, "");
  endtask

  task automatic preempt(input int trigger);
    run_op(OP_PREEMPT, trigger, "");
  endtask

  task automatic restore(input bit [127:0] beats[$], input int expect_status);
    op_beats = beats;
    lasts_for(op_lasts, beats.size());
    run_op(OP_RESTORE, expect_status, "");
  endtask

  task automatic packet_restore_last();
    op_beats = last_save;
    lasts_for(op_lasts, last_save.size());
    run_op(OP_RESTORE, STATUS_DONE, "");
  endtask

  task automatic malformed(input string what, input bit [127:0] beats[$], input bit lasts[$]);
    op_beats = beats;
    op_lasts = lasts;
    run_op(OP_MALFORMED, 0, what);
  endtask

  task automatic start_context();
    run_op(OP_START, 0, "");
  endtask

  task automatic wait_idle(input int limit);
    run_op(OP_IDLE, limit, "");
  endtask

  task automatic check_complete();
    run_op(OP_COMPLETE, 0, "");
  endtask

  task automatic expect_packet(input bit [127:0] seen[$], input bit [127:0] expected[$], input string what);
    if (seen.size() != expected.size())
      fail($sformatf("%s: %0d beats saved, expected %0d", what, seen.size(), expected.size()));
    foreach (expected[i])
      if (seen[i] !== expected[i])
        fail($sformatf("%s: save beat %0d is %032h, expected %032h", what, i, seen[i], expected[i]));
  endtask

  task automatic wait_offer(input bit [511:0] data, input string what);
    int waited;
    waited = 0;
    while (!(rast_prim_valid === 1'b1 && rast_prim_data === data)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 400) fail({"no offer of the ", what});
    end
  endtask

  // Saves the first primitive as the partial entry after the given group,
  // with every other one issued and unstarted behind it.
  task automatic save_partial(input prim_t p[$], input int group);
    ras_walk = 0;
    foreach (p[k]) setup_fifo.push_back(p[k].record);
    fe_trigger_prim  = p[0].id;
    fe_trigger_group = group;
    fork
      preempt(TRIG_GROUP);
      begin
        while (ras_list.size() < p.size()) @(negedge core_clk);
        ras_walk = 1;
      end
    join
    if (!last_save[0][40] || last_save[0][31:24] != p.size() || last_save[0][39:32] != p.size())
      fail($sformatf("save with header %032h, expected %0d records and entries and a partial primitive", last_save[0],
                     p.size()));
  endtask

  task automatic check_credits(input string what);
    run_op(OP_CREDITS, 0, what);
  endtask

  task automatic cycles(input int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic core_reset(input real hold_ns);
    core_rst_n       = 1'b0;
    core_rst_active  = 1'b1;
    core_assert_time = $realtime;
    // The model still holds the registers as the access found them, as its
    // reset follows at the next core edge.
    if (ring_open && !ring_open_reset) begin
      ring_open_reset = 1;
      ring_reset_time = $realtime;
      ring_reset_own  = model.ring_response(ring_open_word, 0);
    end
    for (int i = 0; i < 4; i++) begin
      exp_disp[i]   = '0;
      exp_credit[i] = 0;
    end
    #0.1;
    check_forced("core reset assertion", 0);
    #(hold_ns - 0.1);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(input real hold_ns);
    ring_rst_n      = 1'b0;
    ring_rst_active = 1'b1;
    #0.1;
    if (ring_out_valid !== 1'b0) fail("ring_out_valid not forced low at the ring reset assertion");
    #(hold_ns - 0.1);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_core_out_of_reset();
    while (core_rst_active || cyc_in_reset) @(negedge core_clk);
  endtask

  // Records that setup will not offer after all.
  task automatic drop_setup();
    foreach (setup_fifo[k]) prims[setup_fifo[k][31:0]].tracked = 0;
    setup_fifo.delete();
  endtask

  task automatic feed(input int count, input int kind, input bit interlock);
    prim_t p;
    for (int i = 0; i < count; i++) begin
      p = make_prim(kind, interlock);
      setup_fifo.push_back(p.record);
    end
  endtask

  task automatic feed_mixed(input int count, input int interlock_pct);
    prim_t p;
    int    kind;
    for (int i = 0; i < count; i++) begin
      case (rnd(10))
        0:       kind = PK_EMPTY;
        1:       kind = PK_LARGE;
        2:       kind = PK_TILE;
        3, 4:    kind = PK_SMALL;
        5:       kind = PK_FULL;
        default: kind = PK_RANDOM;
      endcase
      p = make_prim(kind, rnd(100) < interlock_pct);
      setup_fifo.push_back(p.record);
    end
  endtask

  // Defaults for every run: a well-behaved rasterizer and dispatch.
  task automatic partners_default();
    ras_capacity       = 4;
    ras_ready_pct      = 100;
    ras_group_pct      = 100;
    ras_walk           = 1;
    ras_random_lanes   = 0;
    ras_multi          = 1;
    ras_fill           = 0;
    ras_extra_max      = 2;
    ras_ack_max        = 3;
    ras_ack_hold       = 0;
    ras_ack_early      = 0;
    ras_spurious_ack   = 0;
    ras_stray          = 0;
    ras_noise          = 0;
    ras_hold_upper     = 0;
    ras_quiet          = 0;
    ras_lanes          = 4;
    disp_pool_size     = 16;
    disp_credit_lat    = 1;
    disp_credit_jitter = 0;
    disp_grant_pct     = 100;
    shade_lat          = 20;
    shade_jitter       = 0;
    blend_lat          = SB_ENTRIES - 3;
    blend_jitter       = 0;
    blend_hold         = 0;
    tag_scatter        = 0;
    tag_max            = 4;
    setup_pct          = 100;
    tx_ready_pct       = 100;
    tx_hold_pct        = 0;
    tx_hold_min        = 0;
    tx_hold_max        = 0;
    rx_pct             = 100;
    rx_gap_max         = 0;
    ring_background    = 0;
    ring_bg_pct        = 0;
    fe_hold_in_reset   = 0;
  endtask

  // Partner settings drawn from the seed; the credit pool only changes across a reset.
  task automatic partners_random();
    ras_capacity       = 1 + rnd(6);
    ras_ready_pct      = 40 + rnd(61);
    ras_group_pct      = 40 + rnd(61);
    ras_random_lanes   = rnd(2);
    ras_multi          = rnd(4) != 0;
    ras_extra_max      = rnd(4);
    ras_ack_max        = rnd(6);
    disp_credit_lat    = 1 + rnd(6);
    disp_credit_jitter = rnd(20);
    disp_grant_pct     = 50 + rnd(51);
    shade_lat          = 2 + rnd(30);
    shade_jitter       = rnd(20);
    blend_lat          = 2 + rnd(60);
    blend_jitter       = rnd(30);
    tag_scatter        = 1;
    tag_max            = 1 + rnd(4);
    setup_pct          = 20 + rnd(81);
    tx_ready_pct       = 30 + rnd(71);
    tx_hold_pct        = rnd(20);
    tx_hold_min        = 20;
    tx_hold_max        = 200;
    rx_pct             = 30 + rnd(71);
    rx_gap_max         = rnd(2) ? 100 : 0;
  endtask

  task automatic bring_up();
    #0.5;
    core_rst_n       = 1'b0;
    ring_rst_n       = 1'b0;
    core_rst_active  = 1;
    ring_rst_active  = 1;
    core_assert_time = $realtime;
    #40.3;
    ring_rst_n = 1'b1;
    #1.7;
    core_rst_n = 1'b1;
    wait_core_out_of_reset();
    cycles(4);
  endtask

  // ===================================================================
  // TESTS
  // ===================================================================

  // Sustained workload: one full group per primitive, exactly SB_ENTRIES
  // primitives between the rasterizer's accept and their last blend tag.
  task automatic test_workload();
    int      total;
    real     quads_rate;
    real     prims_rate;
    realtime window_start_ns;
    realtime window_end_ns;

    total = 1400;
    partners_default();
    ras_multi = 0;
    bring_up();
    start_context();

    feed(total, PK_FULL, 0);
    while (prims_issued < 300) @(negedge core_clk);
    window_start    = cyc + 1;
    window_end      = window_start + 800;
    window_start_ns = $realtime;
    while (cyc < window_end + 1) @(negedge core_clk);
    window_end_ns = $realtime;
    wait_idle(4000);
    check_complete();

    quads_rate = real'(window_quads) / real'(window_end - window_start);
    prims_rate = real'(window_prims) / real'(window_end - window_start);
    $display("FIGURE quads_per_cycle %0.3f", quads_rate);
    $display("FIGURE prims_per_cycle %0.3f", prims_rate);
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", window_end_ns);
    $display("FIGURE cycles %0d", cyc);
    if (window_quads != 4 * (window_end - window_start) || window_prims != window_end - window_start)
      fail($sformatf("%0d quads and %0d primitives in %0d cycles, expected four quads and one primitive a cycle",
                     window_quads, window_prims, window_end - window_start));

    ring_expect(REG_FREE_SLOTS, SB_SLOTS, "after the workload");
    ring_expect(REG_QUEUE_COUNT, 0, "after the workload");
    preempt(TRIG_NOW);
    if (last_save.size() != 2) fail("save of an idle context is not a header and a snapshot");
    check_credits("after the workload");
    check_registers("after the workload");
  endtask

  class packet_t;
    bit [127:0] beats[$];
  endclass

  task automatic preempt_random_point();
    int trigger;
    trigger = rnd(TRIG_COUNT);
    if (trigger == TRIG_GROUP) trigger = TRIG_NOW;
    if (rnd(3) == 0) cycles(rnd(40));
    ras_ack_early = rnd(4) == 0;
    preempt(trigger);
    ras_ack_early = 0;
  endtask

  // Randomized event ordering: traffic, stalls, backpressure and the
  // preemption points are drawn from the seed.
  task automatic test_preempt();
    packet_t stack[$];
    packet_t packet;

    partners_default();
    partners_random();
    disp_pool_size  = 8 + rnd(24);
    ring_background = 1;
    ring_bg_pct     = 20 + rnd(40);
    bring_up();
    start_context();
    for (int r = 0; r < 14; r++) begin
      feed_mixed(10 + rnd(40), 0);
      cycles(rnd(120));
      if (r % 4 == 3) begin
        ras_ack_hold     = 30;
        ras_spurious_ack = 1;
      end
      if (r % 5 == 2) blend_hold = 1;
      fork
        preempt_random_point();
        begin
          if (blend_hold) begin
            cycles(150);
            blend_hold = 0;
          end
        end
      join
      ras_ack_hold = 0;
      partners_random();
      packet = new();
      packet.beats = last_save;
      if (rnd(3) == 0 && stack.size() < 3) begin
        stack.push_back(packet);
        start_context();
      end else begin
        restore(packet.beats, STATUS_DONE);
        if (rnd(2) == 0) begin
          cycles(rnd(8));
          if (rnd(2) == 0) preempt(TRIG_NOW);
          else preempt_random_point();
          packet_restore_last();
        end
      end
    end

    partners_default();
    ring_background = 1;
    drop_setup();
    wait_idle(20000);
    check_registers("RUN after the preemptions");
    preempt(TRIG_NOW);
    while (stack.size() > 0) begin
      packet = stack.pop_back();
      restore(packet.beats, STATUS_DONE);
      wait_idle(20000);
      check_registers("RUN after a stacked context");
      preempt(TRIG_NOW);
    end
    check_complete();
    check_credits("after the preemptions");
    check_registers("after the preemptions");
    $display("preemptions %0d, groups passed %0d, held %0d, ignored acks %0d", model.save_count, groups_passed,
             groups_held, ignored_acks);
  endtask

  // A preempt in RESUME before the partial primitive is taken again, sent in
  // the first cycle that fe_cmd_ready allows after the restore. The save
  // repeats the restored packet, again once the re-offers are taken but no
  // group has passed, and a last restore resumes the walk at the saved quad.
  task automatic preempt_before_reoffer();
    prim_t      p[$];
    prim_t      a;
    bit [127:0] restored[$];
    bit [127:0] entry;
    bit         lasts[$];
    int         issued;
    int         resumes;
    int         base;

    a = make_prim(PK_LARGE, 1);
    while (a.n < 5 || walk_tile(a.x[0], a.y[0]) == walk_tile(a.x[a.n - 1], a.y[a.n - 1])) begin
      a.tracked = 0;
      a = make_prim(PK_LARGE, 1);
    end
    p.push_back(a);
    p.push_back(make_prim_count(2, 1));
    ras_lanes = 1;
    save_partial(p, 0);
    ras_lanes = 4;
    entry = last_save[1 + 4 * p.size()];
    if (!entry[8] || entry[21:10] != a.x[0] || entry[33:22] != a.y[0] || entry[49:34] != 1)
      fail($sformatf("partial entry %032h is not at the first quad of primitive %0d", entry, a.id));
    restored = last_save;

    // restore with the preempt already waiting
    ras_ready_pct = 0;
    issued        = prims_issued;
    base          = resp_count;
    lasts_for(lasts, restored.size());
    load_packet(restored, lasts);
    send_command(CMD_RESTORE, TRIG_NOW);
    while (fe_req) @(negedge core_clk);
    send_command(CMD_PREEMPT, TRIG_NOW);
    wait_responses(base + 2);
    if (cmd_state != ST_RESUME) fail($sformatf("the preempt after the restore was taken in state %0d", cmd_state));
    if (last_status != STATUS_DONE) fail($sformatf("preempt in RESUME answered %0d", last_status));
    if (prims_issued != issued) fail("the rasterizer took an offer with rast_prim_ready low");
    expect_packet(last_save, restored, "save of a preempt in RESUME before the re-offer");

    // re-offers taken, no group
    ras_ready_pct = 100;
    ras_walk      = 0;
    restore(restored, STATUS_DONE);
    while (model.state != ST_RUN || ras_list.size() < p.size()) @(negedge core_clk);
    cycles(4);
    preempt(TRIG_NOW);
    expect_packet(last_save, restored, "save after the re-offers were taken, before any group");

    ras_walk = 1;
    resumes  = resume_checks;
    packet_restore_last();
    wait_idle(8000);
    if (resume_checks != resumes + 1) fail("the last restore did not resume the partial primitive");
  endtask

  // Interlocked primitives halt like any other in the base revision.
  task automatic test_interlock();
    prim_t p;
    partners_default();
    bring_up();
    start_context();
    for (int g = 0; g < 4; g++) begin
      for (int rep = 0; rep < 3; rep++) begin
        p = make_prim(PK_TILE, 1);
        setup_fifo.push_back(p.record);
        if (rep == 1) feed(2, PK_RANDOM, 1);
        fe_trigger_prim  = p.id;
        fe_trigger_group = g;
        ras_random_lanes = (rep == 2);
        preempt(TRIG_GROUP);
        packet_restore_last();
      end
    end
    ras_random_lanes = 0;
    feed_mixed(60, 70);
    for (int r = 0; r < 6; r++) begin
      cycles(20 + rnd(60));
      preempt_random_point();
      packet_restore_last();
    end
    wait_idle(20000);
    check_complete();
    preempt_before_reoffer();
    check_complete();
    preempt(TRIG_NOW);
    check_credits("after the interlocked primitives");
    check_registers("after the interlocked primitives");
  endtask

  // More empty primitives than the credit pool, alone and on lane 0 ahead of
  // a covered quad, then a preemption.
  task automatic test_empty();
    prim_t p;
    int    groups;
    int    zeros;
    int    starved;

    partners_default();
    disp_pool_size = 8;
    ras_multi      = 0;
    bring_up();
    start_context();
    check_credits("at the start");
    feed(3 * disp_pool_size, PK_EMPTY, 0);
    wait_idle(4000);
    check_complete();
    check_credits("after the empty primitives");
    ring_expect(REG_FREE_SLOTS, SB_SLOTS, "after the empty primitives");

    // empty lane 0, covered lane 1
    ras_multi = 1;
    ras_lanes = 2;
    ras_fill  = 1;
    ras_walk  = 0;
    groups    = empty_ahead_groups;
    zeros     = disp_lane0_empty;
    starved   = ras_starved;
    for (int k = 0; k < 3 * disp_pool_size; k++) begin
      p = make_prim(PK_EMPTY, 0);
      setup_fifo.push_back(p.record);
      p = make_prim_count(1);
      setup_fifo.push_back(p.record);
    end
    // The walk waits for a full rasterizer. An empty primitive sent alone
    // after an idle link would pair every later quad with the next empty one.
    while (ras_list.size() < ras_capacity) @(negedge core_clk);
    ras_walk = 1;
    wait_idle(4000);
    check_complete();
    ras_multi = 0;
    ras_lanes = 4;
    ras_fill  = 0;
    if (empty_ahead_groups - groups < 3 * disp_pool_size)
      fail($sformatf("%0d groups carried an empty lane 0 ahead of a covered quad, expected %0d",
                     empty_ahead_groups - groups, 3 * disp_pool_size));
    if (disp_lane0_empty - zeros != empty_ahead_groups - groups)
      fail($sformatf("dispatch counted %0d groups with lane 0 zero, expected %0d", disp_lane0_empty - zeros,
                     empty_ahead_groups - groups));
    if (ras_starved != starved)
      fail($sformatf("the rasterizer waited %0d cycles for a credit behind groups with an empty lane 0",
                     ras_starved - starved));
    check_credits("after empty primitives ahead of covered quads");
    ring_expect(REG_FREE_SLOTS, SB_SLOTS, "after empty primitives ahead of covered quads");
    feed(2 * disp_pool_size, PK_EMPTY, 0);
    feed(4, PK_RANDOM, 0);
    feed(2 * disp_pool_size, PK_EMPTY, 0);
    cycles(20);
    preempt(TRIG_NOW);
    check_credits("after the preemption");
    packet_restore_last();
    ras_multi = 1;
    feed(3 * disp_pool_size, PK_EMPTY, 0);
    wait_idle(8000);
    check_complete();
    preempt(TRIG_NOW);
    check_credits("at the end");
    check_registers("after the empty primitives");
  endtask

  function automatic prim_t make_prim_count(int count, bit interlock = 0);
    prim_t p;
    p = maker.make_count(count, interlock);
    prims[p.id] = p;
    return p;
  endfunction

  // Each slot in turn holds the partial primitive of a save, placed there by
  // a restore. The drain's retire counts for that slot are written while the
  // scoreboard still holds the lanes of the cycle after the last passed group.
  // In even rounds that cycle is a held group that ends the partial primitive
  // on lane 0, with one-quad primitives of the other interlock on lanes 1 to 3.
  // In odd rounds no group follows, and the last passed group begins with a
  // finished primitive of the other interlock on lane 0. The saved context of
  // an odd round is then restored and saved again before any group passes,
  // so the second packet repeats every field of the restored partial entry.
  task automatic slot_sweep();
    prim_t      p[$];
    record_q_t  records;
    slot_q_t    slots;
    bit [127:0] beats[$];
    bit         interlock;
    int         partial_slot;

    ras_multi        = 1;
    ras_random_lanes = 0;
    ras_fill         = 1;
    ras_capacity     = 8;
    ras_noise        = 1;
    preempt(TRIG_NOW);
    for (int r = 0; r < 2 * SB_SLOTS; r++) begin
      partial_slot = r / 2;
      interlock    = r % 2;
      p.delete();
      records.delete();
      slots.delete();
      if (r % 2 == 0) begin
        p.push_back(make_prim_count(5, interlock));
        for (int k = 0; k < 3; k++) p.push_back(make_prim_count(1, !interlock));
      end else begin
        p.push_back(make_prim_count(1, !interlock));
        p.push_back(make_prim_count(8, interlock));
      end
      foreach (p[k]) begin
        p[k].tracked = 0;
        records.push_back(p[k].record);
        slots.push_back(r % 2 == 0 ? (partial_slot + k) % SB_SLOTS : (partial_slot + SB_SLOTS - 1 + k) % SB_SLOTS);
      end
      build_packet(beats, records, slots, 0, 0, 0, 0, 0);
      ras_walk  = 0;
      ras_quiet = (r % 2 == 1);
      restore(beats, STATUS_DONE);
      fe_trigger_prim  = p[0].id;
      fe_trigger_group = 0;
      fork
        preempt(TRIG_GROUP);
        begin
          while (ras_list.size() < p.size()) @(negedge core_clk);
          ras_walk = 1;
        end
      join
      if (!last_save[0][40] || last_save[1 + 4 * last_save[0][31:24]][7:0] != partial_slot)
        fail($sformatf("slot sweep round %0d did not save slot %0d as the partial entry", r, partial_slot));
      if (r % 2 == 1) begin
        ras_walk = 0;
        packet_restore_last();
        preempt(TRIG_NOW);
      end
    end
    ras_noise = 0;
    ras_quiet = 0;
    ras_walk  = 1;
    start_context();
  endtask

  // One group for each start count of the plan.
  task automatic order_plan(input int plan[$]);
    int sent;
    sent = 0;
    while (sent < plan.size()) begin
      ras_lanes = plan[sent];
      ras_walk  = ras_list.size() >= 12;
      @(negedge core_clk);
      if (ras_next_group) sent++;
    end
    ras_lanes = 4;
    ras_walk  = 1;
  endtask

  // The rasterizer starts one to four one-lane primitives a group, and only
  // while it holds twelve or more, so the issue-order FIFO stays deep while
  // its head goes round the slots: ten times with every slot in use, then
  // twenty with the blend tags held. Each head slot pops every count once in
  // ten rounds. Held blend tags keep fifty one-quad primitives on the low
  // slots, so empty primitives share the top seventeen and slots 64 to 66
  // reach every array position. Each half feeds sixteen primitives more than
  // its plan starts, to keep the depth up to its last group.
  task automatic deep_order();
    int groups;
    int rising[$];
    int falling[$];
    int first_cycle;
    int deep_slots;
    int read_entries;
    int lifted_entries;
    int fewest_deep;
    int fewest_read;

    if (!$value$plusargs("order_groups=%d", groups)) groups = 4 * SB_SLOTS;
    for (int g = 0; g < groups; g++) rising.push_back(1 + g % 4);
    for (int g = 0; g < 2 * groups; g++) falling.push_back(4 - g % 4);
    foreach (order_deep[s]) begin
      order_deep[s] = 0;
      for (int k = 0; k < 4; k++) begin
        order_window[s][k] = 0;
        order_lift[s][k]   = 0;
      end
    end
    first_cycle      = cyc;
    ras_walk         = 0;
    ras_capacity     = 16;
    ras_fill         = 0;
    ras_multi        = 1;
    ras_random_lanes = 0;

    // every slot
    for (int i = 0; i < rising.sum() + 16; i++) begin
      if (rnd(5) == 0) feed(1, PK_EMPTY, 0);
      else setup_fifo.push_back(make_prim_count(1).record);
    end
    order_plan(rising);
    wait_idle(4000);

    // low slots held
    ras_walk   = 0;
    blend_hold = 1;
    for (int i = 0; i < 50; i++) setup_fifo.push_back(make_prim_count(1).record);
    feed(falling.sum() - 50 + 16, PK_EMPTY, 0);
    order_plan(falling);
    blend_hold = 0;
    wait_idle(4000);
    check_complete();
    ring_expect(REG_ERR_WALK, 0, "after the deep issue order");

    deep_slots     = 0;
    read_entries   = 0;
    lifted_entries = 0;
    fewest_deep    = order_deep[0];
    fewest_read    = order_window[0][0];
    foreach (order_deep[s]) begin
      if (order_deep[s] >= 2) deep_slots++;
      if (order_deep[s] < fewest_deep) fewest_deep = order_deep[s];
      for (int k = 0; k < 4; k++) begin
        if (order_window[s][k] >= 2) read_entries++;
        if (order_window[s][k] < fewest_read) fewest_read = order_window[s][k];
        if (&order_lift[s][k]) lifted_entries++;
      end
    end
    $display("issue order over %0d cycles: %0d of %0d head slots popped twice with over four tags queued (fewest %0d)",
             cyc - first_cycle, deep_slots, SB_SLOTS, fewest_deep);
    $display("issue order: %0d of %0d window entries read twice or more by slot (fewest %0d)", read_entries,
             4 * SB_SLOTS, fewest_read);
    $display("issue order: %0d of %0d window entries read with each tag bit clear while another slot held it set",
             lifted_entries, 4 * SB_SLOTS);
    if (deep_slots != SB_SLOTS || read_entries != 4 * SB_SLOTS || lifted_entries != 4 * SB_SLOTS)
      fail($sformatf("issue-order FIFO not covered: %0d of %0d head slots, %0d and %0d of %0d window pairs",
                     deep_slots, SB_SLOTS, read_entries, lifted_entries, 4 * SB_SLOTS));
  endtask

  // Groups that start two, three and four primitives at full rate.
  task automatic test_starts();
    prim_t p;
    partners_default();
    ras_capacity = 8;
    ras_fill     = 1;
    bring_up();
    start_context();
    // 5, 1, 2 and 8 quads give the groups A0-A3, then A4 B0 C0 C1
    for (int k = 0; k < 20; k++) begin
      p = make_prim_count(5);
      setup_fifo.push_back(p.record);
      p = make_prim_count(1);
      setup_fifo.push_back(p.record);
      p = make_prim_count(2);
      setup_fifo.push_back(p.record);
      p = make_prim_count(8);
      setup_fifo.push_back(p.record);
    end
    feed(300, PK_SMALL, 0);
    feed(40, PK_EMPTY, 0);
    for (int i = 0; i < 200; i++) feed(1, (rnd(4) == 0) ? PK_EMPTY : PK_SMALL, 0);
    wait_idle(20000);
    check_complete();
    $display("groups with 1 to 4 starts: %0d %0d %0d %0d", starts_histogram[1], starts_histogram[2],
             starts_histogram[3], starts_histogram[4]);
    if (starts_histogram[2] < 10 || starts_histogram[3] < 10 || starts_histogram[4] < 10)
      fail($sformatf("too few groups with several starts: %0d, %0d, %0d", starts_histogram[2], starts_histogram[3],
                     starts_histogram[4]));
    ring_expect(REG_ERR_WALK, 0, "after groups with several starts");
    slot_sweep();
    ring_expect(REG_FREE_SLOTS, SB_SLOTS, "after the slot sweep");
    deep_order();
    preempt(TRIG_NOW);
    check_credits("after groups with several starts");
    check_registers("after groups with several starts");
  endtask

  function automatic beat_q_t empty_packet();
    beat_q_t beats;
    beats.push_back({72'h0, 8'(SB_ENTRIES), 16'h0, 8'd0, 8'd0, 8'd1, 16'h5250});
    beats.push_back(128'h0);
    return beats;
  endfunction

  task automatic wait_responses(input int count);
    int waited;
    waited = 0;
    while (resp_count < count) begin
      @(negedge core_clk);
      waited++;
      if (waited > 40000) fail("commands were not answered");
    end
  endtask

  // Preempts with an offer waiting at the port and the ack held back, so
  // that FREE_SLOTS can be read in HALT after the withdrawal.
  task automatic withdraw_offer(input bit restored, input int free, input string what);
    int count;
    count = restored ? withdrawn_restored : withdrawn_fresh;
    ras_ack_hold = 300;
    fork
      preempt(TRIG_STALL);
      begin
        while (model.state != ST_HALT || cyc < preempt_cycle + 4) @(negedge core_clk);
        ring_expect(REG_STATE, ST_HALT, {"HALT after the withdrawn ", what});
        ring_expect(REG_FREE_SLOTS, free, {"FREE_SLOTS after the withdrawn ", what});
      end
    join
    ras_ack_hold = 0;
    if ((restored ? withdrawn_restored : withdrawn_fresh) != count + 1)
      fail({"the preempt withdrew no ", what});
  endtask

  // A withdrawn restored offer keeps its slot and entry, first as the resume
  // offer and then further back. A fresh offer withdrawn in RUN returns its
  // slot and is saved as an unissued record.
  task automatic withdrawn_offers();
    prim_t      p[$];
    prim_t      fresh;
    bit [127:0] restored[$];
    bit [127:0] expected[$];
    int         records;

    p.push_back(make_prim(PK_TILE, 0));
    p.push_back(make_prim_count(2));
    p.push_back(make_prim_count(1));
    save_partial(p, 1);
    restored = last_save;
    records  = p.size();

    // the resume offer
    ras_ready_pct = 0;
    restore(restored, STATUS_DONE);
    wait_offer(p[0].record, "resumed primitive");
    if (rast_prim_resume !== 1'b1) fail("the first restored offer does not carry rast_prim_resume");
    ring_expect(REG_FREE_SLOTS, SB_SLOTS - records, "FREE_SLOTS with the resume offer waiting");
    withdraw_offer(1, SB_SLOTS - records, "resume offer");
    expect_packet(last_save, restored, "save after a withdrawn resume offer");

    // the second restored offer, behind a taken resume offer
    ras_ready_pct = 100;
    ras_walk      = 0;
    ras_capacity  = 1;
    restore(restored, STATUS_DONE);
    wait_offer(p[1].record, "second restored primitive");
    withdraw_offer(1, SB_SLOTS - records, "second restored offer");
    expect_packet(last_save, restored, "save after a withdrawn second restored offer");

    // a fresh offer in RUN, behind the taken restored primitives
    ras_capacity = records;
    restore(restored, STATUS_DONE);
    fresh = make_prim_count(3);
    setup_fifo.push_back(fresh.record);
    wait_offer(fresh.record, "fresh primitive");
    if (model.state != ST_RUN) fail("the fresh offer waits outside RUN");
    ring_expect(REG_FREE_SLOTS, SB_SLOTS - records - 1, "FREE_SLOTS with a fresh offer waiting");
    withdraw_offer(0, SB_SLOTS - records, "fresh offer");
    expected = restored;
    expected[0][31:24] = records + 1;
    for (int b = 3; b >= 0; b--) expected.insert(1 + 4 * records, fresh.record[128*b +: 128]);
    expect_packet(last_save, expected, "save after a withdrawn fresh offer");

    ras_walk     = 1;
    ras_capacity = 4;
    packet_restore_last();
    wait_idle(8000);
  endtask

  // Every command in every state that can take one, stray groups and acks.
  task automatic test_commands();
    packet_t packet;
    int      status;
    int      base;
    bit      lasts[$];
    partners_default();
    bring_up();

    // EMPTY
    check_registers("after reset");
    command(CMD_RESERVED, STATUS_REFUSED);
    command(CMD_PREEMPT, STATUS_REFUSED);
    ras_stray        = 6;
    ras_spurious_ack = 1;
    cycles(20);
    check_registers("EMPTY after refused commands");

    // restore against setup traffic
    feed(6, PK_RANDOM, 0);
    cycles(10);
    restore(empty_packet(), STATUS_DONE);
    feed(4, PK_RANDOM, 0);
    wait_idle(4000);
    ring_expect(REG_STATE, ST_RUN, "RUN after an empty restore");

    // RUN
    command(CMD_RESERVED, STATUS_REFUSED);
    command(CMD_START, STATUS_REFUSED);
    command(CMD_RESTORE, STATUS_REFUSED);
    ras_spurious_ack = 1;
    cycles(10);
    check_registers("RUN after refused commands");

    // HALT, DRAIN and SAVE, with a start held behind the preempt
    feed(30, PK_RANDOM, 0);
    cycles(30);
    ras_ack_hold = 250;
    blend_hold   = 1;
    tx_ready_pct = 0;
    base = resp_count;
    send_command(CMD_PREEMPT, TRIG_PARTIAL);
    while (model.state != ST_HALT || cyc < preempt_cycle + 10) @(negedge core_clk);
    ring_expect(REG_STATE, ST_HALT, "HALT");
    while (model.state != ST_DRAIN) @(negedge core_clk);
    ras_ack_hold = 0;
    cycles(10);
    ras_stray        = 3;
    ras_spurious_ack = 1;
    ring_expect(REG_STATE, ST_DRAIN, "DRAIN");
    blend_hold = 0;
    while (model.state != ST_SAVE) @(negedge core_clk);
    cycles(5);
    ras_stray        = 3;
    ras_spurious_ack = 1;
    ring_expect(REG_STATE, ST_SAVE, "SAVE");
    send_command(CMD_START, TRIG_NOW);
    cycles(20);
    tx_ready_pct = 100;
    wait_responses(base + 2);
    if (last_status != STATUS_DONE) fail("start held behind the preempt was not answered 0");
    wait_running();
    packet = new();
    packet.beats = last_save;

    // double preempt
    preempt(TRIG_NOW);
    command(CMD_PREEMPT, STATUS_REFUSED);
    command(CMD_PREEMPT, STATUS_REFUSED);

    // RESTORE held by the hub, then RESUME held by the rasterizer
    ras_ready_pct = 0;
    lasts_for(lasts, packet.beats.size());
    load_packet(packet.beats, lasts);
    rx_pct = 0;
    send_command(CMD_RESTORE, TRIG_NOW);
    while (model.state != ST_RESTORE) @(negedge core_clk);
    cycles(10);
    ras_stray        = 4;
    ras_spurious_ack = 1;
    ring_expect(REG_STATE, ST_RESTORE, "RESTORE");
    rx_pct = 100;
    wait_response(status);
    if (status != STATUS_DONE) fail("restore held by the hub answered non-zero");
    wait_running();
    cycles(10);
    if (packet.beats[0][39:32] != 0) begin
      if (model.state != ST_RESUME) fail("restored context left RESUME with slots left to issue");
      ring_expect(REG_STATE, ST_RESUME, "RESUME");
      command(CMD_RESERVED, STATUS_REFUSED);
      command(CMD_START, STATUS_REFUSED);
      command(CMD_RESTORE, STATUS_REFUSED);
      preempt(TRIG_NOW);
      packet_restore_last();
    end
    ras_ready_pct = 100;
    wait_idle(8000);
    check_complete();
    withdrawn_offers();
    check_complete();
    preempt(TRIG_NOW);
    check_registers("after every command");
    ring_write(REG_ERR_CMD, 16'h1234);
    ring_expect(REG_ERR_CMD, 0, "ERR_CMD after its clearing write");
    check_credits("after every command");
  endtask

  task automatic start_through_reset(input real hold_ns);
    fork
      core_reset(hold_ns);
      begin
        #3;
        fe_hold_in_reset    = 1;
        fe_req              = 1;
        fe_req_cmd          = CMD_START;
        fe_trigger          = TRIG_NOW;
        fe_trigger_deadline = 0;
      end
    join
  endtask

  // One access to this node with a core reset asserted at the given time after
  // the ring edge that takes it. The ring monitor judges the response.
  task automatic access_cut_by_core_reset(input bit [31:0] word, input real after_ns, inout int own, inout int cut);
    bit [31:0] response;
    bit        dropped;
    int        id;
    realtime   take;

    if (word[31:30] == RING_READ && word[23:16] == REG_SCRATCH) ring_write(REG_SCRATCH, 16'h0505);
    while (!core_certain_running() || ring_open || ring_tx_q.size() > 0) @(negedge ring_clk);
    ring_send(word, id);
    @(posedge ring_clk);
    @(posedge ring_clk);
    take = $realtime;
    #(after_ns);
    if (!ring_open || ring_open_time != take || ring_open_word != word)
      fail($sformatf("access %08h not open %0.3f ns after its take", word, after_ns));
    core_reset(40.0);
    ring_wait(id, response, dropped);
    if (dropped) fail($sformatf("access %08h cut by a core reset was dropped", word));
    if (response[31:30] == 2'd3 && response[15:0] == CODE_RESET) cut++;
    else own++;
    wait_core_out_of_reset();
  endtask

  // Core resets swept over the core's access edge, and accesses in the first
  // ring cycles after the release.
  task automatic core_reset_sweep();
    bit [31:0] words[5];
    bit [31:0] response;
    int        own;
    int        cut;
    int        cuts_so_far;

    words[0] = ring_word(RING_WRITE, 0, REG_SCRATCH, 16'h1005);
    words[1] = ring_word(RING_READ, 0, REG_SCRATCH, 0);
    words[2] = ring_word(RING_WRITE, 0, REG_ID, 16'h1005);
    words[3] = ring_word(RING_READ, 0, REG_ID, 0);
    words[4] = ring_word(RING_READ, 0, REG_PARAM, 0);
    own = 0;
    cut = 0;

    // between two and four core periods after the take, either answer
    foreach (words[w])
      for (int step = 0; step < 16; step++) access_cut_by_core_reset(words[w], 4.0 + step * 0.4, own, cut);

    // before two core periods, code 2 only
    for (int step = 0; step < 4; step++) begin
      cuts_so_far = cut;
      access_cut_by_core_reset(words[step % 2], 0.3 + step * 0.6, own, cut);
      if (cut != cuts_so_far + 1)
        fail($sformatf("access cut by a core reset %0.1f ns after its take was performed", 0.3 + step * 0.6));
    end

    // accesses from the release on, retried while the core leaves reset
    for (int wait_cycles = 0; wait_cycles < 4; wait_cycles++) begin
      core_reset(40.0);
      repeat (wait_cycles) @(negedge ring_clk);
      ring_do_access(RING_WRITE, REG_SCRATCH, 16'h3CC3 + 16'(wait_cycles), response);
      if (response[31:30] != 2'd2) fail($sformatf("write after a core reset answered %08h", response));
      ring_expect(REG_SCRATCH, 16'h3CC3 + 16'(wait_cycles), "SCRATCH written just after a core reset");
      wait_core_out_of_reset();
    end
    $display("core resets in the crossing: %0d accesses performed, %0d answered code 2", own, cut);
  endtask

  // A write taken just before a ring reset, with the core clock slowed so that
  // the core's access edge falls after the first ring edge in reset.
  task automatic ring_reset_slow_core();
    bit [31:0] response;
    bit        dropped;
    int        id;
    real       period;

    period    = period_ns;
    ring_write(REG_SCRATCH, 16'h0FF0);
    period_ns = 2.0;
    cycles(4);
    @(negedge ring_clk);
    ring_send(ring_word(RING_WRITE, 0, REG_SCRATCH, 16'h5AA5), id);
    @(posedge ring_clk);
    @(posedge ring_clk);
    #1.3;
    if (!ring_open || ring_open_word != ring_word(RING_WRITE, 0, REG_SCRATCH, 16'h5AA5))
      fail("ring write not open for the ring reset at a slow core clock");
    ring_reset(32.0);
    ring_wait(id, response, dropped);
    if (!dropped) fail($sformatf("access open at a ring reset answered %08h, expected no response", response));

    // the request reached the core domain a ring cycle before the reset dropped it
    model.scratch = 16'h5AA5;
    ring_expect(REG_SCRATCH, 16'h5AA5, "SCRATCH after a write cut by a ring reset at a slow core clock");
    period_ns = period;
    cycles(4);
  endtask

  // Each reset alone, in mid-traffic and in mid-access.
  task automatic test_reset();
    bit [31:0] response;
    bit        dropped;
    int        id;
    int        status;
    bit        lasts[$];

    partners_default();
    bring_up();
    reset_junk = 1;
    ring_write(REG_SCRATCH, 16'hC3A5);
    start_context();

    // core reset in mid-traffic, with a start waiting through it
    partners_random();
    feed_mixed(80, 0);
    cycles(60 + rnd(40));
    foreach (prims[k]) prims[k].tracked = 0;
    start_through_reset(40.0 + rnd(8));
    wait_response(status);
    fe_hold_in_reset = 0;
    if (status != STATUS_DONE) fail("start waiting through a core reset answered non-zero");
    wait_running();
    ring_expect(REG_SCRATCH, 16'h0000, "SCRATCH after a core reset");
    partners_default();
    feed_mixed(30, 0);
    wait_idle(20000);
    check_complete();
    check_credits("after a core reset in mid-traffic");

    // ring request during a core reset, then an access cut by one
    fork
      core_reset(60.0);
      begin
        #30;
        @(negedge ring_clk);
        ring_send(ring_word(RING_READ, 0, REG_ID, 0), id);
        ring_wait(id, response, dropped);
        if (dropped || response[31:30] != 2'd3 || response[15:0] != CODE_RESET)
          fail($sformatf("ring request during a core reset answered %08h, expected code 2", response));
      end
    join
    wait_core_out_of_reset();
    ring_expect(REG_ID, 16'h5250, "ID after a core reset");
    @(negedge ring_clk);
    ring_send(ring_word(RING_READ, 0, REG_PARAM, 0), id);
    @(posedge ring_clk);
    @(posedge ring_clk);
    #0.3;
    if (!ring_open) fail("ring access not open for the core reset test");
    core_reset(36.0);
    ring_wait(id, response, dropped);
    if (dropped || response[31:30] != 2'd3 || response[15:0] != CODE_RESET)
      fail($sformatf("access cut by a core reset answered %08h, expected code 2", response));
    wait_core_out_of_reset();
    start_context();

    // core reset during a save
    feed_mixed(40, 0);
    cycles(40);
    tx_ready_pct = 30;
    send_command(CMD_PREEMPT, TRIG_NOW);
    while (!save_started) @(negedge core_clk);
    cycles(3 + rnd(10));
    foreach (prims[k]) prims[k].tracked = 0;
    core_reset(33.0);
    wait_core_out_of_reset();
    tx_ready_pct = 100;
    drop_setup();
    ring_expect(REG_SAVE_COUNT, 0, "SAVE_COUNT after a reset in SAVE");
    start_context();

    // core reset during a restore
    feed_mixed(20, 0);
    cycles(50);
    preempt(TRIG_PARTIAL);
    rx_pct = 40;
    lasts_for(lasts, last_save.size());
    load_packet(last_save, lasts);
    send_command(CMD_RESTORE, TRIG_NOW);
    while (rx_taken.size() < 2) @(negedge core_clk);
    foreach (prims[k]) prims[k].tracked = 0;
    core_reset(34.0);
    rx_pct = 100;
    wait_core_out_of_reset();
    check_registers("after a reset in RESTORE");

    // a start and setup records offered from before the release on
    feed(4, PK_RANDOM, 0);
    cycles(2);
    start_through_reset(40.0);
    wait_response(status);
    fe_hold_in_reset = 0;
    if (status != STATUS_DONE) fail("start offered across the release answered non-zero");
    wait_running();
    wait_idle(8000);
    check_complete();

    // ring reset alone in mid-traffic and in mid-access
    ring_background = 1;
    ring_bg_pct     = 60;
    feed_mixed(60, 0);
    partners_random();
    fork
      preempt_random_point();
      begin
        #50;
        @(negedge ring_clk);
        ring_send(ring_word(RING_WRITE, 0, REG_SCRATCH, 16'h5AA5), id);
        @(posedge ring_clk);
        @(posedge ring_clk);
        #1.3;
        if (!ring_open) fail("ring write not open for the ring reset test");
        ring_reset(34.0);
        ring_wait(id, response, dropped);
        if (!dropped) fail($sformatf("access open at a ring reset answered %08h, expected no response", response));
        ring_scratch_either = 1;
        ring_scratch_other  = 16'h5AA5;
        @(posedge ring_clk);
        #0.5;
        ring_send(ring_word(RING_READ, 0, REG_SCRATCH, 0), id);
        ring_wait(id, response, dropped);
        if (dropped || response[31:30] != 2'd2)
          fail($sformatf("read in the first cycle after a ring reset answered %08h", response));
      end
    join
    ring_background = 0;
    packet_restore_last();
    partners_default();
    wait_idle(20000);
    check_complete();

    // ring reset with no access open: SCRATCH keeps its value
    ring_write(REG_SCRATCH, 16'h0FF0);
    ring_reset(32.5);
    @(posedge ring_clk);
    #0.5;
    ring_send(ring_word(RING_READ, 0, REG_SCRATCH, 0), id);
    ring_wait(id, response, dropped);
    if (dropped || response[31:30] != 2'd2 || response[15:0] != 16'h0FF0)
      fail($sformatf("SCRATCH read in the first cycle after a ring reset answered %08h, expected 0FF0", response));
    preempt(TRIG_NOW);
    check_credits("after the resets");
    check_registers("after the resets");

    core_reset_sweep();
    ring_reset_slow_core();
  endtask

  // Save and restore cycles. In the ladder, blend tags are held while k
  // one-quad primitives take k slots, so that the next, large primitive is
  // the partial entry on another slot each time, halted at a random group.
  // The random cycles that follow mix a long blend latency, which fills
  // every slot, with a short one and a stalling rasterizer, which lets
  // blends catch up in the middle of a walk.
  task automatic test_cycles();
    prim_t p;
    partners_default();
    bring_up();
    start_context();
    for (int r = 0; r < 4 * SB_SLOTS; r++) begin
      wait_idle(20000);
      ras_capacity     = 2 + rnd(7);
      ras_random_lanes = rnd(4) != 0;
      ras_multi        = rnd(2);
      tag_scatter      = rnd(2);
      blend_hold       = 1;
      for (int k = 0; k < r % SB_SLOTS; k++) begin
        p = make_prim_count(1);
        setup_fifo.push_back(p.record);
      end
      p = make_prim((r / SB_SLOTS) % 2 ? PK_HUGE : PK_LARGE, rnd(4) == 0);
      setup_fifo.push_back(p.record);
      if (SB_SLOTS - r % SB_SLOTS > 3) feed_mixed(rnd(3), 20);
      fe_trigger_prim  = p.id;
      fe_trigger_group = rnd((p.n + 3) / 4);
      fork
        preempt(TRIG_GROUP);
        begin
          while (model.state == ST_RUN || model.state == ST_RESUME) @(negedge core_clk);
          cycles(rnd(10));
          blend_hold = 0;
        end
      join
      packet_restore_last();
    end
    for (int r = 0; r < 24; r++) begin
      if (rnd(2) == 0) begin
        shade_lat     = 40 + rnd(60);
        blend_lat     = 150 + rnd(150);
        blend_jitter  = rnd(60);
        ras_group_pct = 60 + rnd(41);
      end else begin
        shade_lat     = 1 + rnd(8);
        blend_lat     = 3 + rnd(20);
        blend_jitter  = rnd(10);
        ras_group_pct = 20 + rnd(81);
      end
      shade_jitter     = rnd(10);
      tag_scatter      = 1;
      ras_capacity     = 1 + rnd(8);
      ras_random_lanes = rnd(4) != 0;
      p = make_prim((r % 3 == 0) ? PK_HUGE : PK_LARGE, rnd(4) == 0);
      feed_mixed(rnd(40), 20);
      setup_fifo.push_back(p.record);
      feed_mixed(rnd(4), 20);
      cycles(rnd(200));
      if (rnd(6) == 0) preempt_random_point();
      else preempt(TRIG_PARTIAL);
      packet_restore_last();
      if (r % 8 == 7) begin
        wait_idle(20000);
        check_registers("RUN after save and restore cycles");
      end
    end
    partners_default();
    wait_idle(20000);
    check_complete();
    ring_expect(REG_FREE_SLOTS, SB_SLOTS, "after the save and restore cycles");
    check_registers("RUN after the save and restore cycles");
    drain_with_upper_lanes(0);
    drain_with_upper_lanes(1);
    wait_idle(20000);
    check_complete();
    preempt(TRIG_NOW);
    check_credits("after the save and restore cycles");
    check_registers("after the save and restore cycles");
  endtask

  // The save of a preempt whose rasterizer leaves valid bits on lanes 1 to 3
  // in the cycles without a group, held from its last group or random. A
  // retire tag reaches the slot counts three cycles after the pin and the
  // drain registers two cycles later, and the first save beat follows about
  // six cycles after the drain ends. DRAIN_LIMIT, counted from the later of
  // the acknowledge and the last retire tag, allows about four times the
  // eleven cycles that this makes.
  localparam int DRAIN_LIMIT = 40;

  task automatic drain_with_upper_lanes(input bit random_lanes);
    int ack_cycle;
    int latest;
    int latency;
    bit done;

    partners_default();
    ras_ack_max   = 0;
    ras_extra_max = 4;
    shade_lat     = 2;
    shade_jitter  = 2;
    blend_lat     = 4;
    blend_jitter  = 2;
    feed(30, PK_LARGE, 0);
    cycles(40);
    ras_hold_upper = !random_lanes;
    ras_noise      = random_lanes;
    ack_cycle      = -1;
    latency        = -1;
    done           = 0;
    fork
      begin
        preempt(TRIG_NOW);
        done = 1;
      end
      while (!done) begin
        @(negedge core_clk);
        if (model.state == ST_DRAIN) begin
          if (ack_cycle < 0) ack_cycle = cyc;
          latest = (last_tag_cycle > ack_cycle) ? last_tag_cycle : ack_cycle;
          if (cyc > latest + DRAIN_LIMIT && shade_q.size() == 0 && blend_q.size() == 0)
            fail($sformatf("no save %0d cycles after the acknowledge and the last retire tag, lanes 1 to 3 %0s, model %0s",
                           DRAIN_LIMIT, random_lanes ? "random" : "held", model.drained() ? "drained" : "not drained"));
        end else if (ack_cycle >= 0 && latency < 0) begin
          latency = cyc - latest;
        end
      end
    join
    ras_hold_upper = 0;
    ras_noise      = 0;
    if (ack_cycle < 0 || latency < 0) fail("preempt with lanes 1 to 3 valid was not seen in DRAIN");
    $display("save %0d cycles after the acknowledge and the last retire tag, lanes 1 to 3 %0s", latency,
             random_lanes ? "random" : "held");
    packet_restore_last();
  endtask

  // Packets built by the bench, good and malformed.
  function automatic void build_packet(ref bit [127:0] beats[$], input record_q_t records, input slot_q_t slots,
                                       input bit partial, input bit [127:0] snapshot, input bit [15:0] count,
                                       input bit [11:0] x, input bit [11:0] y);
    bit [127:0] header;
    bit [127:0] e;
    beats.delete();
    header        = '0;
    header[15:0]  = 16'h5250;
    header[23:16] = 8'd1;
    header[31:24] = records.size();
    header[39:32] = slots.size();
    header[40]    = partial;
    header[55:48] = SB_ENTRIES;
    beats.push_back(header);
    foreach (records[j])
      for (int b = 0; b < 4; b++) beats.push_back(records[j][128*b +: 128]);
    foreach (slots[k]) begin
      e      = '0;
      e[7:0] = slots[k];
      if (partial && k == 0) begin
        e[8]     = 1'b1;
        e[21:10] = x;
        e[33:22] = y;
        e[49:34] = count;
        e[65:50] = count;
        e[81:66] = count;
      end
      beats.push_back(e);
    end
    beats.push_back(partial ? snapshot : 128'b0);
  endfunction

  function automatic record_q_t head_records(record_q_t records, int n);
    record_q_t head;
    for (int i = 0; i < n; i++) head.push_back(records[i]);
    return head;
  endfunction

  function automatic slot_q_t head_slots(slot_q_t slots, int n);
    slot_q_t head;
    for (int i = 0; i < n; i++) head.push_back(slots[i]);
    return head;
  endfunction

  // Restored counts with bit 15 set come back unchanged in a save, and the
  // slots free on them. The partial entry's counts wrap on its next quads.
  task automatic restore_high_counts(input int perm[SB_SLOTS]);
    record_q_t  records;
    slot_q_t    slots;
    bit [127:0] beats[$];
    prim_t      first;
    prim_t      p;
    bit [15:0]  count;
    int         entry;

    first = make_prim(PK_LARGE, 0);
    while (first.n < 5) begin
      first.tracked = 0;
      first = make_prim(PK_LARGE, 0);
    end
    records.push_back(first.record);
    for (int r = 1; r < 6; r++) begin
      p = make_prim((r == 3) ? PK_EMPTY : PK_RANDOM, 0);
      records.push_back(p.record);
    end
    for (int k = 0; k < 6; k++) slots.push_back(perm[SB_SLOTS - 1 - k]);
    first.passed = 2;
    build_packet(beats, records, slots, 1, first.walk_state(2, 8'(slots[0])), 16'hFFFE, first.x[1], first.y[1]);
    for (int k = 1; k < 6; k++) begin
      entry = 1 + 4 * records.size() + k;
      count = 16'h8000 | 16'(rnd(32768));
      beats[entry][49:34] = count;
      beats[entry][65:50] = count;
      beats[entry][81:66] = count;
    end

    // saved again before any offer is taken
    ras_ready_pct = 0;
    restore(beats, STATUS_DONE);
    cycles(20);
    preempt(TRIG_NOW);
    expect_packet(last_save, beats, "save of restored counts with bit 15 set");

    // walked to the end
    ras_ready_pct = 100;
    restore(beats, STATUS_DONE);
    wait_idle(20000);
    ring_expect(REG_FREE_SLOTS, SB_SLOTS, "after walking the entries with restored counts");
    preempt(TRIG_NOW);
  endtask

  // Save and restore streams under backpressure, and every restore check.
  task automatic test_stream();
    record_q_t  records;
    slot_q_t    slots;
    slot_q_t    no_slots;
    bit [127:0] good[$];
    bit [127:0] bad[$];
    bit         lasts[$];
    prim_t      p;
    prim_t      first;
    int         perm[SB_SLOTS];
    int         j;
    int         t;
    packet_t    packet;
    bit [127:0] snapshot;

    partners_default();
    bring_up();
    start_context();

    // a long save under held backpressure, restored with gaps
    ras_ready_pct = 0;
    feed_mixed(110, 10);
    while (setup_fifo.size() > 0) @(negedge core_clk);
    cycles(10);
    tx_ready_pct = 50;
    tx_hold_pct  = 5;
    tx_hold_min  = 100;
    tx_hold_max  = 600;
    tx_hold_left = 400;
    preempt(TRIG_NOW);
    tx_hold_pct  = 0;
    tx_ready_pct = 100;
    packet = new();
    packet.beats = last_save;
    rx_gap_max = 150;
    rx_pct     = 60;
    restore(packet.beats, STATUS_DONE);
    ras_ready_pct = 100;
    rx_gap_max    = 0;
    rx_pct        = 100;
    cycles(200);
    preempt(TRIG_PARTIAL);
    packet = new();
    packet.beats = last_save;

    // a full packet: 128 records, every slot, a partial primitive first
    for (int s = 0; s < SB_SLOTS; s++) perm[s] = s;
    for (int s = SB_SLOTS - 1; s > 0; s--) begin
      j = rnd(s + 1);
      t = perm[s];
      perm[s] = perm[j];
      perm[j] = t;
    end
    first = make_prim(PK_LARGE, 1);
    while (first.n < 4) begin
      first.tracked = 0;
      first = make_prim(PK_LARGE, 1);
    end
    records.push_back(first.record);
    for (int r = 1; r < QUEUE_DEPTH; r++) begin
      p = make_prim((r % 7 == 0) ? PK_EMPTY : PK_RANDOM, r % 3 == 0);
      records.push_back(p.record);
    end
    for (int s = 0; s < SB_SLOTS; s++) slots.push_back(perm[s]);
    first.passed = 2;
    snapshot = first.walk_state(2, 8'(perm[0]));
    build_packet(good, records, slots, 1, snapshot, 16'd2, first.x[1], first.y[1]);
    good[1 + 4 * QUEUE_DEPTH][9] = 1'b1;

    // each restore check alone
    bad = good;
    j = 3 + rnd(12);
    bad[0][j] = !bad[0][j];
    lasts_for(lasts, bad.size());
    malformed("header identity", bad, lasts);
    bad = good;
    bad[0][23:16] = 8'd2;
    lasts_for(lasts, bad.size());
    malformed("format version", bad, lasts);
    bad = good;
    bad[0][31:24] = 8'd129;
    lasts_for(lasts, bad.size());
    malformed("Q above 128", bad, lasts);
    build_packet(bad, head_records(records, 1), head_slots(slots, 2), 0, 0, 0, 0, 0);
    lasts_for(lasts, bad.size());
    malformed("S above Q", bad, lasts);
    slots.push_back(perm[3]);
    build_packet(bad, head_records(records, SB_SLOTS + 13), slots, 0, 0, 0, 0, 0);
    void'(slots.pop_back());
    lasts_for(lasts, bad.size());
    malformed("S above SB_SLOTS", bad, lasts);
    build_packet(bad, head_records(records, 4), no_slots, 0, 0, 0, 0, 0);
    bad[0][40] = 1'b1;
    lasts_for(lasts, bad.size());
    malformed("partial flag with no entry", bad, lasts);
    bad = good;
    bad[1 + 4 * QUEUE_DEPTH + 5][7:0] = 8'(SB_SLOTS + rnd(256 - SB_SLOTS));
    lasts_for(lasts, bad.size());
    malformed("slot out of range", bad, lasts);
    bad = good;
    bad[1 + 4 * QUEUE_DEPTH + 9][7:0] = 8'(perm[4]);
    lasts_for(lasts, bad.size());
    malformed("slot given twice", bad, lasts);
    build_packet(bad, head_records(records, 5), head_slots(slots, 3), 0, 0, 0, 0, 0);
    bad[1 + 20][8] = 1'b1;
    lasts_for(lasts, bad.size());
    malformed("started without the partial flag", bad, lasts);
    bad = good;
    bad[1 + 4 * QUEUE_DEPTH][8] = 1'b0;
    lasts_for(lasts, bad.size());
    malformed("partial flag without started", bad, lasts);
    bad = good;
    bad[1 + 4 * QUEUE_DEPTH + 20][8] = 1'b1;
    lasts_for(lasts, bad.size());
    malformed("started on a later entry", bad, lasts);
    bad = good;
    lasts_for(lasts, bad.size());
    lasts[300] = 1'b1;
    while (bad.size() > 301) begin
      void'(bad.pop_back());
      void'(lasts.pop_back());
    end
    malformed("tlast early", bad, lasts);
    bad = good;
    lasts_for(lasts, bad.size());
    lasts[bad.size() - 1] = 1'b0;
    for (int k = 0; k < 5; k++) begin
      bad.push_back(rnd128());
      lasts.push_back(k == 4);
    end
    malformed("tlast missing", bad, lasts);

    // the full packet is good
    ras_ready_pct = 0;
    rx_gap_max    = 100;
    rx_pct        = 70;
    restore(good, STATUS_DONE);
    ring_expect(REG_FREE_SLOTS, 0, "after restoring every slot");
    ring_expect(REG_QUEUE_COUNT, QUEUE_DEPTH, "after restoring a full queue");
    ring_expect(REG_STATE, ST_RESUME, "RESUME after restoring every slot");
    ras_ready_pct = 100;
    rx_gap_max    = 0;
    rx_pct        = 100;
    cycles(300);
    preempt(TRIG_PARTIAL);
    packet_restore_last();
    wait_idle(40000);
    preempt(TRIG_NOW);
    restore_high_counts(perm);

    // and the context saved under backpressure
    restore(packet.beats, STATUS_DONE);
    wait_idle(20000);
    check_complete();
    preempt(TRIG_NOW);
    check_credits("after the stream tests");
    check_registers("after the stream tests");
  endtask

  task automatic wait_quiet_offer();
    int waited;
    waited = 0;
    while (setup_fifo.size() > 0 || model.unissued() > 0 || rast_prim_valid === 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000) fail("records were not issued to the rasterizer");
    end
    cycles(60);
  endtask

  task automatic manual_group(input bit [49:0] l0, input bit [49:0] l1, input bit [49:0] l2, input bit [49:0] l3,
                              input bit expect_fail);
    int errors_before;
    errors_before = walk_errors_seen;
    @(negedge core_clk);
    man_quads.push_back({l3, l2, l1, l0});
    man_walk.push_back(rnd128());
    while (man_quads.size() > 0) @(negedge core_clk);
    cycles(2);
    if ((walk_errors_seen != errors_before) != expect_fail)
      fail($sformatf("bench group meant to %s the consistency check did not", expect_fail ? "fail" : "pass"));
  endtask

  // Credits, retire tags on free slots, and groups that fail the consistency check.
  task automatic test_errors();
    prim_t      a;
    int         tags[4];
    int         errors_before;

    partners_default();
    disp_credit_jitter = 15;
    disp_grant_pct     = 60;
    bring_up();

    // retire tags in EMPTY, including values beyond the slots
    for (int k = 0; k < 6; k++) begin
      @(negedge core_clk);
      stray_shade_valid = rnd(16);
      stray_blend_valid = rnd(16);
      stray_shade_tag   = {8'(rnd(256)), 8'(SB_SLOTS), 8'(rnd(SB_SLOTS)), 8'd255};
      stray_blend_tag   = {8'(rnd(SB_SLOTS)), 8'(rnd(256)), 8'(SB_SLOTS + 1), 8'(rnd(SB_SLOTS))};
      stray_tags        = 1;
    end
    cycles(4);
    ring_expect(REG_ERR_TAG, model.err_tag, "ERR_TAG in EMPTY");
    start_context();

    // tags on allocated and free slots while four primitives wait in the rasterizer
    ras_walk = 0;
    feed(4, PK_SMALL, 0);
    wait_quiet_offer();
    for (int k = 0; k < 8; k++) begin
      @(negedge core_clk);
      stray_shade_valid = 4'hF;
      stray_blend_valid = 4'h0;
      for (int i = 0; i < 4; i++) stray_shade_tag[8*i +: 8] = 8'(rnd(SB_SLOTS));
      stray_blend_tag = rnd32();
      stray_tags      = 1;
    end
    cycles(4);
    ring_expect(REG_ERR_TAG, model.err_tag, "ERR_TAG with four slots allocated");
    ring_expect(REG_FREE_SLOTS, model.free_slots(), "FREE_SLOTS with four primitives held");
    ring_expect(REG_QUEUE_COUNT, model.queue_count(), "QUEUE_COUNT with four primitives held");
    ring_write(REG_ERR_TAG, 16'hFFFF);
    ring_expect(REG_ERR_TAG, 0, "ERR_TAG after its clearing write");

    // ERR_TAG stops at FFFF
    for (int k = 0; k < 8200; k++) begin
      @(negedge core_clk);
      stray_shade_valid = 4'hF;
      stray_blend_valid = 4'hF;
      stray_shade_tag   = {4{8'(SB_SLOTS + 10)}};
      stray_blend_tag   = {4{8'd200}};
      stray_tags        = 1;
    end
    cycles(4);
    ring_expect(REG_ERR_TAG, 16'hFFFF, "ERR_TAG saturated");
    ring_write(REG_ERR_TAG, 16'h0000);
    ring_expect(REG_ERR_TAG, 0, "ERR_TAG cleared after saturation");

    // consistency check: the rasterizer holds four primitives unwalked
    foreach (ras_list[k]) prims[ras_list[k].id].tracked = 0;
    for (int k = 0; k < 4; k++) tags[k] = ras_list[k].tag;
    ras_list.delete();
    // the second primitive starts before the first
    manual_group(make_lane(1, 0, 8'(tags[1]), 12'd8, 12'd8, 4'h3, 11'h11), 0, 0, 0, 1);
    // a start, then a continuing lane carrying another tag
    manual_group(make_lane(0, 0, 8'(tags[0]), 12'd4, 12'd4, 4'h1, 11'h22),
                 make_lane(1, 0, 8'(tags[2]), 12'd5, 12'd4, 4'h2, 11'h33), 0, 0, 1);
    // a continuing lane whose key is not above the one before it
    manual_group(make_lane(0, 0, 8'(tags[2]), 12'd9, 12'd9, 4'h1, 11'h44),
                 make_lane(1, 0, 8'(tags[2]), 12'd9, 12'd9, 4'h2, 11'h55), 0, 0, 1);
    // an empty lane that is not last, then a start with no primitive left
    manual_group(make_lane(0, 0, 8'(tags[3]), 12'd1, 12'd1, 4'h0, 11'h66),
                 make_lane(1, 0, 8'(tags[3]), 12'd1, 12'd2, 4'h5, 11'h77),
                 make_lane(1, 0, 8'(tags[3]), 12'd3, 12'd3, 4'h5, 11'h78), 0, 1);
    // a lane above an invalid lane is ignored
    manual_group(make_lane(1, 0, 8'(tags[3]), 12'd1, 12'd2, 4'h5, 11'h79), 0,
                 make_lane(1, 0, 8'(tags[1]), 12'd1, 12'd2, 4'h5, 11'h7A), 0, 1);
    cycles(80);
    ring_expect(REG_ERR_WALK, model.err_walk, "ERR_WALK after bad groups");
    ring_expect(REG_ERR_TAG, model.err_tag, "ERR_TAG after bad groups");

    // normal primitives still walk
    ras_walk = 1;
    feed(3, PK_TILE, 0);
    while (setup_fifo.size() > 0 || model.unissued() > 0 || ras_list.size() > 0) @(negedge core_clk);
    ras_walk = 0;
    cycles(60);

    // a continuing lane with a lower key, and a zero-coverage continuing lane
    errors_before = model.err_walk;
    feed(2, PK_TILE, 0);
    wait_quiet_offer();
    foreach (ras_list[k]) prims[ras_list[k].id].tracked = 0;
    a       = prims[ras_list[0].id];
    tags[0] = ras_list[0].tag;
    ras_list.delete();
    manual_group(make_lane(0, 0, 8'(tags[0]), a.x[5], a.y[5], 4'h1, 11'h101),
                 make_lane(0, 0, 8'(tags[0]), a.x[3], a.y[3], 4'h1, 11'h102), 0, 0, 1);
    manual_group(make_lane(0, 0, 8'(tags[0]), a.x[9], a.y[9], 4'h0, 11'h103), 0, 0, 0, 1);
    manual_group(make_lane(1, 0, 8'(tags[0]), a.x[10], a.y[10], 4'h3, 11'h104), 0, 0, 0, 0);
    cycles(80);
    ring_expect(REG_ERR_WALK, model.err_walk, "ERR_WALK after lanes out of order");
    if (model.err_walk != errors_before + 2) fail("lanes out of order did not give two consistency errors in the model");
    ring_write(REG_ERR_WALK, 16'h0001);
    ring_expect(REG_ERR_WALK, 0, "ERR_WALK after its clearing write");

    // a core reset clears the rest
    foreach (prims[k]) prims[k].tracked = 0;
    reset_junk = 1;
    core_reset(35.0);
    wait_core_out_of_reset();
    check_registers("after the core reset");
    partners_default();
    disp_credit_jitter = 25;
    disp_grant_pct     = 40;
    start_context();
    feed_mixed(80, 0);
    cycles(100);
    preempt_random_point();
    packet_restore_last();
    wait_idle(20000);
    check_complete();
    preempt(TRIG_NOW);
    check_credits("after the error tests");
    check_registers("after the error tests");
  endtask

  // Every register, read-only writes, unknown addresses, busy, forwarding.
  task automatic test_ring();
    bit [31:0] response;
    bit        dropped;
    int        id;
    int        second;
    bit [15:0] value;
    bit [15:0] patterns[6];

    partners_default();
    bring_up();
    ring_background = 1;
    ring_bg_pct     = 50;

    ring_expect(REG_ID, 16'h5250, "ID");
    ring_expect(REG_PARAM, {8'(SB_SLOTS), 8'(SB_ENTRIES)}, "PARAM");
    check_registers("after reset");
    ring_expect(REG_SCRATCH, 16'h0000, "SCRATCH after reset");

    patterns = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A, 16'h8001, 16'h7FFE};
    foreach (patterns[k]) begin
      ring_write(REG_SCRATCH, patterns[k]);
      ring_expect(REG_SCRATCH, patterns[k], "SCRATCH");
    end

    // read-only registers and unknown addresses answer code 3
    for (int address = 0; address < 256; address++) begin
      if (address == REG_SCRATCH || (address >= REG_ERR_TAG && address <= REG_ERR_CMD)) continue;
      if (address > REG_PARAM && !(address inside {8'h0C, 8'h0F, 8'h10, 8'h1B, 8'h2A, 8'h40, 8'h80, 8'h8A, 8'hFF}))
        continue;
      ring_access(RING_WRITE, address, 16'(rnd(65536)), response);
      if (response[31:30] != 2'd3 || response[15:0] != CODE_ADDRESS)
        fail($sformatf("write to %02h answered %08h, expected code 3", address, response));
      if (address > REG_PARAM) begin
        ring_access(RING_READ, address, 16'd0, response);
        if (response[31:30] != 2'd3 || response[15:0] != CODE_ADDRESS)
          fail($sformatf("read of %02h answered %08h, expected code 3", address, response));
      end
    end
    check_registers("after writes to read-only registers");

    // WC registers answer with the data written
    for (int address = REG_ERR_TAG; address <= REG_ERR_CMD; address++) begin
      value = rnd(65536);
      ring_access(RING_WRITE, address, value, response);
      if (response[31:30] != 2'd2 || response[23:16] != address || response[15:0] != value)
        fail($sformatf("write to %02h answered %08h", address, response));
    end

    // busy: a second request while the first is open
    @(negedge ring_clk);
    ring_send(ring_word(RING_READ, 0, REG_ID, 0), id);
    ring_send(ring_word(RING_WRITE, 0, REG_SCRATCH, 16'h1111), second);
    ring_wait(second, response, dropped);
    if (response[31:30] != 2'd3 || response[15:0] != CODE_BUSY)
      fail($sformatf("request while an access was open answered %08h, expected code 1", response));
    ring_wait(id, response, dropped);
    ring_expect(REG_SCRATCH, 16'h7FFE, "SCRATCH after a busy write");

    // forwarding of requests with hops and of other nodes' responses
    ring_background = 0;
    for (int k = 0; k < 200; k++) begin
      @(negedge ring_clk);
      ring_send({2'(ring_rnd(4)), 6'(1 + ring_rnd(63)), 8'(ring_rnd(256)), 16'(ring_rnd(65536))}, id);
    end
    for (int k = 0; k < 6; k++) begin
      @(negedge ring_clk);
      ring_send({2'(k % 2), 6'(1 << k), 8'hA5, 16'h5A5A}, id);
    end
    @(negedge ring_clk);
    ring_send({2'd2, 6'd0, 8'h00, 16'h0000}, id);
    ring_send({2'd3, 6'd63, 8'hFF, 16'hFFFF}, id);
    ring_send({2'd0, 6'd1, 8'h00, 16'h0000}, id);
    ring_send({2'd1, 6'd63, 8'hFF, 16'hFFFF}, id);
    cycles(100);
    if (ring_forwarded < 200) fail("ring forwarded too few words");

    // an access behind dense forwarding waits for a free slot
    ring_background = 1;
    ring_bg_pct     = 90;
    ring_expect(REG_ID, 16'h5250, "ID under ring traffic");
    ring_bg_pct     = 50;

    // QUEUE_COUNT and FREE_SLOTS with primitives held
    start_context();
    ras_walk     = 0;
    ras_capacity = 8;
    feed(5, PK_RANDOM, 0);
    wait_quiet_offer();
    ring_expect(REG_QUEUE_COUNT, 5, "QUEUE_COUNT with five primitives held");
    ring_expect(REG_FREE_SLOTS, SB_SLOTS - 5, "FREE_SLOTS with five primitives held");
    ras_capacity = 1;
    ras_walk     = 1;
    feed(6, PK_RANDOM, 0);
    wait_idle(8000);
    check_complete();
    ring_expect(REG_STATE, ST_RUN, "STATE in RUN");
    preempt(TRIG_NOW);
    check_registers("at the end");
    ring_background = 0;
  endtask

  // ===================================================================
  // MAIN
  // ===================================================================

  initial begin
    bit [63:0] mixed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    mixed    = 64'h9E37_79B9_7F4A_7C15 * (seed + 1);
    rng_core = mixed ^ 64'h0123_4567_89AB_CDEF;
    rng_ring = mixed ^ 64'hFEDC_BA98_7654_3210;
    if (rng_core == 0) rng_core = 1;
    if (rng_ring == 0) rng_ring = 1;

    model           = new();
    maker           = new(mixed ^ 64'h5555_AAAA_3333_CCCC);
    cyc             = 0;
    rcyc            = 0;
    failed          = 0;
    core_rst_active = 0;
    ring_rst_active = 0;
    core_release_edges = 0;
    ring_release_edges = 0;
    cyc_in_reset    = 0;
    rcyc_in_reset   = 0;
    reset_edges     = 0;
    core_assert_time = 0;
    core_out_time   = 0;
    foreach (exp_disp[i]) begin
      exp_disp[i]   = '0;
      exp_credit[i] = 0;
    end
    preempt_cycle    = -100;
    run_entry_cycle  = 0;
    halt_low         = 0;
    start_waiting    = 0;
    entry_from_start = 0;
    fall_deadline    = 0;
    cmd_pending      = 0;
    cmd_kind         = 0;
    cmd_cycle        = 0;
    cmd_expect       = 0;
    resp_count       = 0;
    last_status      = -1;
    ignored_acks     = 0;
    save_index       = 0;
    save_started     = 0;
    save_complete    = 0;
    save_beat_cycle  = -10;
    save_back_to_back = 0;
    rx_last_cycle    = -1;
    restore_loaded   = 0;
    prev_offer_valid = 0;
    prev_offer_ready = 0;
    prev_halt        = 1;
    prev_tx_valid    = 0;
    prev_tx_ready    = 0;
    offer_due_cycle  = -1;
    prev_state       = ST_EMPTY;
    last_group_cycle = 0;
    groups_passed    = 0;
    groups_held      = 0;
    walk_errors_seen = 0;
    foreach (starts_histogram[i]) starts_histogram[i] = 0;
    prims_issued     = 0;
    latency_checks   = 0;
    start_checks     = 0;
    foreach (slot_uses[i]) slot_uses[i] = 0;
    foreach (partial_slots[i]) partial_slots[i] = 0;
    window_start     = 1 << 30;
    window_end       = 1 << 30;
    window_quads     = 0;
    window_prims     = 0;
    ras_credits      = 0;
    ras_halted       = 0;
    ras_acked        = 0;
    ras_extra        = 0;
    ras_ack_delay    = 0;
    ras_prev_halt    = 1;
    ras_idle         = 0;
    ras_ack_early    = 0;
    ras_next_group   = 0;
    ras_next_last    = 0;
    ras_next_partial = 0;
    ras_next_prim    = 0;
    ras_next_prim_group = 0;
    ras_quiet_next   = 0;
    ras_starved      = 0;
    cmd_state        = ST_EMPTY;
    withdrawn_fresh  = 0;
    withdrawn_restored = 0;
    empty_ahead_groups = 0;
    resume_checks    = 0;
    foreach (group_id[i, j]) begin
      group_id[i][j]    = 0;
      group_index[i][j] = 0;
    end
    disp_pool        = 0;
    disp_total       = 0;
    disp_lane0_empty = 0;
    last_tag_cycle   = 0;
    tag_seq          = 0;
    shade_done       = 0;
    stray_tags       = 0;
    stray_shade_valid = 0;
    stray_blend_valid = 0;
    stray_shade_tag  = 0;
    stray_blend_tag  = 0;
    setup_hold_valid = 0;
    tx_hold_left     = 0;
    rx_gap_left      = 0;
    fe_req           = 0;
    fe_req_cmd       = 0;
    fe_trigger       = 0;
    fe_trigger_deadline = 0;
    fe_trigger_prim  = 0;
    fe_trigger_group = 0;
    ring_next_id_drive = 0;
    rexp_kind        = RX_EMPTY;
    rexp_word        = 0;
    rexp_codes       = 0;
    rexp_id          = 0;
    rexp_request     = 0;
    ring_open        = 0;
    ring_open_word   = 0;
    ring_open_id     = 0;
    ring_open_reset  = 0;
    ring_open_time   = 0;
    rexp_time        = 0;
    ring_reset_time  = 0;
    ring_reset_own   = 0;
    ring_ids         = 0;
    ring_forwarded   = 0;
    ring_scratch_either = 0;
    ring_scratch_other  = 0;
    reset_junk       = 0;
    op_busy          = 0;
    op_code          = 0;
    op_arg           = 0;
    op_arg2          = 0;
    rjob_busy        = 0;
    rjob_kind        = 0;
    rjob_access      = 0;
    rjob_address     = 0;
    rjob_data        = 0;
    rjob_response    = 0;
    partners_default();

    setup_valid     = 1'b0;
    setup_data      = '0;
    rast_prim_ready = 1'b0;
    rast_quad_data  = '0;
    rast_walk_data  = '0;
    rast_halt_ack   = 1'b0;
    disp_credit     = 1'b0;
    ret_shade_valid = 4'd0;
    ret_shade_tag   = 32'd0;
    ret_blend_valid = 4'd0;
    ret_blend_tag   = 32'd0;
    hub_tx_tready   = 1'b0;
    hub_rx_tvalid   = 1'b0;
    hub_rx_tdata    = '0;
    hub_rx_tlast    = 1'b0;
    fe_cmd_valid    = 1'b0;
    fe_cmd          = 2'd0;
    ring_in_valid   = 1'b0;
    ring_in_data    = 32'd0;
    scan_en         = 1'b0;
    scan_in         = 16'd0;

    case (test)
      "workload":  test_workload();
      "preempt":   test_preempt();
      "interlock": test_interlock();
      "empty":     test_empty();
      "starts":    test_starts();
      "commands":  test_commands();
      "reset":     test_reset();
      "cycles":    test_cycles();
      "stream":    test_stream();
      "errors":    test_errors();
      "ring":      test_ring();
      default:     fail({"unknown test ", test});
    endcase

    cycles(20);
    $display("core cycles %0d, saves %0d, restores %0d, groups passed %0d and held %0d, save beats back to back %0d",
             cyc, model.save_count, model.restore_count, groups_passed, groups_held, save_back_to_back);
    $display("offers timed through an empty queue %0d, starts timed %0d, ring words forwarded %0d, ignored acks %0d",
             latency_checks, start_checks, ring_forwarded, ignored_acks);
    $display("offers withdrawn %0d fresh and %0d restored, groups with an empty lane 0 ahead of a quad %0d",
             withdrawn_fresh, withdrawn_restored, empty_ahead_groups);
    if (verbose)
      foreach (slot_uses[i]) $display("slot %0d issued %0d times, partial in %0d saves", i, slot_uses[i], partial_slots[i]);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 400;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0d us", limit_us));
  end

endmodule
