package rpc_model_pkg;

  localparam int SB_ENTRIES  = 61;
  localparam int SB_HOLD     = 6;
  localparam int SB_SLOTS    = SB_ENTRIES + SB_HOLD;
  localparam int QUEUE_DEPTH = 128;

  // STATE CODES
  localparam int ST_EMPTY   = 0;
  localparam int ST_RUN     = 1;
  localparam int ST_HALT    = 2;
  localparam int ST_DRAIN   = 3;
  localparam int ST_SAVE    = 4;
  localparam int ST_RESTORE = 5;
  localparam int ST_RESUME  = 6;

  // COMMANDS AND STATUS
  localparam int CMD_RESERVED = 0;
  localparam int CMD_PREEMPT  = 1;
  localparam int CMD_RESTORE  = 2;
  localparam int CMD_START    = 3;
  localparam int STATUS_DONE      = 0;
  localparam int STATUS_REFUSED   = 1;
  localparam int STATUS_MALFORMED = 2;

  // REGISTER ADDRESSES
  localparam int REG_ID            = 8'h00;
  localparam int REG_STATE         = 8'h01;
  localparam int REG_QUEUE_COUNT   = 8'h02;
  localparam int REG_FREE_SLOTS    = 8'h03;
  localparam int REG_ERR_TAG       = 8'h04;
  localparam int REG_ERR_WALK      = 8'h05;
  localparam int REG_ERR_STREAM    = 8'h06;
  localparam int REG_ERR_CMD       = 8'h07;
  localparam int REG_SAVE_COUNT    = 8'h08;
  localparam int REG_RESTORE_COUNT = 8'h09;
  localparam int REG_SCRATCH       = 8'h0A;
  localparam int REG_PARAM         = 8'h0B;

  // RING WORDS
  localparam int RING_READ      = 0;
  localparam int RING_WRITE     = 1;
  localparam int RING_RESPONSE  = 2;
  localparam int RING_ERROR     = 3;
  localparam int CODE_BUSY      = 1;
  localparam int CODE_RESET     = 2;
  localparam int CODE_ADDRESS   = 3;

  // LANE FIELDS
  function automatic bit lane_last(bit [49:0] lane);
    return lane[1];
  endfunction

  function automatic bit lane_interlock(bit [49:0] lane);
    return lane[2];
  endfunction

  function automatic bit [7:0] lane_tag(bit [49:0] lane);
    return lane[10:3];
  endfunction

  function automatic bit [11:0] lane_x(bit [49:0] lane);
    return lane[22:11];
  endfunction

  function automatic bit [11:0] lane_y(bit [49:0] lane);
    return lane[34:23];
  endfunction

  function automatic bit [3:0] lane_coverage(bit [49:0] lane);
    return lane[38:35];
  endfunction

  function automatic bit [49:0] make_lane(bit last, bit interlock, bit [7:0] tag, bit [11:0] x,
                                          bit [11:0] y, bit [3:0] coverage, bit [10:0] payload);
    return {payload, coverage, y, x, tag, interlock, last, 1'b1};
  endfunction

  function automatic bit [23:0] walk_key(bit [11:0] x, bit [11:0] y);
    return {y[11:2], x[11:2], y[1:0], x[1:0]};
  endfunction

  function automatic bit [19:0] walk_tile(bit [11:0] x, bit [11:0] y);
    bit [23:0] key;
    key = walk_key(x, y);
    return key[23:4];
  endfunction

  typedef struct {
    bit [511:0] data;
    int         tag;          // slot given by a restore, else -1
    bit         resume;
    bit [127:0] resume_data;
  } record_t;

  // Transaction-level predictor of the block: queue, scoreboard, walk front,
  // snapshot, state, save packet, restore checks and registers.
  class rpc_model;

    int         state;
    record_t    queue[$];     // records not yet walk-done, in setup order
    int         issued;       // records at the head of queue already issued
    int         resume_left;  // restored slots still to be taken

    bit         allocated[SB_SLOTS];
    bit         walk_done[SB_SLOTS];
    bit         started[SB_SLOTS];
    bit         interlock[SB_SLOTS];
    bit [11:0]  pos_x[SB_SLOTS];
    bit [11:0]  pos_y[SB_SLOTS];
    bit [15:0]  emitted[SB_SLOTS];
    bit [15:0]  shaded[SB_SLOTS];
    bit [15:0]  blended[SB_SLOTS];
    int         unstarted[$]; // issued primitives not started, oldest first
    int         offer_slot;   // slot of a fresh record at the port, else -1

    bit         front_partial;
    int         front_tag;
    bit         snap_partial;
    bit [127:0] snap;

    bit [15:0]  err_tag;
    bit [15:0]  err_walk;
    bit [15:0]  err_stream;
    bit [15:0]  err_cmd;
    bit [15:0]  save_count;
    bit [15:0]  restore_count;
    bit [15:0]  scratch;

    int         group_failed; // last group failed the consistency check
    int         group_pops;   // unstarted tags taken by the last passed group
    int         order_head;   // issue-order FIFO position of the oldest unstarted tag, from the last clear
    int         order_ring[SB_SLOTS]; // tag last written at each position of that FIFO

    function new();
      reset();
    endfunction

    function void reset();
      clear_context();
      state         = ST_EMPTY;
      err_tag       = 0;
      err_walk      = 0;
      err_stream    = 0;
      err_cmd       = 0;
      save_count    = 0;
      restore_count = 0;
      scratch       = 0;
      group_failed  = 0;
      group_pops    = 0;
    endfunction

    function void clear_context();
      queue.delete();
      unstarted.delete();
      issued      = 0;
      resume_left = 0;
      offer_slot  = -1;
      for (int s = 0; s < SB_SLOTS; s++) clear_slot(s);
      front_partial = 0;
      front_tag     = -1;
      snap_partial  = 0;
      snap          = '0;
      order_head    = 0;
    endfunction

    function void clear_slot(int s);
      allocated[s] = 0;
      walk_done[s] = 0;
      started[s]   = 0;
      interlock[s] = 0;
      pos_x[s]     = 0;
      pos_y[s]     = 0;
      emitted[s]   = 0;
      shaded[s]    = 0;
      blended[s]   = 0;
    endfunction

    function int free_slots();
      int n;
      n = 0;
      for (int s = 0; s < SB_SLOTS; s++) if (!allocated[s] && s != offer_slot) n++;
      return n;
    endfunction

    function int queue_count();
      return queue.size();
    endfunction

    function int unissued();
      return queue.size() - issued;
    endfunction

    // COMMANDS

    // Status of a command taken now: 1 when refused, else -1 (outcome follows).
    function int command(int cmd);
      bit allowed;
      case (cmd)
        CMD_PREEMPT: allowed = (state == ST_RUN || state == ST_RESUME);
        CMD_RESTORE: allowed = (state == ST_EMPTY);
        CMD_START:   allowed = (state == ST_EMPTY);
        default:     allowed = 0;
      endcase
      if (!allowed) begin
        if (err_cmd != 16'hFFFF) err_cmd++;
        return STATUS_REFUSED;
      end
      case (cmd)
        CMD_PREEMPT: state = ST_HALT;
        CMD_RESTORE: state = ST_RESTORE;
        default: ;
      endcase
      return -1;
    endfunction

    // SETUP

    function void take_record(bit [511:0] data);
      record_t r;
      r.data        = data;
      r.tag         = -1;
      r.resume      = 0;
      r.resume_data = '0;
      queue.push_back(r);
    endfunction

    // RASTERIZER OFFER

    // Empty string when the offer is what the specification allows.
    function string check_offer(bit [511:0] data, bit [7:0] tag, bit resume, bit [127:0] resume_data);
      record_t r;
      if (issued >= queue.size())
        return "offer with no record left to issue";
      r = queue[issued];
      if (data !== r.data)
        return $sformatf("offered record %0h..., expected the next record %0h...",
                         data[63:0], r.data[63:0]);
      if (resume !== r.resume)
        return $sformatf("rast_prim_resume %0d, expected %0d", resume, r.resume);
      if (resume_data !== r.resume_data)
        return $sformatf("rast_resume_data %032h, expected %032h", resume_data, r.resume_data);
      if (r.tag >= 0) begin
        if (tag != r.tag)
          return $sformatf("restored record offered with tag %0d, expected its saved slot %0d", tag, r.tag);
      end else begin
        if (tag >= SB_SLOTS)
          return $sformatf("tag %0d is not a slot", tag);
        if (allocated[tag])
          return $sformatf("tag %0d is already allocated", tag);
      end
      return "";
    endfunction

    // A fresh record holds its slot from the move into the offer register.
    function void offer_seen(bit [7:0] tag);
      if (issued < queue.size() && queue[issued].tag < 0) offer_slot = tag;
    endfunction

    // The offer at the port was withdrawn as rast_halt rose. A fresh record
    // returns its slot and stays unissued, a restored record keeps its slot
    // and its entry. Returns 1 for a restored record.
    function bit withdraw();
      offer_slot = -1;
      return issued < queue.size() && queue[issued].tag >= 0;
    endfunction

    function void push_unstarted(int tag);
      order_ring[(order_head + unstarted.size()) % SB_SLOTS] = tag;
      unstarted.push_back(tag);
    endfunction

    function void issue(bit [7:0] tag);
      record_t r;
      offer_slot = -1;
      r = queue[issued];
      if (r.tag < 0) begin
        clear_slot(tag);
        allocated[tag] = 1;
        push_unstarted(tag);
        queue[issued].tag = tag;
      end else if (resume_left > 0) begin
        resume_left--;
      end
      issued++;
      if (state == ST_RESUME && resume_left == 0) state = ST_RUN;
    endfunction

    // QUADS

    // A passed group: consistency check, scoreboard update, snapshot.
    // Returns the expected dispatch word and whether the block owes a credit.
    function void pass_group(bit [199:0] quads, bit [127:0] walk, output bit [199:0] dispatch,
                             output bit own_credit);
      bit        fail;
      int        lanes;
      int        current;
      bit [23:0] current_key;
      bit        continuing;
      int        expected;
      bit [49:0] lane;
      bit        reached;

      dispatch = '0;
      fail     = 0;
      reached  = 0;
      lanes    = 0;
      for (int i = 0; i < 4; i++) begin
        if (lanes == i && quads[50*i] == 1'b1) lanes = i + 1;
      end

      current     = front_partial ? front_tag : -1;
      current_key = (current >= 0) ? walk_key(pos_x[current], pos_y[current]) : '0;
      group_pops  = 0;

      for (int i = 0; i < lanes; i++) begin
        lane = quads[50*i +: 50];
        if (i == 0) continuing = front_partial;
        else        continuing = !lane_last(quads[50*(i-1) +: 50]);

        if (continuing) begin
          expected = current;
          if (expected < 0) fail = 1;
          else if (lane_tag(lane) != expected) fail = 1;
          else if (walk_key(lane_x(lane), lane_y(lane)) <= current_key) fail = 1;
        end else begin
          if (unstarted.size() > 0) begin
            expected   = unstarted.pop_front();
            order_head = (order_head + 1) % SB_SLOTS;
            group_pops++;
            if (lane_tag(lane) != expected) fail = 1;
          end else begin
            expected = -1;
            fail     = 1;
          end
        end
        if (lane_coverage(lane) == 0 && (continuing || !lane_last(lane))) fail = 1;

        if (lane_coverage(lane) != 0) begin
          dispatch[50*i +: 50] = lane;
          reached = 1;
        end

        if (expected >= 0) begin
          if (lane_coverage(lane) != 0) emitted[expected]++;
          pos_x[expected]     = lane_x(lane);
          pos_y[expected]     = lane_y(lane);
          interlock[expected] = lane_interlock(lane);
          started[expected]   = 1;
          if (lane_last(lane)) begin
            walk_done[expected] = 1;
            release_record(expected);
            try_free(expected);
          end
        end
        current     = lane_last(lane) ? -1 : expected;
        current_key = walk_key(lane_x(lane), lane_y(lane));
      end

      if (lanes > 0) begin
        lane = quads[50*(lanes-1) +: 50];
        if (lane_last(lane)) begin
          front_partial = 0;
          front_tag     = -1;
          snap_partial  = 0;
          snap          = '0;
        end else begin
          front_partial = (current >= 0);
          front_tag     = current;
          snap_partial  = 1;
          snap          = walk;
        end
      end

      group_failed = fail;
      if (fail && err_walk != 16'hFFFF) err_walk++;
      own_credit = !reached;
    endfunction

    function void release_record(int tag);
      for (int j = 0; j < issued; j++) begin
        if (queue[j].tag == tag) begin
          queue.delete(j);
          issued--;
          return;
        end
      end
    endfunction

    function void try_free(int s);
      if (allocated[s] && walk_done[s] && blended[s] == emitted[s]) begin
        clear_slot(s);
      end
    endfunction

    // RETIRE TAGS

    function void retire(bit [3:0] shade_valid, bit [31:0] shade_tag, bit [3:0] blend_valid,
                         bit [31:0] blend_tag);
      int touched[$];
      int t;
      for (int i = 0; i < 4; i++) begin
        if (shade_valid[i]) begin
          t = shade_tag[8*i +: 8];
          if (t >= SB_SLOTS || !allocated[t]) begin
            if (err_tag != 16'hFFFF) err_tag++;
          end else begin
            shaded[t]++;
          end
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (blend_valid[i]) begin
          t = blend_tag[8*i +: 8];
          if (t >= SB_SLOTS || !allocated[t]) begin
            if (err_tag != 16'hFFFF) err_tag++;
          end else begin
            blended[t]++;
            touched.push_back(t);
          end
        end
      end
      foreach (touched[k]) try_free(touched[k]);
    endfunction

    // DRAIN

    // Every allocated slot has shaded and blended equal to emitted.
    function bit drained();
      for (int s = 0; s < SB_SLOTS; s++)
        if (allocated[s] && (shaded[s] != emitted[s] || blended[s] != emitted[s])) return 0;
      return 1;
    endfunction

    // SAVE PACKET

    function bit [127:0] entry_beat(int s, bit is_started);
      bit [127:0] e;
      e          = '0;
      e[7:0]     = s;
      e[8]       = is_started;
      e[9]       = interlock[s];
      e[21:10]   = pos_x[s];
      e[33:22]   = pos_y[s];
      e[49:34]   = emitted[s];
      e[65:50]   = shaded[s];
      e[81:66]   = blended[s];
      return e;
    endfunction

    function void save_packet(ref bit [127:0] beats[$]);
      bit [127:0] header;
      int         entries[$];

      beats.delete();
      if (front_partial) entries.push_back(front_tag);
      foreach (unstarted[k]) entries.push_back(unstarted[k]);

      header         = '0;
      header[15:0]   = 16'h5250;
      header[23:16]  = 8'd1;
      header[31:24]  = queue.size();
      header[39:32]  = entries.size();
      header[40]     = snap_partial;
      header[55:48]  = SB_ENTRIES;
      beats.push_back(header);

      foreach (queue[j])
        for (int b = 0; b < 4; b++) beats.push_back(queue[j].data[128*b +: 128]);
      foreach (entries[k])
        beats.push_back(entry_beat(entries[k], front_partial && k == 0));
      beats.push_back(snap_partial ? snap : 128'b0);
    endfunction

    function void save_done();
      clear_context();
      save_count++;
      state = ST_EMPTY;
    endfunction

    // RESTORE

    // Outcome of a restore packet, cut at its first tlast.
    function int restore_status(bit [127:0] beats[$], bit lasts[$]);
      bit [127:0] header;
      int         q;
      int         s;
      int         total;
      bit         seen[SB_SLOTS];
      bit [127:0] e;

      if (beats.size() == 0) return STATUS_MALFORMED;
      header = beats[0];
      q      = header[31:24];
      s      = header[39:32];
      if (header[23:0] != 24'h015250) return STATUS_MALFORMED;
      if (q > QUEUE_DEPTH) return STATUS_MALFORMED;
      if (s > q || s > SB_SLOTS) return STATUS_MALFORMED;
      if (header[40] && s == 0) return STATUS_MALFORMED;

      total = 1 + 4 * q + s + 1;
      for (int i = 0; i < beats.size(); i++)
        if (lasts[i] != (i == total - 1)) return STATUS_MALFORMED;
      if (beats.size() != total) return STATUS_MALFORMED;

      foreach (seen[k]) seen[k] = 0;
      for (int j = 0; j < s; j++) begin
        e = beats[1 + 4 * q + j];
        if (e[7:0] >= SB_SLOTS) return STATUS_MALFORMED;
        if (seen[e[7:0]]) return STATUS_MALFORMED;
        seen[e[7:0]] = 1;
        if (j == 0 && e[8] != header[40]) return STATUS_MALFORMED;
        if (j > 0 && e[8]) return STATUS_MALFORMED;
      end
      return STATUS_DONE;
    endfunction

    function void restore_failed();
      clear_context();
      if (err_stream != 16'hFFFF) err_stream++;
      state = ST_EMPTY;
    endfunction

    function void restore_load(bit [127:0] beats[$]);
      bit [127:0] header;
      bit [127:0] e;
      int         q;
      int         s;
      int         slot;
      record_t    r;

      clear_context();
      header = beats[0];
      q      = header[31:24];
      s      = header[39:32];
      for (int j = 0; j < q; j++) begin
        for (int b = 0; b < 4; b++) r.data[128*b +: 128] = beats[1 + 4 * j + b];
        r.tag         = -1;
        r.resume      = 0;
        r.resume_data = '0;
        queue.push_back(r);
      end
      for (int j = 0; j < s; j++) begin
        e               = beats[1 + 4 * q + j];
        slot            = e[7:0];
        queue[j].tag    = slot;
        allocated[slot] = 1;
        started[slot]   = e[8];
        interlock[slot] = e[9];
        pos_x[slot]     = e[21:10];
        pos_y[slot]     = e[33:22];
        emitted[slot]   = e[49:34];
        shaded[slot]    = e[65:50];
        blended[slot]   = e[81:66];
        if (!e[8]) push_unstarted(slot);
      end
      if (header[40]) begin
        front_partial         = 1;
        front_tag             = beats[1 + 4 * q][7:0];
        queue[0].resume       = 1;
        queue[0].resume_data  = beats[beats.size() - 1];
      end
      snap_partial  = header[40];
      snap          = beats[beats.size() - 1];
      resume_left   = s;
      restore_count++;
      state = (s > 0) ? ST_RESUME : ST_RUN;
    endfunction

    // REGISTERS

    function bit [15:0] read_register(int address, output bit known);
      known = 1;
      case (address)
        REG_ID:            return 16'h5250;
        REG_STATE:         return state;
        REG_QUEUE_COUNT:   return queue.size();
        REG_FREE_SLOTS:    return free_slots();
        REG_ERR_TAG:       return err_tag;
        REG_ERR_WALK:      return err_walk;
        REG_ERR_STREAM:    return err_stream;
        REG_ERR_CMD:       return err_cmd;
        REG_SAVE_COUNT:    return save_count;
        REG_RESTORE_COUNT: return restore_count;
        REG_SCRATCH:       return scratch;
        REG_PARAM:         return {8'(SB_SLOTS), 8'(SB_ENTRIES)};
        default: begin
          known = 0;
          return 0;
        end
      endcase
    endfunction

    // False for an unknown address or a read-only register.
    function bit write_register(int address, bit [15:0] data);
      case (address)
        REG_ERR_TAG:    err_tag    = 0;
        REG_ERR_WALK:   err_walk   = 0;
        REG_ERR_STREAM: err_stream = 0;
        REG_ERR_CMD:    err_cmd    = 0;
        REG_SCRATCH:    scratch    = data;
        default:        return 0;
      endcase
      return 1;
    endfunction

    // Expected ring response to a request taken by this node.
    function bit [31:0] ring_response(bit [31:0] request, bit core_in_reset);
      bit        known;
      bit [15:0] value;
      int        address;
      address = request[23:16];
      if (core_in_reset) return {2'd3, 6'd0, 8'd0, 16'(CODE_RESET)};
      if (request[31:30] == RING_READ) begin
        value = read_register(address, known);
        if (!known) return {2'd3, 6'd0, 8'd0, 16'(CODE_ADDRESS)};
        return {2'd2, 6'd0, request[23:16], value};
      end
      if (!write_register(address, request[15:0])) return {2'd3, 6'd0, 8'd0, 16'(CODE_ADDRESS)};
      return {2'd2, 6'd0, request[23:16], request[15:0]};
    endfunction

  endclass

endpackage
