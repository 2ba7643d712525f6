--- a/rtl/halt_unit.sv
+++ b/rtl/halt_unit.sv
@@ -20,17 +20,14 @@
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
 
   // SNAPSHOT FROM A RESTORE
   input  logic                      snapshot_load,
   input  logic [WALK_W-1:0]         snapshot_data,
+  input  logic                      offer_taken,
 
   // DECISION
   output logic                      group_valid,
@@ -68,6 +65,7 @@
   logic [TAG_W-1:0]         head [LANES];
 
   (* keep *) logic [LANES-1:0] lane_interlock;
+  (* keep *) logic [LANES-1:0] new_tile;
 
   always_comb begin
     for (int i = 0; i < LANES; i++) begin
@@ -94,14 +92,42 @@
 
   assign group_valid = lane_valid[0];
 
+  // TILE BOUNDARY
+  always_comb begin
+    new_tile[0] = lane_key[0][KEY_W-1:4] != front_key[KEY_W-1:4];
+    for (int i = 1; i < LANES; i++) begin
+      new_tile[i] = lane_key[i][KEY_W-1:4] != lane_key[i-1][KEY_W-1:4];
+    end
+  end
+
   // PASS DECISION
   logic pass_enable_q;
   logic halt_pending_q;
   logic rast_halt_q;
+  logic held_q;
+  logic front_continues;
+  logic tile_open;
+  logic [LANES-1:0] tile_pass;
 
   (* keep *) logic [LANES-1:0] lane_pass;
 
-  assign lane_pass = {LANES{pass_enable_q}};
+  // Until rast_halt rises, a halt lets the walk front's interlocked primitive
+  // run on to the end of its tile. The first held lane closes the tile for
+  // every later lane.
+  assign front_continues = front_valid & front_partial & front_interlock & ~held_q;
+  assign tile_open       = front_continues & ~rast_halt_q;
+
+  always_comb begin
+    logic in_tile;
+    in_tile = tile_open;
+    for (int i = 0; i < LANES; i++) begin
+      in_tile      = in_tile & ~new_tile[i];
+      tile_pass[i] = in_tile;
+      in_tile      = in_tile & ~lane_last[i];
+    end
+  end
+
+  assign lane_pass = {LANES{pass_enable_q}} | tile_pass;
 
   logic [LANES-1:0] passed;
 
@@ -117,10 +143,6 @@
   logic [LANES-1:0]   key_rising;
   logic [LANES-1:0]   lane_ok;
 
-  /* verilator lint_off UNUSEDSIGNAL */
-  (* keep *) logic [LANES-1:0] new_tile;
-  /* verilator lint_on UNUSEDSIGNAL */
-
   always_comb begin
     continuing[0] = front_partial;
     for (int i = 1; i < LANES; i++) begin
@@ -158,7 +180,6 @@
     end
     for (int i = 0; i < LANES; i++) begin
       key_rising[i] = lane_key[i] > previous_key[i];
-      new_tile[i]   = lane_key[i][KEY_W-1:4] != previous_key[i][KEY_W-1:4];
       lane_ok[i]    = expect_valid[i]
                     & (lane_tag[i] == expect_tag[i])
                     & (starting[i] | key_rising[i])
@@ -228,7 +249,7 @@
     end
   end
 
-  assign halt_next = ~run_start & (rast_halt_q | halt_pending_q);
+  assign halt_next = ~run_start & (rast_halt_q | (halt_pending_q & ~front_continues));
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -240,6 +261,22 @@
 
   assign rast_halt = rast_halt_q;
 
+  // A restore also sets the latch, because the rasterizer holds no walk to
+  // continue until it has taken the resume offer.
+  logic lane_held;
+
+  assign lane_held = ~rast_halt_q & |(lane_valid & ~lane_pass);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear) begin
+      held_q <= 1'b0;
+    end else if (snapshot_load || lane_held) begin
+      held_q <= 1'b1;
+    end else if (offer_taken) begin
+      held_q <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       walk_error <= 1'b0;
--- a/rtl/rpc_top.sv
+++ b/rtl/rpc_top.sv
@@ -213,6 +213,7 @@
     .head_queued          (head_queued),
     .snapshot_load        (snapshot_load),
     .snapshot_data        (restore_data),
+    .offer_taken          (rast_prim_valid_q & rast_prim_ready),
     .group_valid          (group_valid),
     .lane_send            (lane_send),
     .pop_count            (pop_count),
