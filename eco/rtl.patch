--- a/rtl/halt_unit.sv
+++ b/rtl/halt_unit.sv
@@ -20,11 +20,7 @@
   input  logic [TAG_W-1:0]          front_tag,
   input  logic [KEY_W-1:0]          front_key,
   input  logic                      front_partial,
-  // The interlock and new-tile terms are kept for the tile-boundary halt of
-  // the ECO revision, which reads them in the pass decision.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic                      front_interlock,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [LANES*TAG_W-1:0]    head_tags,
   input  logic [LANES-1:0]          head_queued,
 
@@ -103,10 +99,33 @@
   logic pop_enable_q;
   logic halt_pending_q;
   logic rast_halt_q;
+  logic held_q;
+  logic front_continues;
+  logic tile_open;
+  logic [LANES-1:0] halt_lane;
 
   (* keep *) logic [LANES-1:0] lane_pass;
+  /* verilator lint_off UNUSEDSIGNAL */
+  (* keep *) logic [LANES-1:0] new_tile;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  // In a halt the walk front's interlocked primitive runs on to the end of
+  // its tile. Only lane 0 is compared with the tile, because the rasterizer
+  // never spreads one primitive's lanes in a group over two tiles. Every
+  // other term is registered, so the late compare meets one gate per lane.
+  assign front_continues = front_valid & front_partial & front_interlock & ~held_q;
+  assign tile_open       = front_continues & ~rast_halt_q;
+
+  always_comb begin
+    logic run;
+    run = tile_open;
+    for (int i = 0; i < LANES; i++) begin
+      halt_lane[i] = run & lane_valid[i];
+      run          = run & ~lane_last[i];
+    end
+  end
 
-  assign lane_pass = pass_enable_q;
+  assign lane_pass = pass_enable_q | (halt_lane & {LANES{~new_tile[0]}});
 
   logic [LANES-1:0] passed;
   logic [LANES-1:0] popped;
@@ -124,10 +143,6 @@
   logic [LANES-1:0]   key_rising;
   logic [LANES-1:0]   lane_ok;
 
-  /* verilator lint_off UNUSEDSIGNAL */
-  (* keep *) logic [LANES-1:0] new_tile;
-  /* verilator lint_on UNUSEDSIGNAL */
-
   always_comb begin
     continuing[0] = front_partial;
     for (int i = 1; i < LANES; i++) begin
@@ -237,7 +252,7 @@
     end
   end
 
-  assign halt_next = ~run_start & (rast_halt_q | halt_pending_q);
+  assign halt_next = ~run_start & (rast_halt_q | (halt_pending_q & ~front_continues));
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -249,6 +264,24 @@
 
   assign rast_halt = rast_halt_q;
 
+  // HELD LATCH
+  // A restore sets the latch, and only a group passed in RUN or RESUME
+  // clears it, so it never clears in a halt. The rasterizer sends no group
+  // of a restored primitive before it has taken the resume offer.
+  logic lane_held;
+
+  assign lane_held = ~rast_halt_q & |(lane_valid & ~lane_pass);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear) begin
+      held_q <= 1'b0;
+    end else if (snapshot_load || lane_held) begin
+      held_q <= 1'b1;
+    end else if (pop_enable_q && group_valid) begin
+      held_q <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       walk_error <= 1'b0;
