--- a/design.json
+++ b/design.json
@@ -68,8 +68,8 @@
    "+test=reset",
    "+test=cycles",
    "+test=stream",
-   "+test=errors",
-   "+test=ring"
+   "+test=errors +then=ring",
+   "+test=eco"
   ]
  },
  "spec": "doc/interface.rst",
--- a/tb/rpc_model.sv
+++ b/tb/rpc_model.sv
@@ -113,6 +113,7 @@
     bit [15:0]  blended[SB_SLOTS];
     int         unstarted[$]; // issued primitives not started, oldest first
     int         offer_slot;   // slot of a fresh record at the port, else -1
+    bit         held;         // held latch of the ECO halt
 
     bit         front_partial;
     int         front_tag;
@@ -152,6 +153,7 @@
       issued      = 0;
       resume_left = 0;
       offer_slot  = -1;
+      held        = 0;
       for (int s = 0; s < SB_SLOTS; s++) clear_slot(s);
       front_partial = 0;
       front_tag     = -1;
@@ -278,6 +280,32 @@
 
     // QUADS
 
+    function int valid_lanes(bit [199:0] quads);
+      int lanes;
+      lanes = 0;
+      for (int i = 0; i < 4; i++) if (lanes == i && quads[50*i] == 1'b1) lanes = i + 1;
+      return lanes;
+    endfunction
+
+    function bit front_interlocked();
+      return front_partial && front_tag >= 0 && interlock[front_tag];
+    endfunction
+
+    // Lanes that pass of a group decided in a halt while rast_halt is low:
+    // with lane 0 in the walk front's tile, the valid lanes up to the first
+    // last lane. The lanes' own interlock bits are not read.
+    function int halt_pass(bit [199:0] quads);
+      int        lanes;
+      bit [49:0] lane;
+      lanes = valid_lanes(quads);
+      lane  = quads[49:0];
+      if (held || !front_interlocked()) return 0;
+      if (walk_tile(lane_x(lane), lane_y(lane)) != walk_tile(pos_x[front_tag], pos_y[front_tag])) return 0;
+      for (int i = 0; i < lanes; i++)
+        if (lane_last(quads[50*i +: 50])) return i + 1;
+      return lanes;
+    endfunction
+
     // A passed group: consistency check, scoreboard update, snapshot.
     // Returns the expected dispatch word and whether the block owes a credit.
     function void pass_group(bit [199:0] quads, bit [127:0] walk, output bit [199:0] dispatch,
@@ -549,6 +577,7 @@
       end
       snap_partial  = header[40];
       snap          = beats[beats.size() - 1];
+      held          = 1;
       resume_left   = s;
       restore_count++;
       state = (s > 0) ? ST_RESUME : ST_RUN;
--- a/tb/rpc_prim.sv
+++ b/tb/rpc_prim.sv
@@ -152,6 +152,30 @@
         p.add_quad(12'(4 * tx + q % 4), 12'(4 * ty + q / 4), 4'(1 + rnd(15)), 11'(rnd(2048)));
       return p;
     endfunction
+
+    // First quads in one tile and the rest in the tile to its right.
+    function prim_t make_split(int first, int second, bit interlock = 0);
+      prim_t p;
+      int    tx;
+      int    ty;
+      p  = make(PK_EMPTY, interlock);
+      tx = p.empty_x[11:2];
+      ty = p.empty_y[11:2];
+      for (int q = 0; q < first; q++)
+        p.add_quad(12'(4 * tx + q % 4), 12'(4 * ty + q / 4), 4'(1 + rnd(15)), 11'(rnd(2048)));
+      for (int q = 0; q < second; q++)
+        p.add_quad(12'(4 * tx + 4 + q % 4), 12'(4 * ty + q / 4), 4'(1 + rnd(15)), 11'(rnd(2048)));
+      return p;
+    endfunction
+
+    // count quads in a given tile, from raster position first on.
+    function prim_t make_at(int count, bit interlock, bit [11:0] x, bit [11:0] y, int first);
+      prim_t p;
+      p = make(PK_EMPTY, interlock);
+      for (int q = first; q < first + count; q++)
+        p.add_quad(12'(4 * x[11:2] + q % 4), 12'(4 * y[11:2] + q / 4), 4'(1 + rnd(15)), 11'(rnd(2048)));
+      return p;
+    endfunction
   endclass
 
 endpackage
--- a/tb/rpc_tb.sv
+++ b/tb/rpc_tb.sv
@@ -199,6 +199,16 @@
   int         empty_ahead_groups;     // passed groups with an empty lane 0 and a covered lane 1
   int         resume_checks;          // resumed primitives whose walk state was checked
 
+  // ECO HALT
+  bit         halt_up;                // rast_halt has risen in this halt
+  int         halt_rise_cycle;
+  int         first_held;             // first group of the halt with a held lane
+  int         last_halt_pass;         // last group of the halt with a passed lane
+  int         latch_event;            // from the last group's decision: 1 set, -1 cleared
+  bit         front_hist[8];          // walk front after the cycle's group holds a partial interlocked primitive
+  bit         latch_hist[8];          // held latch seen by decisions from the next cycle
+  int         halt_pass_hist[5];      // groups decided in a halt with rast_halt low, by lanes passed
+
   // RASTERIZER
   typedef struct {
     int id;
@@ -242,6 +252,9 @@
   bit         ras_quiet_next;
   int         ras_lanes;              // lanes in a group at most
   int         ras_starved;            // cycles with a group to send and no credit
+  int         ras_ready_at;           // take offers only in cycle p+N of a halt
+  bit         ras_align;              // send the trigger group in a cycle with fe_cmd_ready high
+  int         ras_aligned;            // cycles the trigger group has waited
 
   // DISPATCH AND RETIRE
   typedef struct {
@@ -312,6 +325,7 @@
   int         fe_trigger_prim;
   int         fe_trigger_group;
   bit         fe_hold_in_reset;
+  int         trigger_cycle;          // cycle of the first raise of fe_cmd_valid
   bit         reset_junk;
 
   // ===================================================================
@@ -387,8 +401,20 @@
     prev_tx_valid    = 0;
     prev_halt        = 1;
     preempt_cycle    = -100;
+    latch_event      = 0;
   endtask
 
+  // rast_halt in cycle y of a halt: it rises in c+1 for the first cycle c from
+  // p+2 on whose walk front holds no partial interlocked primitive, or whose
+  // held latch is set.
+  function automatic bit halt_due(int y);
+    int c;
+    c = y - 1;
+    if (halt_up) return 1;
+    if (c < preempt_cycle + 2) return 0;
+    return !front_hist[(c - 2) % 8] || latch_hist[(c - 1) % 8];
+  endfunction
+
   // MONITOR
   task automatic monitor_cycle();
     bit [199:0] quads;
@@ -403,6 +429,7 @@
     int         starts;
     bit [49:0]  lane;
     bit         front_before;
+    int         passing;
     prim_t      p;
 
     // dispatch and credit, two cycles after the group
@@ -451,10 +478,14 @@
         end
       end
       ST_HALT: begin
-        if (cyc <= preempt_cycle + 2 && rast_halt !== 1'b0)
-          fail($sformatf("rast_halt rose in cycle p+%0d, expected p+3", cyc - preempt_cycle));
-        if (cyc >= preempt_cycle + 3 && rast_halt !== 1'b1)
-          fail($sformatf("rast_halt %b in cycle p+%0d, expected 1 from p+3", rast_halt, cyc - preempt_cycle));
+        if (rast_halt !== halt_due(cyc))
+          fail($sformatf("rast_halt %b in cycle p+%0d, expected %b (first held group p+%0d, last passed p+%0d)",
+                         rast_halt, cyc - preempt_cycle, halt_due(cyc), first_held - preempt_cycle,
+                         last_halt_pass - preempt_cycle));
+        if (!halt_up && rast_halt === 1'b1) begin
+          halt_up         = 1;
+          halt_rise_cycle = cyc;
+        end
       end
       ST_RESTORE: begin
         // RESUME may begin before the restore is answered
@@ -549,15 +580,34 @@
       model.offer_seen(rast_prim_tag);
     end
 
-    // quads
+    // quads, decided with the latch events of the last decision
+    if (latch_event > 0) model.held = 1;
+    if (latch_event < 0) model.held = 0;
+    latch_event = 0;
+    latch_hist[cyc % 8] = model.held;
     quads = rast_quad_data;
     if (quads[0]) begin
       last_group_cycle = cyc;
-      pass = (model.state == ST_RUN || model.state == ST_RESUME || (model.state == ST_HALT && cyc <= preempt_cycle));
+      lanes   = model.valid_lanes(quads);
+      passing = 0;
+      if (model.state == ST_RUN || model.state == ST_RESUME || (model.state == ST_HALT && cyc <= preempt_cycle)) begin
+        passing     = lanes;
+        latch_event = -1;
+      end else if (model.state == ST_HALT && !halt_due(cyc + 1)) begin
+        passing = model.halt_pass(quads);
+        halt_pass_hist[passing]++;
+        note($sformatf("halt group in p+%0d: %0d of %0d lanes pass", cyc - preempt_cycle, passing, lanes));
+        if (passing < lanes) begin
+          latch_event = 1;
+          if (first_held < 0) first_held = cyc;
+        end
+        if (passing > 0) last_halt_pass = cyc;
+      end
+      for (int i = passing; i < 4; i++) quads[50*i +: 50] = '0;
+      pass = passing > 0;
       if (pass) begin
-        lanes  = 0;
+        lanes  = passing;
         starts = 0;
-        for (int i = 0; i < 4; i++) if (lanes == i && quads[50*i]) lanes++;
         front_before = model.front_partial;
         model.pass_group(quads, rast_walk_data, expected, own);
         exp_disp[(cyc + 2) % 4] = expected;
@@ -592,6 +642,7 @@
         groups_held++;
       end
     end
+    front_hist[cyc % 8] = model.front_interlocked();
 
     // retire tags
     if (ret_shade_valid != 0 || ret_blend_valid != 0) last_tag_cycle = cyc;
@@ -668,8 +719,12 @@
       if (status < 0) begin
         case (fe_cmd)
           CMD_PREEMPT: begin
-            preempt_cycle = cyc;
-            halt_low      = 0;
+            preempt_cycle   = cyc;
+            halt_low        = 0;
+            halt_up         = 0;
+            halt_rise_cycle = -1;
+            first_held      = -1;
+            last_halt_pass  = -1;
             save_started  = 0;
             save_complete = 0;
             offer_due_cycle = -1;
@@ -951,9 +1006,16 @@
     end else if (ras_walk && ras_credits > 0 && ras_list.size() > 0 && (!ras_halted || ras_extra > 0) &&
                  rnd(100) < ras_group_pct &&
                  (!ras_fill || ras_quads_ready() >= ras_lanes || ras_idle > 6)) begin
-      ras_build(quads, walk);
-      send = 1;
-      if (ras_halted) ras_extra--;
+      // fe_cmd_ready may take turns, so the trigger group waits a cycle when
+      // the command could not be taken with it
+      if (ras_align && ras_aligned < 4 && fe_req && !fe_cmd_valid && fe_trigger == TRIG_GROUP &&
+          ras_list[0].id == fe_trigger_prim && ras_list[0].groups == fe_trigger_group && fe_cmd_ready === 1'b1) begin
+        ras_aligned++;
+      end else begin
+        ras_build(quads, walk);
+        send = 1;
+        if (ras_halted) ras_extra--;
+      end
     end
     if (send) begin
       ras_credits--;
@@ -984,6 +1046,8 @@
     end
 
     rast_prim_ready <= !ras_halted && ras_list.size() < ras_capacity && rnd(100) < ras_ready_pct;
+    if (ras_ready_at > 0)
+      rast_prim_ready <= model.state == ST_HALT && cyc + 1 == preempt_cycle + ras_ready_at;
   endtask
 
   // ===================================================================
@@ -1189,6 +1253,7 @@
     if (raise && !fe_cmd_valid && ras_quiet && fe_trigger == TRIG_GROUP && ras_next_group &&
         ras_next_prim == fe_trigger_prim && ras_next_prim_group == fe_trigger_group)
       ras_quiet_next = 1;
+    if (raise && !fe_cmd_valid) trigger_cycle = cyc + 1;
     fe_cmd_valid <= raise;
     fe_cmd       <= raise ? 2'(fe_req_cmd) : 2'(rnd(4));
   endtask
@@ -2027,6 +2092,7 @@
     int         issued;
     int         resumes;
     int         base;
+    int         first;
 
     a = make_prim(PK_LARGE, 1);
     while (a.n < 5 || walk_tile(a.x[0], a.y[0]) == walk_tile(a.x[a.n - 1], a.y[a.n - 1])) begin
@@ -2038,9 +2104,11 @@
     ras_lanes = 1;
     save_partial(p, 0);
     ras_lanes = 4;
+    // the quads left in the first tile pass after the preempt
+    first = tile_quads(a, 0);
     entry = last_save[1 + 4 * p.size()];
-    if (!entry[8] || entry[21:10] != a.x[0] || entry[33:22] != a.y[0] || entry[49:34] != 1)
-      fail($sformatf("partial entry %032h is not at the first quad of primitive %0d", entry, a.id));
+    if (!entry[8] || entry[21:10] != a.x[first - 1] || entry[33:22] != a.y[first - 1] || entry[49:34] != first)
+      fail($sformatf("partial entry %032h is not at the last quad of the first tile of primitive %0d", entry, a.id));
     restored = last_save;
 
     // restore with the preempt already waiting
@@ -2185,6 +2253,28 @@
     return p;
   endfunction
 
+  function automatic prim_t make_prim_split(int first, int second, bit interlock = 0);
+    prim_t p;
+    p = maker.make_split(first, second, interlock);
+    prims[p.id] = p;
+    return p;
+  endfunction
+
+  function automatic prim_t make_prim_at(int count, bit interlock, bit [11:0] x, bit [11:0] y, int first);
+    prim_t p;
+    p = maker.make_at(count, interlock, x, y, first);
+    prims[p.id] = p;
+    return p;
+  endfunction
+
+  // Quads from index first on that lie in the tile of that quad.
+  function automatic int tile_quads(prim_t p, int first);
+    int n;
+    n = 0;
+    while (first + n < p.n && walk_tile(p.x[first + n], p.y[first + n]) == walk_tile(p.x[first], p.y[first])) n++;
+    return n;
+  endfunction
+
   // Each slot in turn holds the partial primitive of a save, placed there by
   // a restore. The drain's retire counts for that slot are written while the
   // scoreboard still holds the lanes of the cycle after the last passed group.
@@ -2219,7 +2309,7 @@
         for (int k = 0; k < 3; k++) p.push_back(make_prim_count(1, !interlock));
       end else begin
         p.push_back(make_prim_count(1, !interlock));
-        p.push_back(make_prim_count(8, interlock));
+        p.push_back(make_prim_split(3, 5, interlock));
       end
       foreach (p[k]) begin
         p[k].tracked = 0;
@@ -3182,22 +3272,496 @@
   endtask
 
   // ===================================================================
+  // ECO CASES
+  // ===================================================================
+
+  // Preempts with a group of a primitive. The rasterizer walks once it
+  // holds the given number of primitives.
+  task automatic trigger_at(input prim_t p, input int group, input int holding);
+    ras_walk         = 0;
+    ras_align        = 1;
+    ras_aligned      = 0;
+    fe_trigger_prim  = p.id;
+    fe_trigger_group = group;
+    fork
+      preempt(TRIG_GROUP);
+      begin
+        while (!fe_req || ras_list.size() < holding) @(negedge core_clk);
+        ras_walk = 1;
+      end
+    join
+    ras_align = 0;
+    if (preempt_cycle != trigger_cycle)
+      fail($sformatf("preempt in cycle %0d, not with the trigger group in cycle %0d", preempt_cycle, trigger_cycle));
+  endtask
+
+  // The first primitive is preempted at a group, the others wait behind it
+  // in the rasterizer.
+  task automatic preempt_at(input prim_t p[$], input int group);
+    ras_walk = 0;
+    foreach (p[k]) setup_fifo.push_back(p[k].record);
+    trigger_at(p[0], group, p.size());
+  endtask
+
+  task automatic expect_save(input bit partial, input int records, input int entries, input string what);
+    if (last_save[0][40] != partial || last_save[0][31:24] != records || last_save[0][39:32] != entries)
+      fail($sformatf("%s: save header %032h, expected partial %0d, %0d records and %0d entries", what, last_save[0],
+                     partial, records, entries));
+  endtask
+
+  // Entry k of the last save, for a primitive with the given quads passed.
+  task automatic expect_entry(input int k, input prim_t p, input int passed, input string what);
+    bit [127:0] e;
+    e = last_save[1 + 4 * last_save[0][31:24] + k];
+    if (e[8] != (passed > 0) || e[9] != (p.interlock && passed > 0) || e[49:34] != passed ||
+        (passed > 0 && (e[21:10] != p.x[passed - 1] || e[33:22] != p.y[passed - 1])))
+      fail($sformatf("%s: entry %0d is %032h, expected primitive %0d with %0d quads passed", what, k, e, p.id, passed));
+    if (k == 0 && passed > 0 && last_save[last_save.size() - 1] != p.walk_state(passed, e[7:0]))
+      fail($sformatf("%s: snapshot %032h is not the walk state before quad %0d", what, last_save[last_save.size() - 1],
+                     passed));
+  endtask
+
+  task automatic expect_rise(input int cycle, input string what);
+    if (halt_rise_cycle != cycle)
+      fail($sformatf("%s: rast_halt rose in cycle p+%0d, expected p+%0d", what, halt_rise_cycle - preempt_cycle,
+                     cycle - preempt_cycle));
+  endtask
+
+  task automatic resume_all(input string what);
+    packet_restore_last();
+    wait_idle(8000);
+    check_complete();
+    ring_expect(REG_ERR_WALK, 0, what);
+  endtask
+
+  // An interlocked primitive halted in its first tile passes up to the tile
+  // boundary. Its first quad of the next tile is held, and a restore resumes it there.
+  task automatic eco_mid_tile();
+    prim_t a;
+    prim_t b;
+    int    resumes;
+    a = make_prim_split(7, 5, 1);
+    b = make_prim_count(3);
+    ras_lanes = 2;
+    preempt_at('{a, b}, 0);
+    ras_lanes = 4;
+    expect_save(1, 2, 2, "mid-tile halt");
+    expect_entry(0, a, 7, "mid-tile halt");
+    expect_entry(1, b, 0, "mid-tile halt");
+    if (first_held < 0 || last_halt_pass < 0 || last_halt_pass >= first_held)
+      fail("mid-tile halt: no group passed before the held one");
+    expect_rise(first_held + 3, "mid-tile halt");
+    resumes = resume_checks;
+    resume_all("after the mid-tile halt");
+    if (resume_checks != resumes + 1) fail("mid-tile halt: the walk did not resume at the next tile");
+  endtask
+
+  // A, A (last), then two or three lanes of the next primitive: the group
+  // passes in part.
+  task automatic eco_group_split(input int a_quads, input int b_quads, input bit b_interlock);
+    prim_t a;
+    prim_t b;
+    int    lanes;
+    int    seen;
+    lanes = a_quads - 4;
+    a     = make_prim_count(a_quads, 1);
+    b     = make_prim_count(b_quads, b_interlock);
+    seen  = halt_pass_hist[lanes];
+    ras_fill = 1;
+    preempt_at('{a, b}, 0);
+    ras_fill = 0;
+    if (halt_pass_hist[lanes] != seen + 1 || first_held != preempt_cycle + 1)
+      fail($sformatf("the group after the preempt did not pass %0d of 4 lanes (first held group p+%0d)", lanes,
+                     first_held - preempt_cycle));
+    if (!a.finished) fail("the split group did not finish the interlocked primitive");
+    expect_save(0, 1, 1, "split group");
+    expect_entry(0, b, 0, "split group");
+    expect_rise(first_held + 3, "split group");
+    resume_all("after a split group");
+  endtask
+
+  // The interlocked primitive ends in its tile with nothing behind it.
+  task automatic eco_end_in_tile(input int group_pct);
+    prim_t a;
+    a = make_prim_count(9, 1);
+    ras_lanes     = 1;
+    ras_group_pct = group_pct;
+    preempt_at('{a}, 1);
+    ras_lanes     = 4;
+    ras_group_pct = 100;
+    if (!a.finished || first_held >= 0) fail("the interlocked primitive did not run to its last quad in the halt");
+    expect_rise(last_halt_pass + 3, "interlocked primitive ending in its tile");
+    expect_save(0, 0, 0, "interlocked primitive ending in its tile");
+    packet_restore_last();
+    wait_idle(4000);
+  endtask
+
+  // The preempt falls on a tile boundary. With quiet set, the held group
+  // comes a cycle late and the rise waits for it.
+  task automatic eco_tile_boundary(input bit quiet);
+    prim_t a;
+    prim_t b;
+    int    resumes;
+    a = make_prim_split(4, 4, 1);
+    b = make_prim_count(2, 1);
+    ras_quiet = quiet;
+    preempt_at('{a, b}, 0);
+    ras_quiet = 0;
+    if (first_held != preempt_cycle + 1 + quiet || last_halt_pass >= 0)
+      fail($sformatf("tile boundary: first held group in p+%0d, expected p+%0d with none passed",
+                     first_held - preempt_cycle, 1 + quiet));
+    expect_rise(preempt_cycle + 4 + quiet, "tile boundary");
+    expect_save(1, 2, 2, "tile boundary");
+    expect_entry(0, a, 4, "tile boundary");
+    expect_entry(1, b, 0, "tile boundary");
+    resumes = resume_checks;
+    resume_all("after the tile boundary");
+    if (resume_checks != resumes + 1) fail("tile boundary: the walk did not resume at the next tile");
+  endtask
+
+  // A plain primitive after an interlocked one is held, and the latch is
+  // clear again in the next context.
+  task automatic eco_plain_after();
+    prim_t a;
+    prim_t b;
+    prim_t c;
+    a = make_prim_count(6, 1);
+    b = make_prim_count(4, 0);
+    ras_multi = 0;
+    preempt_at('{a, b}, 0);
+    ras_multi = 1;
+    if (!a.finished || first_held != preempt_cycle + 2) fail("plain primitive after an interlocked one not held");
+    expect_rise(preempt_cycle + 4, "plain primitive after an interlocked one");
+    expect_save(0, 1, 1, "plain primitive after an interlocked one");
+    expect_entry(0, b, 0, "plain primitive after an interlocked one");
+    resume_all("after a plain primitive held");
+
+    c = make_prim_count(10, 1);
+    ras_lanes = 2;
+    preempt_at('{c}, 0);
+    ras_lanes = 4;
+    if (!c.finished || first_held >= 0) fail("the halt after a held context did not let the interlocked walk run on");
+    packet_restore_last();
+    wait_idle(4000);
+  endtask
+
+  // Lanes that follow a held lane stay held, even an interlocked primitive in
+  // the tile of the last passed quad.
+  task automatic eco_after_held(input bit a_interlock);
+    prim_t a;
+    prim_t b;
+    if (a_interlock) a = make_prim_split(4, 4, 1);
+    else a = make_prim_count(6, 0);
+    b = make_prim_at(3, 1, a.x[0], a.y[0], 8);
+    ras_multi = 0;
+    preempt_at('{a, b}, 0);
+    ras_multi = 1;
+    if (b.passed != 0 || first_held != preempt_cycle + 1) fail("a lane after a held lane passed");
+    expect_rise(preempt_cycle + (a_interlock ? 4 : 3), "lanes after a held lane");
+    expect_save(1, 2, 2, "lanes after a held lane");
+    expect_entry(0, a, 4, "lanes after a held lane");
+    expect_entry(1, b, 0, "lanes after a held lane");
+    ring_expect(REG_ERR_WALK, 0, "lanes after a held lane");
+    resume_all("after lanes behind a held lane");
+  endtask
+
+  // A core reset while an interlocked walk runs on in the halt, or with the
+  // latch set and the ack held back. The next halt passes lanes again.
+  task automatic eco_reset_in_halt(input bit latched);
+    prim_t a;
+    prim_t c;
+    if (latched) a = make_prim_split(2, 6, 1);
+    else a = make_prim_count(12, 1);
+    a.tracked     = 0;
+    ras_lanes     = 1;
+    ras_group_pct = latched ? 100 : 25;
+    ras_ack_hold  = latched ? 60 : 0;
+    ras_walk      = 0;
+    setup_fifo.push_back(a.record);
+    fe_trigger_prim  = a.id;
+    fe_trigger_group = 0;
+    send_command(CMD_PREEMPT, TRIG_GROUP);
+    while (ras_list.size() < 1) @(negedge core_clk);
+    ras_walk = 1;
+    while (model.state != ST_HALT) @(negedge core_clk);
+    if (latched) begin
+      while (!halt_up) @(negedge core_clk);
+      cycles(5);
+      if (model.state != ST_HALT || !model.held) fail("reset in a halt: the latch is not set before the reset");
+    end else begin
+      while (last_halt_pass < 0 && cyc < preempt_cycle + 200) @(negedge core_clk);
+      cycles(2);
+      if (halt_up || last_halt_pass < 0 || a.passed == a.n)
+        fail("reset in a halt: the interlocked walk does not run on");
+    end
+    core_reset(35.0);
+    ras_ack_hold  = 0;
+    ras_group_pct = 100;
+    wait_core_out_of_reset();
+    check_registers("after a reset in a halt");
+    start_context();
+
+    c = make_prim_count(10, 1);
+    ras_lanes = 2;
+    preempt_at('{c}, 0);
+    ras_lanes = 4;
+    if (!c.finished || last_halt_pass < 0) fail("after a reset in a halt the interlocked walk did not run on");
+    packet_restore_last();
+    wait_idle(4000);
+  endtask
+
+  // Preempt in RESUME with a mid-tile resume offer taken in cycle p+when.
+  // No group of it has passed in RESUME, so the latch halts at once and the
+  // save repeats the restored packet.
+  task automatic eco_resume_offer(input int when);
+    prim_t      a;
+    prim_t      b;
+    record_q_t  records;
+    slot_q_t    slots;
+    bit [127:0] beats[$];
+    a = make_prim_count(8, 1);
+    b = make_prim_count(2, 0);
+    records.push_back(a.record);
+    records.push_back(b.record);
+    slots.push_back(rnd(SB_SLOTS));
+    slots.push_back((slots[0] + 1 + rnd(SB_SLOTS - 1)) % SB_SLOTS);
+    a.passed = 3;
+    build_packet(beats, records, slots, 1, a.walk_state(3, 8'(slots[0])), 16'd3, a.x[2], a.y[2]);
+    beats[1 + 4 * 2][9] = 1'b1;
+    preempt(TRIG_NOW);
+    ras_ready_pct = 0;
+    restore(beats, STATUS_DONE);
+    wait_offer(a.record, "resume offer");
+    ras_ready_at = when;
+    preempt(TRIG_NOW);
+    ras_ready_at  = 0;
+    ras_ready_pct = 100;
+    if (last_halt_pass >= 0) fail($sformatf("resume offer taken in p+%0d: a lane passed in the halt", when));
+    expect_rise(preempt_cycle + 3, $sformatf("resume offer taken in p+%0d", when));
+    expect_packet(last_save, beats, $sformatf("save of a resume offer taken in p+%0d", when));
+    packet_restore_last();
+    wait_idle(4000);
+    check_complete();
+    preempt(TRIG_NOW);
+    start_context();
+  endtask
+
+  // After a restore at a tile boundary, the first group in RESUME starts the
+  // next tile and clears the latch. A preempt with it lets the walk run on to
+  // the end of that tile.
+  task automatic eco_resume_group();
+    prim_t a;
+    prim_t b;
+    a = make_prim_split(4, 8, 1);
+    b = make_prim_count(2, 0);
+    preempt_at('{a, b}, 0);
+    expect_save(1, 2, 2, "tile boundary before the resume");
+    expect_entry(0, a, 4, "tile boundary before the resume");
+    ras_walk = 0;
+    packet_restore_last();
+    trigger_at(a, 0, 2);
+    if (!a.finished || (first_held >= 0 && first_held < last_halt_pass))
+      fail("the walk resumed in the next tile did not run on in the halt");
+    expect_rise(last_halt_pass + 3, "halt with the first resumed group");
+    expect_save(0, 1, 1, "halt with the first resumed group");
+    expect_entry(0, b, 0, "halt with the first resumed group");
+    resume_all("after a halt with the first resumed group");
+  endtask
+
+  // Restores of a nearly full issue order, rotated by three slots each time,
+  // so that each order position holds one of the slots 64 to 66 in some
+  // round. Groups of one to four primitives start at every order position.
+  task automatic order_sweep();
+    prim_t      p;
+    record_q_t  records;
+    slot_q_t    slots;
+    bit [127:0] beats[$];
+    preempt(TRIG_NOW);
+    ras_capacity     = 8;
+    ras_fill         = 1;
+    ras_random_lanes = 1;
+    for (int r = 0; r < SB_SLOTS; r += 3) begin
+      records.delete();
+      slots.delete();
+      for (int j = 0; j < SB_SLOTS - r % 5; j++) begin
+        p = make_prim_count(1);
+        records.push_back(p.record);
+        slots.push_back((j + r) % SB_SLOTS);
+      end
+      build_packet(beats, records, slots, 0, 0, 0, 0, 0);
+      restore(beats, STATUS_DONE);
+      wait_idle(8000);
+      preempt(TRIG_NOW);
+      expect_save(0, 0, 0, "order sweep");
+    end
+    ras_capacity     = 4;
+    ras_fill         = 0;
+    ras_random_lanes = 0;
+    check_complete();
+    ring_expect(REG_ERR_WALK, 0, "after the order sweep");
+    start_context();
+  endtask
+
+  // RANDOMIZED EVENT ORDERING
+
+  // Each seed draws the traffic, its interlock share, the partners and the
+  // event order. Situations already seen on an earlier seed are counted apart.
+  bit eco_seen[string];
+
+  task automatic eco_random(input int rounds);
+    packet_t stack[$];
+    packet_t packet;
+    string   key;
+    int      fresh;
+    int      share;
+    prim_t   p;
+    int      kind;
+
+    fresh = 0;
+    partners_default();
+    partners_random();
+    disp_pool_size  = 8 + rnd(24);
+    ring_background = 1;
+    ring_bg_pct     = 10 + rnd(40);
+    bring_up();
+    start_context();
+    for (int r = 0; r < rounds; r++) begin
+      share = 20 + rnd(70);
+      feed_mixed(8 + rnd(24), share);
+      cycles(rnd(60));
+      case (rnd(5))
+        0, 1: preempt_random_point();
+        2: begin
+          p = make_prim((rnd(2) == 0) ? PK_LARGE : PK_TILE, 1);
+          setup_fifo.push_back(p.record);
+          feed_mixed(rnd(4), share);
+          fe_trigger_prim  = p.id;
+          fe_trigger_group = rnd((p.n + 3) / 4);
+          preempt(TRIG_GROUP);
+        end
+        default: preempt(TRIG_PARTIAL);
+      endcase
+      key = $sformatf("%0d/%0d/%0d/%0d", cmd_state, (first_held < 0) ? 0 : 1 + (first_held - preempt_cycle > 2),
+                      (last_halt_pass < 0) ? 0 : 1 + (last_halt_pass - preempt_cycle > 2),
+                      halt_rise_cycle - preempt_cycle > 3);
+      if (!eco_seen.exists(key)) begin
+        eco_seen[key] = 1;
+        fresh++;
+      end
+      partners_random();
+      packet = new();
+      packet.beats = last_save;
+      if (rnd(4) == 0 && stack.size() < 2) begin
+        stack.push_back(packet);
+        start_context();
+      end else begin
+        restore(packet.beats, STATUS_DONE);
+        if (rnd(3) == 0) begin
+          cycles(rnd(6));
+          preempt_random_point();
+          packet_restore_last();
+        end
+      end
+    end
+    partners_default();
+    drop_setup();
+    wait_idle(20000);
+    preempt(TRIG_NOW);
+    while (stack.size() > 0) begin
+      packet = stack.pop_back();
+      restore(packet.beats, STATUS_DONE);
+      wait_idle(20000);
+      preempt(TRIG_NOW);
+    end
+    check_complete();
+    check_credits("after the randomized halts");
+    check_registers("after the randomized halts");
+    ring_background = 0;
+    $display("randomized halts: %0d situations new of %0d seen so far", fresh, eco_seen.num());
+  endtask
+
+  // Directed cases of the ECO halt, then the randomized event ordering over
+  // several seeds. +case=NAME runs one directed case alone.
+  task automatic test_eco();
+    string only;
+    int    seeds;
+    if (!$value$plusargs("case=%s", only)) only = "";
+    if (!$value$plusargs("seeds=%d", seeds)) seeds = 4;
+    partners_default();
+    bring_up();
+    start_context();
+    if (only == "" || only == "mid_tile")       eco_mid_tile();
+    if (only == "" || only == "split")          eco_group_split(6, 2, 0);
+    if (only == "" || only == "split")          eco_group_split(6, 3, 1);
+    if (only == "" || only == "split")          eco_group_split(5, 3, 0);
+    if (only == "" || only == "split")          eco_group_split(7, 2, 1);
+    if (only == "" || only == "end_in_tile")    eco_end_in_tile(100);
+    if (only == "" || only == "end_in_tile")    eco_end_in_tile(30);
+    if (only == "" || only == "tile_boundary")  eco_tile_boundary(0);
+    if (only == "" || only == "tile_boundary")  eco_tile_boundary(1);
+    if (only == "" || only == "plain_after")    eco_plain_after();
+    if (only == "" || only == "after_held")     eco_after_held(0);
+    if (only == "" || only == "after_held")     eco_after_held(1);
+    if (only == "" || only == "resume_offer")   eco_resume_offer(1);
+    if (only == "" || only == "resume_offer")   eco_resume_offer(2);
+    if (only == "" || only == "resume_group")   eco_resume_group();
+    if (only == "" || only == "before_reoffer") preempt_before_reoffer();
+    if (only == "" || only == "reset")          eco_reset_in_halt(0);
+    if (only == "" || only == "reset")          eco_reset_in_halt(1);
+    if (only == "" || only == "order")          order_sweep();
+    check_complete();
+    preempt(TRIG_NOW);
+    check_credits("after the directed ECO cases");
+    check_registers("after the directed ECO cases");
+    if (only != "") return;
+    for (int s = 1; s <= seeds; s++) begin
+      rng_core = 64'h9E37_79B9_7F4A_7C15 * (100 * seed + s) ^ 64'h0123_4567_89AB_CDEF;
+      eco_random(8);
+    end
+  endtask
+
+  // ===================================================================
   // MAIN
   // ===================================================================
 
-  initial begin
+  task automatic run_test();
+    case (test)
+      "workload":  test_workload();
+      "preempt":   test_preempt();
+      "interlock": test_interlock();
+      "empty":     test_empty();
+      "starts":    test_starts();
+      "commands":  test_commands();
+      "reset":     test_reset();
+      "cycles":    test_cycles();
+      "stream":    test_stream();
+      "errors":    test_errors();
+      "ring":      test_ring();
+      "eco":       test_eco();
+      default:     fail({"unknown test ", test});
+    endcase
+  endtask
+
+  // The run's seed streams as a test alone would start them.
+  task automatic seed_streams();
     bit [63:0] mixed;
-    if (!$value$plusargs("test=%s", test)) test = "workload";
-    if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    verbose = $test$plusargs("verbose");
     mixed    = 64'h9E37_79B9_7F4A_7C15 * (seed + 1);
     rng_core = mixed ^ 64'h0123_4567_89AB_CDEF;
     rng_ring = mixed ^ 64'hFEDC_BA98_7654_3210;
     if (rng_core == 0) rng_core = 1;
     if (rng_ring == 0) rng_ring = 1;
+    maker    = new(mixed ^ 64'h5555_AAAA_3333_CCCC);
+    prims.delete();
+  endtask
+
+  initial begin
+    string next_test;
+    if (!$value$plusargs("test=%s", test)) test = "workload";
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    verbose = $test$plusargs("verbose");
+    seed_streams();
 
     model           = new();
-    maker           = new(mixed ^ 64'h5555_AAAA_3333_CCCC);
     cyc             = 0;
     rcyc            = 0;
     failed          = 0;
@@ -3275,6 +3839,20 @@
     withdrawn_restored = 0;
     empty_ahead_groups = 0;
     resume_checks    = 0;
+    halt_up          = 0;
+    halt_rise_cycle  = -1;
+    first_held       = -1;
+    last_halt_pass   = -1;
+    latch_event      = 0;
+    ras_ready_at     = 0;
+    ras_align        = 0;
+    ras_aligned      = 0;
+    trigger_cycle    = 0;
+    foreach (front_hist[i]) begin
+      front_hist[i] = 0;
+      latch_hist[i] = 0;
+    end
+    foreach (halt_pass_hist[i]) halt_pass_hist[i] = 0;
     foreach (group_id[i, j]) begin
       group_id[i][j]    = 0;
       group_index[i][j] = 0;
@@ -3348,20 +3926,16 @@
     scan_en         = 1'b0;
     scan_in         = 16'd0;
 
-    case (test)
-      "workload":  test_workload();
-      "preempt":   test_preempt();
-      "interlock": test_interlock();
-      "empty":     test_empty();
-      "starts":    test_starts();
-      "commands":  test_commands();
-      "reset":     test_reset();
-      "cycles":    test_cycles();
-      "stream":    test_stream();
-      "errors":    test_errors();
-      "ring":      test_ring();
-      default:     fail({"unknown test ", test});
-    endcase
+    run_test();
+
+    // a second test of the same run starts from its own seed streams
+    if ($value$plusargs("then=%s", next_test)) begin
+      cycles(20);
+      seed_streams();
+      reset_junk = 0;
+      test       = next_test;
+      run_test();
+    end
 
     cycles(20);
     $display("core cycles %0d, saves %0d, restores %0d, groups passed %0d and held %0d, save beats back to back %0d",
@@ -3370,6 +3944,8 @@
              latency_checks, start_checks, ring_forwarded, ignored_acks);
     $display("offers withdrawn %0d fresh and %0d restored, groups with an empty lane 0 ahead of a quad %0d",
              withdrawn_fresh, withdrawn_restored, empty_ahead_groups);
+    $display("groups decided in a halt with 0 to 4 lanes passed: %0d %0d %0d %0d %0d", halt_pass_hist[0],
+             halt_pass_hist[1], halt_pass_hist[2], halt_pass_hist[3], halt_pass_hist[4]);
     if (verbose)
       foreach (slot_uses[i]) $display("slot %0d issued %0d times, partial in %0d saves", i, slot_uses[i], partial_slots[i]);
     if (!failed) $display("BENCH PASS");
