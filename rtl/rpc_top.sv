// Utrecht-RPC, the pixel-level mid-draw preemption controller of one raster engine.
module rpc_top
  import rpc_pkg::*;
#(
  parameter  int SB_ENTRIES = 61,
  localparam int SB_SLOTS   = SB_ENTRIES + SB_HOLD
)(
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           ring_clk,
  input  logic           ring_rst_n,

  // SETUP
  input  logic           setup_valid,
  input  logic [511:0]   setup_data,
  output logic           setup_ready,

  // RASTERIZER
  output logic           rast_prim_valid,
  output logic [511:0]   rast_prim_data,
  output logic [7:0]     rast_prim_tag,
  output logic           rast_prim_resume,
  output logic [127:0]   rast_resume_data,
  input  logic           rast_prim_ready,
  input  logic [199:0]   rast_quad_data,
  input  logic [127:0]   rast_walk_data,
  output logic           rast_halt,
  input  logic           rast_halt_ack,
  output logic [1:0]     rast_credit,

  // SHADER DISPATCH
  output logic [199:0]   disp_quad_data,
  input  logic           disp_credit,

  // RETIRE TAGS
  input  logic [3:0]     ret_shade_valid,
  input  logic [31:0]    ret_shade_tag,
  input  logic [3:0]     ret_blend_valid,
  input  logic [31:0]    ret_blend_tag,

  // MEMORY HUB
  output logic           hub_tx_tvalid,
  output logic [127:0]   hub_tx_tdata,
  output logic           hub_tx_tlast,
  input  logic           hub_tx_tready,
  input  logic           hub_rx_tvalid,
  input  logic [127:0]   hub_rx_tdata,
  input  logic           hub_rx_tlast,
  output logic           hub_rx_tready,

  // FRONT END
  input  logic           fe_cmd_valid,
  input  logic [1:0]     fe_cmd,
  output logic           fe_cmd_ready,
  output logic           fe_done_valid,
  output logic [1:0]     fe_done_status,

  // REGISTER RING
  input  logic           ring_in_valid,
  input  logic [31:0]    ring_in_data,
  output logic           ring_out_valid,
  output logic [31:0]    ring_out_data,

  // SCAN
  input  logic           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]    scan_in,               // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]    scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_rst_sync_n)
  );

  // BLOCK CONTROL
  logic [2:0]  state;
  logic        run_start;
  logic        halt_request;
  logic        issue_enable;
  logic        save_start;
  logic        save_active;
  logic        restore_start;
  logic        restore_active;
  logic        drain_watch;
  logic        clear;
  logic        count_save;
  logic        count_restore;
  logic        count_stream_error;
  logic        count_command_error;
  logic        drained;
  logic        save_done;
  logic        restore_done;
  logic        restore_ok;
  logic [7:0]  restore_records;
  logic [7:0]  restore_entries;
  logic        restore_resume;
  logic        replay_idle;
  logic        halt_ack;
  logic        halt_next;
  logic        rast_halt_q;
  logic        fe_cmd_ready_q;
  logic        fe_done_valid_q;

  preempt_ctrl u_preempt_ctrl (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .fe_cmd_valid        (fe_cmd_valid),
    .fe_cmd              (fe_cmd),
    .fe_cmd_ready        (fe_cmd_ready_q),
    .fe_done_valid       (fe_done_valid_q),
    .fe_done_status      (fe_done_status),
    .halt_ack            (halt_ack),
    .rast_halt           (rast_halt_q),
    .drained             (drained),
    .save_done           (save_done),
    .restore_done        (restore_done),
    .restore_ok          (restore_ok),
    .replay_idle         (replay_idle),
    .state               (state),
    .run_start           (run_start),
    .halt_request        (halt_request),
    .issue_enable        (issue_enable),
    .save_start          (save_start),
    .save_active         (save_active),
    .restore_start       (restore_start),
    .restore_active      (restore_active),
    .drain_watch         (drain_watch),
    .clear               (clear),
    .count_save          (count_save),
    .count_restore       (count_restore),
    .count_stream_error  (count_stream_error),
    .count_command_error (count_command_error)
  );

  // QUAD PATH
  logic [QUAD_W-1:0]         lanes;
  logic [WALK_W-1:0]         walk;
  logic                      quad_busy;
  logic                      group_valid;
  logic [LANES-1:0]          lane_send;
  logic                      dispatch_busy;
  logic [QUAD_W-1:0]         disp_quad_data_q;
  logic [1:0]                rast_credit_q;

  quad_port u_quad_port (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_enable    (scan_en),
    .rast_quad_data (rast_quad_data),
    .rast_walk_data (rast_walk_data),
    .rast_halt_ack  (rast_halt_ack),
    .lanes          (lanes),
    .walk           (walk),
    .halt_ack       (halt_ack),
    .busy           (quad_busy)
  );

  // DECISION LOOP
  logic                      front_valid;
  logic [TAG_W-1:0]          front_tag;
  logic [KEY_W-1:0]          front_key;
  logic                      front_partial;
  logic                      front_interlock;
  logic [LANES*TAG_W-1:0]    head_tags;
  logic [LANES-1:0]          head_queued;
  logic [2:0]                pop_count;
  logic                      front_load;
  logic                      front_next_valid;
  logic [TAG_W-1:0]          front_next_tag;
  logic [KEY_W-1:0]          front_next_key;
  logic                      front_next_partial;
  logic                      front_next_interlock;
  logic [LANES-1:0]          delta_valid;
  logic [LANES*TAG_W-1:0]    delta_tag;
  logic [LANES-1:0]          delta_emit;
  logic [LANES-1:0]          delta_last;
  logic [LANES-1:0]          delta_interlock;
  logic [LANES*COORD_W-1:0]  delta_x;
  logic [LANES*COORD_W-1:0]  delta_y;
  logic                      walk_error;
  logic [WALK_W-1:0]         snapshot;
  logic                      snapshot_load;
  logic [BEAT_W-1:0]         restore_data;

  halt_unit u_halt_unit (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .test_enable          (scan_en),
    .run_start            (run_start),
    .halt_request         (halt_request),
    .clear                (clear),
    .lanes                (lanes),
    .walk                 (walk),
    .front_valid          (front_valid),
    .front_tag            (front_tag),
    .front_key            (front_key),
    .front_partial        (front_partial),
    .front_interlock      (front_interlock),
    .head_tags            (head_tags),
    .head_queued          (head_queued),
    .snapshot_load        (snapshot_load),
    .snapshot_data        (restore_data),
    .group_valid          (group_valid),
    .lane_send            (lane_send),
    .pop_count            (pop_count),
    .front_load           (front_load),
    .front_next_valid     (front_next_valid),
    .front_next_tag       (front_next_tag),
    .front_next_key       (front_next_key),
    .front_next_partial   (front_next_partial),
    .front_next_interlock (front_next_interlock),
    .delta_valid          (delta_valid),
    .delta_tag            (delta_tag),
    .delta_emit           (delta_emit),
    .delta_last           (delta_last),
    .delta_interlock      (delta_interlock),
    .delta_x              (delta_x),
    .delta_y              (delta_y),
    .walk_error           (walk_error),
    .halt_next            (halt_next),
    .rast_halt            (rast_halt_q),
    .snapshot             (snapshot)
  );

  dispatch_port u_dispatch_port (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_enable    (scan_en),
    .lanes          (lanes),
    .lane_send      (lane_send),
    .group_valid    (group_valid),
    .disp_credit    (disp_credit),
    .disp_quad_data (disp_quad_data_q),
    .rast_credit    (rast_credit_q),
    .busy           (dispatch_busy)
  );

  // RETIRE PATH
  logic [SB_SLOTS-1:0]       allocated;
  logic [SB_SLOTS*3-1:0]     shade_add;
  logic [SB_SLOTS*3-1:0]     blend_add;
  logic [3:0]                tag_errors;
  logic                      retire_busy;

  retire_port #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_retire_port (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_enable     (scan_en),
    .ret_shade_valid (ret_shade_valid),
    .ret_shade_tag   (ret_shade_tag),
    .ret_blend_valid (ret_blend_valid),
    .ret_blend_tag   (ret_blend_tag),
    .allocated       (allocated),
    .shade_add       (shade_add),
    .blend_add       (blend_add),
    .error_count     (tag_errors),
    .busy            (retire_busy)
  );

  // SCOREBOARD
  logic                      issue_push;
  logic [TAG_W-1:0]          issue_tag;
  logic                      alloc_valid;
  logic [TAG_W-1:0]          alloc_tag;
  logic                      alloc_take;
  logic                      alloc_may_take;
  logic                      release_valid;
  logic [TAG_W-1:0]          release_tag;
  logic [TAG_W-1:0]          replay_tag;
  logic                      replay_take;
  logic [2:0]                done_count;
  logic                      restore_entry;
  logic                      restore_partial;
  logic                      save_step;
  logic [BEAT_W-1:0]         save_entry;
  logic [7:0]                entry_count;
  logic                      save_partial;
  logic [7:0]                free_count;

  scoreboard #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_scoreboard (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .test_enable          (scan_en),
    .clear                (clear),
    .front_valid          (front_valid),
    .front_tag            (front_tag),
    .front_key            (front_key),
    .front_partial        (front_partial),
    .front_interlock      (front_interlock),
    .head_tags            (head_tags),
    .head_queued          (head_queued),
    .front_load           (front_load),
    .front_next_valid     (front_next_valid),
    .front_next_tag       (front_next_tag),
    .front_next_key       (front_next_key),
    .front_next_partial   (front_next_partial),
    .front_next_interlock (front_next_interlock),
    .pop_count            (pop_count),
    .delta_valid          (delta_valid),
    .delta_tag            (delta_tag),
    .delta_emit           (delta_emit),
    .delta_last           (delta_last),
    .delta_interlock      (delta_interlock),
    .delta_x              (delta_x),
    .delta_y              (delta_y),
    .issue_push           (issue_push),
    .issue_tag            (issue_tag),
    .alloc_valid          (alloc_valid),
    .alloc_tag            (alloc_tag),
    .alloc_take           (alloc_take),
    .alloc_may_take       (alloc_may_take),
    .release_valid        (release_valid),
    .release_tag          (release_tag),
    .replay_tag           (replay_tag),
    .replay_take          (replay_take),
    .done_count           (done_count),
    .allocated            (allocated),
    .shade_add            (shade_add),
    .blend_add            (blend_add),
    .restore_entry        (restore_entry),
    .restore_partial      (restore_partial),
    .restore_data         (restore_data),
    .save_active          (save_active),
    .save_start           (save_start),
    .save_step            (save_step),
    .save_entry           (save_entry),
    .entry_count          (entry_count),
    .save_partial         (save_partial),
    .drain_watch          (drain_watch),
    .pipe_busy            (quad_busy | dispatch_busy | retire_busy),
    .drained              (drained),
    .free_count           (free_count)
  );

  // PRIMITIVE QUEUE
  logic                      setup_ready_q;
  logic                      rast_prim_valid_q;
  logic                      restore_write;
  logic [1:0]                restore_part;
  logic [QADDR_W-1:0]        restore_addr;
  logic                      save_read;
  logic [1:0]                save_part;
  logic [QADDR_W-1:0]        save_addr;
  logic [RECORD_W-1:0]       queue_data;
  logic [QADDR_W-1:0]        release_addr;
  logic [7:0]                queue_count;

  prim_queue u_prim_queue (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_enable      (scan_en),
    .clear            (clear),
    .setup_valid      (setup_valid),
    .setup_data       (setup_data),
    .setup_ready      (setup_ready_q),
    .rast_prim_valid  (rast_prim_valid_q),
    .rast_prim_data   (rast_prim_data),
    .rast_prim_tag    (rast_prim_tag),
    .rast_prim_resume (rast_prim_resume),
    .rast_resume_data (rast_resume_data),
    .rast_prim_ready  (rast_prim_ready),
    .issue_enable     (issue_enable),
    .halt_request     (halt_request),
    .withdraw         (halt_next),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_take       (alloc_take),
    .alloc_may_take   (alloc_may_take),
    .replay_tag       (replay_tag),
    .replay_take      (replay_take),
    .issue_push       (issue_push),
    .issue_tag        (issue_tag),
    .release_valid    (release_valid),
    .release_tag      (release_tag),
    .done_count       (done_count),
    .restore_write    (restore_write),
    .restore_part     (restore_part),
    .restore_addr     (restore_addr),
    .restore_data     (restore_data),
    .restore_commit   (restore_done & restore_ok),
    .restore_records  (restore_records),
    .restore_entries  (restore_entries),
    .restore_resume   (restore_resume),
    .snapshot         (snapshot),
    .replay_idle      (replay_idle),
    .save_read        (save_read),
    .save_part        (save_part),
    .save_addr        (save_addr),
    .queue_data       (queue_data),
    .release_addr     (release_addr),
    .queue_count      (queue_count)
  );

  // SAVE AND RESTORE
  logic                      hub_tx_tvalid_q;
  logic                      hub_rx_tready_q;

  save_restore #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_save_restore (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_enable     (scan_en),
    .clear           (clear),
    .save_start      (save_start),
    .save_active     (save_active),
    .restore_start   (restore_start),
    .restore_active  (restore_active),
    .hub_tx_tvalid   (hub_tx_tvalid_q),
    .hub_tx_tdata    (hub_tx_tdata),
    .hub_tx_tlast    (hub_tx_tlast),
    .hub_tx_tready   (hub_tx_tready),
    .hub_rx_tvalid   (hub_rx_tvalid),
    .hub_rx_tdata    (hub_rx_tdata),
    .hub_rx_tlast    (hub_rx_tlast),
    .hub_rx_tready   (hub_rx_tready_q),
    .queue_count     (queue_count),
    .release_addr    (release_addr),
    .queue_data      (queue_data),
    .save_read       (save_read),
    .save_part       (save_part),
    .save_addr       (save_addr),
    .entry_count     (entry_count),
    .save_partial    (save_partial),
    .save_entry      (save_entry),
    .save_step       (save_step),
    .snapshot        (snapshot),
    .save_done       (save_done),
    .restore_write   (restore_write),
    .restore_part    (restore_part),
    .restore_addr    (restore_addr),
    .restore_entry   (restore_entry),
    .restore_partial (restore_partial),
    .restore_data    (restore_data),
    .snapshot_load   (snapshot_load),
    .restore_done    (restore_done),
    .restore_ok      (restore_ok),
    .restore_records (restore_records),
    .restore_entries (restore_entries),
    .restore_resume  (restore_resume)
  );

  // REGISTER RING
  logic         ring_req;
  logic         ring_write;
  logic [7:0]   ring_addr;
  logic [15:0]  ring_data;
  logic         core_ack;
  logic         core_error;
  logic [15:0]  core_data;
  logic         ring_out_valid_q;

  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid_q),
    .ring_out_data  (ring_out_data),
    .core_running   (core_rst_sync_n),
    .ring_req       (ring_req),
    .ring_write     (ring_write),
    .ring_addr      (ring_addr),
    .ring_data      (ring_data),
    .core_ack       (core_ack),
    .core_error     (core_error),
    .core_data      (core_data)
  );

  reg_file #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_reg_file (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .ring_req      (ring_req),
    .ring_write    (ring_write),
    .ring_addr     (ring_addr),
    .ring_data     (ring_data),
    .core_ack      (core_ack),
    .core_error    (core_error),
    .core_data     (core_data),
    .state         (state),
    .queue_count   (queue_count),
    .free_count    (free_count),
    .tag_errors    (tag_errors),
    .walk_error    (walk_error),
    .stream_error  (count_stream_error),
    .command_error (count_command_error),
    .save_event    (count_save),
    .restore_event (count_restore)
  );

  // RESET-FORCED OUTPUTS
  // These follow the reset synchronizer output without waiting for a clock
  // edge, so they hold their reset values from the assertion on.
  assign setup_ready     = setup_ready_q & core_rst_sync_n;
  assign fe_cmd_ready    = fe_cmd_ready_q & core_rst_sync_n;
  assign hub_rx_tready   = hub_rx_tready_q & core_rst_sync_n;
  assign rast_credit     = rast_credit_q & {2{core_rst_sync_n}};
  assign rast_prim_valid = rast_prim_valid_q & core_rst_sync_n;
  assign disp_quad_data  = disp_quad_data_q & {QUAD_W{core_rst_sync_n}};
  assign hub_tx_tvalid   = hub_tx_tvalid_q & core_rst_sync_n;
  assign fe_done_valid   = fe_done_valid_q & core_rst_sync_n;
  assign rast_halt       = rast_halt_q | ~core_rst_sync_n;
  assign ring_out_valid  = ring_out_valid_q & ring_rst_sync_n;

  // SCAN
  // The chains are stitched in the layout, so the RTL ties the outputs low.
  assign scan_out = '0;

endmodule
