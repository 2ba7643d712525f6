// Shared parameters, field positions and codes of the preemption controller.
package rpc_pkg;

  // SIZES
  localparam int LANES       = 4;
  localparam int LANE_W      = 50;
  localparam int QUAD_W      = LANES * LANE_W;
  localparam int WALK_W      = 128;
  localparam int RECORD_W    = 512;
  localparam int BEAT_W      = 128;
  localparam int TAG_W       = 8;
  localparam int COORD_W     = 12;
  localparam int KEY_W       = 2 * COORD_W;
  localparam int COVER_W     = 4;
  localparam int COUNT_W     = 16;
  localparam int QUEUE_DEPTH = 128;
  localparam int QADDR_W     = 7;
  localparam int QPTR_W      = QADDR_W + 1;
  localparam int QUEUE_RAMS  = RECORD_W / 64;
  localparam int SB_HOLD     = 6;

  // LANE FIELDS
  localparam int LANE_VALID     = 0;
  localparam int LANE_LAST      = 1;
  localparam int LANE_INTERLOCK = 2;
  localparam int LANE_TAG       = 3;
  localparam int LANE_X         = 11;
  localparam int LANE_Y         = 23;
  localparam int LANE_COVER     = 35;
  /* verilator lint_off UNUSEDPARAM */
  localparam int LANE_PAYLOAD   = 39;
  /* verilator lint_on UNUSEDPARAM */

  // STATES
  localparam logic [2:0] ST_EMPTY   = 3'd0;
  localparam logic [2:0] ST_RUN     = 3'd1;
  localparam logic [2:0] ST_HALT    = 3'd2;
  localparam logic [2:0] ST_DRAIN   = 3'd3;
  localparam logic [2:0] ST_SAVE    = 3'd4;
  localparam logic [2:0] ST_RESTORE = 3'd5;
  localparam logic [2:0] ST_RESUME  = 3'd6;

  // FRONT-END COMMANDS AND STATUS
  localparam logic [1:0] CMD_PREEMPT = 2'd1;
  localparam logic [1:0] CMD_RESTORE = 2'd2;
  localparam logic [1:0] CMD_START   = 2'd3;

  localparam logic [1:0] STATUS_DONE      = 2'd0;
  localparam logic [1:0] STATUS_REFUSED   = 2'd1;
  localparam logic [1:0] STATUS_MALFORMED = 2'd2;

  // SAVE STREAM
  localparam logic [15:0] STREAM_MAGIC   = 16'h5250;
  localparam logic [7:0]  STREAM_VERSION = 8'd1;

  // REGISTER RING
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [1:0] RING_READ     = 2'd0;
  /* verilator lint_on UNUSEDPARAM */
  localparam logic [1:0] RING_WRITE    = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;
  localparam logic [1:0] RING_ERROR    = 2'd3;

  localparam logic [15:0] RING_BUSY     = 16'd1;
  localparam logic [15:0] RING_IN_RESET = 16'd2;
  localparam logic [15:0] RING_BAD_ADDR = 16'd3;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_STATE         = 8'h01;
  localparam logic [7:0] REG_QUEUE_COUNT   = 8'h02;
  localparam logic [7:0] REG_FREE_SLOTS    = 8'h03;
  localparam logic [7:0] REG_ERR_TAG       = 8'h04;
  localparam logic [7:0] REG_ERR_WALK      = 8'h05;
  localparam logic [7:0] REG_ERR_STREAM    = 8'h06;
  localparam logic [7:0] REG_ERR_CMD       = 8'h07;
  localparam logic [7:0] REG_SAVE_COUNT    = 8'h08;
  localparam logic [7:0] REG_RESTORE_COUNT = 8'h09;
  localparam logic [7:0] REG_SCRATCH       = 8'h0A;
  localparam logic [7:0] REG_PARAM         = 8'h0B;

  localparam logic [15:0] BLOCK_ID = 16'h5250;

  // Walk order key of a quad: tile row, tile column, then quad row and column inside the tile.
  function automatic logic [KEY_W-1:0] walk_key(input logic [COORD_W-1:0] x, input logic [COORD_W-1:0] y);
    walk_key = {y[11:2], x[11:2], y[1:0], x[1:0]};
  endfunction

endpackage
