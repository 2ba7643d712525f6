// Front-end commands and the block state.
module preempt_ctrl
  import rpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // FRONT END
  input  logic        fe_cmd_valid,
  input  logic [1:0]  fe_cmd,
  output logic        fe_cmd_ready,
  output logic        fe_done_valid,
  output logic [1:0]  fe_done_status,

  // EVENTS
  input  logic        halt_ack,
  input  logic        rast_halt,
  input  logic        drained,
  input  logic        save_done,
  input  logic        restore_done,
  input  logic        restore_ok,
  input  logic        replay_idle,

  // CONTROL
  output logic [2:0]  state,
  output logic        run_start,
  output logic        halt_request,
  output logic        issue_enable,
  output logic        save_start,
  output logic        save_active,
  output logic        restore_start,
  output logic        restore_active,
  output logic        drain_watch,
  output logic        clear,

  // COUNTER EVENTS
  output logic        count_save,
  output logic        count_restore,
  output logic        count_stream_error,
  output logic        count_command_error
);

  // COMMAND REGISTERS
  logic        cmd_valid_q;
  logic [1:0]  cmd_q;
  logic        cmd_ready_q;
  logic        cmd_offered_q;
  logic        pending_q;
  logic        done_valid_q;
  logic [1:0]  done_status_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q   <= 1'b0;
      cmd_q         <= '0;
      cmd_offered_q <= 1'b0;
    end else begin
      cmd_valid_q   <= fe_cmd_valid;
      cmd_q         <= fe_cmd;
      cmd_offered_q <= cmd_ready_q;
    end
  end

  logic cmd_fire;

  assign cmd_fire = cmd_valid_q & cmd_offered_q;

  // STATE
  logic [2:0] state_q;
  logic       halt_seen_q;

  logic take_start;
  logic take_restore;
  logic take_preempt;
  logic refuse;
  logic ack_taken;
  logic drain_done;
  logic save_finish;
  logic restore_good;
  logic restore_bad;
  logic resume_done;

  assign take_start   = cmd_fire & (cmd_q == CMD_START) & (state_q == ST_EMPTY);
  assign take_restore = cmd_fire & (cmd_q == CMD_RESTORE) & (state_q == ST_EMPTY);
  assign take_preempt = cmd_fire & (cmd_q == CMD_PREEMPT) & ((state_q == ST_RUN) | (state_q == ST_RESUME));
  assign refuse       = cmd_fire & ~take_start & ~take_restore & ~take_preempt;

  // The acknowledge counts only if rast_halt was already high in the cycle
  // it arrived on the port.
  assign ack_taken    = (state_q == ST_HALT) & halt_ack & halt_seen_q;
  assign drain_done   = (state_q == ST_DRAIN) & drained;
  assign save_finish  = (state_q == ST_SAVE) & save_done;
  assign restore_good = (state_q == ST_RESTORE) & restore_done & restore_ok;
  assign restore_bad  = (state_q == ST_RESTORE) & restore_done & ~restore_ok;
  assign resume_done  = (state_q == ST_RESUME) & replay_idle & ~take_preempt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halt_seen_q <= 1'b0;
    end else begin
      halt_seen_q <= rast_halt;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= ST_EMPTY;
    end else if (take_start) begin
      state_q <= ST_RUN;
    end else if (take_restore) begin
      state_q <= ST_RESTORE;
    end else if (take_preempt) begin
      state_q <= ST_HALT;
    end else if (ack_taken) begin
      state_q <= ST_DRAIN;
    end else if (drain_done) begin
      state_q <= ST_SAVE;
    end else if (save_finish || restore_bad) begin
      state_q <= ST_EMPTY;
    end else if (restore_good) begin
      state_q <= ST_RESUME;
    end else if (resume_done) begin
      state_q <= ST_RUN;
    end
  end

  assign state = state_q;

  // CONTROL
  logic issue_enable_q;
  logic save_active_q;
  logic restore_active_q;

  assign run_start    = take_start | restore_good;
  assign halt_request = take_preempt;
  assign save_start   = drain_done;
  assign restore_start = take_restore;
  assign clear        = save_finish | restore_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_enable_q   <= 1'b0;
      save_active_q    <= 1'b0;
      restore_active_q <= 1'b0;
    end else begin
      issue_enable_q   <= (issue_enable_q | run_start) & ~halt_request & ~clear;
      save_active_q    <= (save_active_q | save_start) & ~save_finish;
      restore_active_q <= (restore_active_q | take_restore) & ~restore_done;
    end
  end

  assign issue_enable   = issue_enable_q;
  assign save_active    = save_active_q;
  assign restore_active = restore_active_q;
  assign drain_watch    = state_q == ST_DRAIN;

  // RESPONSES
  // A transfer is seen one cycle after it happens, so ready is raised only in
  // every other idle cycle.
  logic respond;
  logic [1:0] respond_status;
  logic waiting;

  always_comb begin
    respond        = 1'b0;
    respond_status = STATUS_DONE;
    if (refuse) begin
      respond        = 1'b1;
      respond_status = STATUS_REFUSED;
    end else if (take_start || save_finish || restore_good) begin
      respond        = 1'b1;
      respond_status = STATUS_DONE;
    end else if (restore_bad) begin
      respond        = 1'b1;
      respond_status = STATUS_MALFORMED;
    end
  end

  assign waiting = cmd_fire | pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q     <= 1'b0;
      cmd_ready_q   <= 1'b0;
      done_valid_q  <= 1'b0;
      done_status_q <= STATUS_DONE;
    end else begin
      pending_q     <= waiting & ~respond;
      cmd_ready_q   <= ~cmd_ready_q & ~waiting;
      done_valid_q  <= respond;
      done_status_q <= respond_status;
    end
  end

  assign fe_cmd_ready   = cmd_ready_q;
  assign fe_done_valid  = done_valid_q;
  assign fe_done_status = done_status_q;

  // COUNTER EVENTS
  assign count_save          = save_finish;
  assign count_restore       = restore_good;
  assign count_stream_error  = restore_bad;
  assign count_command_error = refuse;

endmodule
