package rpc_prim_pkg;

  import rpc_model_pkg::*;

  function automatic bit [31:0] mix32(bit [31:0] a, bit [31:0] b, bit [31:0] c);
    bit [31:0] h;
    h = a * 32'h9E3779B1 ^ (b + 32'h7F4A7C15) * 32'h85EBCA77 ^ c * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h;
  endfunction

  // One primitive: its covered quads in walk order and what has passed.
  class prim_t;
    int        id;
    bit        interlock;
    int        n;
    bit [11:0] x[$];
    bit [11:0] y[$];
    bit [3:0]  coverage[$];
    bit [10:0] payload[$];
    bit [11:0] empty_x;
    bit [11:0] empty_y;
    bit [10:0] empty_payload;
    bit [511:0] record;
    int        passed;      // covered quads passed to dispatch
    bit        finished;    // last lane passed
    bit        tracked;     // must be complete at the end of the run

    function new(int id_value, bit interlock_value);
      id        = id_value;
      interlock = interlock_value;
      n         = 0;
      passed    = 0;
      finished  = 0;
      tracked   = 1;
    endfunction

    function void add_quad(bit [11:0] qx, bit [11:0] qy, bit [3:0] cov, bit [10:0] pay);
      x.push_back(qx);
      y.push_back(qy);
      coverage.push_back(cov);
      payload.push_back(pay);
      n++;
    endfunction

    // Walk state after quad index-1, that is before quad index.
    function bit [127:0] walk_state(int index, bit [7:0] tag);
      bit [11:0] nx;
      bit [11:0] ny;
      nx = (index < n) ? x[index] : 12'd0;
      ny = (index < n) ? y[index] : 12'd0;
      return {mix32(id, index, 3), mix32(id, index, 2), mix32(id, index, 1), ny, nx, tag};
    endfunction

    // Index of the quad that a saved walk state points to, or -1.
    function int resume_index(bit [127:0] state, bit [7:0] tag);
      for (int i = 1; i < n; i++)
        if (walk_state(i, tag) == state) return i;
      return -1;
    endfunction
  endclass

  localparam int PK_RANDOM = 0;
  localparam int PK_FULL   = 1;
  localparam int PK_EMPTY  = 2;
  localparam int PK_SMALL  = 3;
  localparam int PK_TILE   = 4;
  localparam int PK_LARGE  = 5;
  localparam int PK_HUGE   = 6;

  // Primitives of a few shapes, numbered in the order they are made.
  class prim_maker;
    bit [63:0] state;
    int        next_id;

    function new(bit [63:0] seed);
      state   = (seed == 0) ? 64'd1 : seed;
      next_id = 0;
    endfunction

    function int unsigned rnd(int unsigned n);
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return (n == 0) ? 0 : int'(state[47:16] % n);
    endfunction

    function prim_t make(int kind, bit interlock);
      prim_t      p;
      int         tx;
      int         ty;
      int         wide;
      int         high;
      int         pick;
      int         count;
      bit [15:0]  chosen;
      bit [511:0] record;

      next_id++;
      p  = new(next_id, interlock);
      tx = rnd(1000);
      ty = rnd(1000);
      case (kind)
        PK_FULL, PK_SMALL: begin
          count  = (kind == PK_FULL) ? 4 : 1 + rnd(2);
          chosen = 0;
          while ($countones(chosen) < count) chosen[rnd(16)] = 1'b1;
          for (int q = 0; q < 16; q++)
            if (chosen[q])
              p.add_quad(12'(4 * tx + q % 4), 12'(4 * ty + q / 4), (kind == PK_FULL) ? 4'hF : 4'(1 + rnd(15)),
                         11'(rnd(2048)));
        end
        PK_TILE: begin
          for (int q = 0; q < 16; q++)
            p.add_quad(12'(4 * tx + q % 4), 12'(4 * ty + q / 4), 4'(1 + rnd(15)), 11'(rnd(2048)));
        end
        PK_RANDOM, PK_LARGE, PK_HUGE: begin
          wide = (kind == PK_HUGE) ? 4 : (kind == PK_LARGE) ? 2 + rnd(2) : 1 + rnd(2);
          high = (kind == PK_HUGE) ? 2 : 1 + rnd(2);
          pick = (kind == PK_HUGE) ? 100 : (kind == PK_LARGE) ? 60 : 1 + rnd(40);
          for (int ry = 0; ry < high; ry++)
            for (int rx = 0; rx < wide; rx++)
              for (int q = 0; q < 16; q++)
                if (rnd(100) < pick)
                  p.add_quad(12'(4 * (tx + rx) + q % 4), 12'(4 * (ty + ry) + q / 4), 4'(1 + rnd(15)),
                             11'(rnd(2048)));
        end
        default: ;
      endcase
      p.empty_x       = 12'(4 * tx + rnd(4));
      p.empty_y       = 12'(4 * ty + rnd(4));
      p.empty_payload = 11'(rnd(2048));

      for (int w = 0; w < 16; w++) record[32*w +: 32] = {16'(rnd(65536)), 16'(rnd(65536))};
      record[31:0] = p.id;
      record[32]   = interlock;
      p.record     = record;
      return p;
    endfunction

    // A primitive with count covered quads in one tile.
    function prim_t make_count(int count, bit interlock = 0);
      prim_t p;
      int    tx;
      int    ty;
      p  = make(PK_EMPTY, interlock);
      tx = p.empty_x[11:2];
      ty = p.empty_y[11:2];
      for (int q = 0; q < count; q++)
        p.add_quad(12'(4 * tx + q % 4), 12'(4 * ty + q / 4), 4'(1 + rnd(15)), 11'(rnd(2048)));
      return p;
    endfunction
  endclass

endpackage
