-- SIZES
const
  ECO: false;
  PRIMS: 3;                     -- primitives in the queue at reset
  SLOTS: 2;
  LANES: 2;                     -- lanes per group, and FIFO heads
  CREDITS: 2;
  QUADS: 3;                     -- covered quads of the largest primitive
  TILE: 2;                      -- quads of one primitive in one tile
  PREEMPTS: 1;

-- TYPES
type
  prim_t: 0..PRIMS-1;
  prim_count_t: 0..PRIMS;
  slot_t: scalarset(SLOTS);
  rank_t: 0..SLOTS-1;           -- position in issue order
  slot_count_t: 0..SLOTS;
  lane_t: 0..LANES-1;
  lane_count_t: 0..LANES;
  width_t: 1..LANES;
  quad_t: 0..QUADS;
  credit_t: 0..CREDITS;
  credit_pair_t: 0..2;

  state_t: enum { RUN, HALT, DRAIN, SAVE, EMPTY, RESUME };
  action_t: enum { IDLE, SEND, ACK, SEND_ACK };

  quad_lane_t: record
    valid: boolean;
    last: boolean;
    covered: boolean;
    interlock: boolean;
    tag: slot_t;
    quad: quad_t;
    id: prim_t;                 -- model only
  end;

  walk_t: record
    partial: boolean;
    tag: slot_t;
    position: quad_t;           -- next quad of the walk
  end;

  port_t: record
    lanes: array [lane_t] of quad_lane_t;
    walk: walk_t;
    ack: boolean;
    halted: boolean;            -- arrived from the cycle after the preempt on
  end;

  front_t: record
    partial: boolean;
    tag: slot_t;
    position: quad_t;           -- quads passed
    interlock: boolean;
  end;

  entry_t: record
    allocated: boolean;
    done: boolean;
    started: boolean;
    position: quad_t;
    emitted: quad_t;
    blended: quad_t;            -- shade and blend tags of a quad come together
    owner: prim_t;              -- model only
  end;

  tag_reg_t: record
    valid: boolean;
    tag: slot_t;
  end;

  held_prim_t: record
    tag: slot_t;
    id: prim_t;
    position: quad_t;
  end;

-- STATE
var
  -- workload
  configured: prim_count_t;
  size: array [prim_t] of quad_t;
  interlock: array [prim_t] of boolean;
  delivered: array [prim_t] of quad_t;          -- model only

  -- rasterizer
  rast_prims: array [rank_t] of held_prim_t;
  rast_count: slot_count_t;
  rast_credits: credit_t;
  rast_stopped: boolean;

  -- dispatch, shader and blend
  dispatch_held: credit_t;
  in_shader: array [slot_t] of quad_t;

  -- front end
  preempts: 0..PREEMPTS;
  preempt: boolean;                             -- command transfer this cycle

  -- port and decision registers
  q: port_t;
  o: array [lane_t] of tag_reg_t;
  delta: array [lane_t] of quad_lane_t;
  front: front_t;
  fifo: array [rank_t] of slot_t;               -- issued, not started
  fifo_count: slot_count_t;
  snapshot: walk_t;

  -- scoreboard entries and retire registers
  board: array [slot_t] of entry_t;
  retire_reg: tag_reg_t;

  -- credits
  disp_credit_reg: boolean;
  rast_credit_reg: credit_pair_t;

  -- issue
  released: prim_count_t;
  next_issue: prim_count_t;
  out_valid: boolean;
  out_tag: slot_t;
  out_id: prim_t;
  out_resume: boolean;
  out_restored: boolean;

  -- control
  state: state_t;
  halt_age: 0..2;
  rast_halt: boolean;
  hold_latch: boolean;                          -- ECO held latch, or a held lane in the base
  resume_pending: boolean;
  restore_base: prim_count_t;
  restore_count: slot_count_t;
  restore_slots: array [rank_t] of slot_t;

  -- saved image
  image_valid: boolean;
  image_count: slot_count_t;
  image_slots: array [rank_t] of slot_t;
  image_entries: array [rank_t] of entry_t;
  image_interlock: boolean;
  image_snapshot: walk_t;

-- HELPERS
function delta_covered(s: slot_t): lane_count_t;
var n: lane_count_t;
begin
  n := 0;
  for i: lane_t do
    if delta[i].valid then
      if delta[i].tag = s & delta[i].covered then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function delta_holds(s: slot_t): boolean;
begin
  return exists i: lane_t do delta[i].valid & delta[i].tag = s endexists;
end;

function in_fifo(s: slot_t): boolean;
begin
  return exists k: rank_t do k < fifo_count & fifo[k] = s endexists;
end;

function groups_in_flight(): credit_t;
var n: credit_t;
begin
  n := 0;
  if q.lanes[0].valid then
    n := n + 1;
  endif;
  if exists i: lane_t do o[i].valid endexists then
    n := n + 1;
  endif;
  return n;
end;

procedure clear_lane(var l: quad_lane_t);
begin
  undefine l;
  l.valid := false;
end;

procedure free_slot(s: slot_t);
begin
  undefine board[s];
  board[s].allocated := false;
end;

-- RASTERIZER
-- Builds the group sent this cycle from the primitives the rasterizer holds.
-- A primitive's lanes in one group stay inside one tile.
procedure walk(width: width_t; var g: port_t);
var n: lane_count_t;
    tile: quad_t;
    stop: boolean;
begin
  n := 0;
  stop := false;
  while n < width & rast_count > 0 & !stop do
    if size[rast_prims[0].id] = 0 then
      g.lanes[n].valid := true;
      g.lanes[n].last := true;
      g.lanes[n].covered := false;
      g.lanes[n].interlock := interlock[rast_prims[0].id];
      g.lanes[n].tag := rast_prims[0].tag;
      g.lanes[n].quad := 0;
      g.lanes[n].id := rast_prims[0].id;
      n := n + 1;
    else
      tile := rast_prims[0].position / TILE;
      while n < width & rast_prims[0].position < size[rast_prims[0].id]
            & rast_prims[0].position / TILE = tile do
        g.lanes[n].valid := true;
        g.lanes[n].last := rast_prims[0].position + 1 = size[rast_prims[0].id];
        g.lanes[n].covered := true;
        g.lanes[n].interlock := interlock[rast_prims[0].id];
        g.lanes[n].tag := rast_prims[0].tag;
        g.lanes[n].quad := rast_prims[0].position;
        g.lanes[n].id := rast_prims[0].id;
        rast_prims[0].position := rast_prims[0].position + 1;
        n := n + 1;
      endwhile;
    endif;

    if size[rast_prims[0].id] = 0 | rast_prims[0].position = size[rast_prims[0].id] then
      for i := 0 to SLOTS - 2 do
        rast_prims[i] := rast_prims[i + 1];
      endfor;
      undefine rast_prims[SLOTS - 1];
      rast_count := rast_count - 1;
    else
      stop := true;
    endif;
  endwhile;

  if g.lanes[n - 1].last then
    g.walk.partial := false;
  else
    g.walk.partial := true;
    g.walk.tag := rast_prims[0].tag;
    g.walk.position := rast_prims[0].position;
  endif;
  rast_credits := rast_credits - 1;
end;

-- ONE CLOCK CYCLE
procedure clock(action: action_t; width: width_t; take: boolean; credit: boolean;
                retire: tag_reg_t);
var port_next: port_t;
    o_next: array [lane_t] of tag_reg_t;
    delta_next: array [lane_t] of quad_lane_t;
    front_next: front_t;
    snapshot_next: walk_t;
    state_next: state_t;
    rast_halt_next: boolean;
    credit_next: credit_pair_t;
    passed: boolean;
    reached: boolean;
    held: boolean;
    starts: lane_count_t;
    continues: boolean;
    open: boolean;
    pass: boolean;
    previous: quad_t;
    expected: slot_t;
    last_lane: quad_lane_t;
    taken: boolean;
    found: boolean;
    slot: slot_t;
    h: held_prim_t;
begin
  -- DISPATCH AND RETIRE PARTNERS
  for i: lane_t do
    if o[i].valid then
      in_shader[o[i].tag] := in_shader[o[i].tag] + 1;
    endif;
  endfor;
  -- lanes are not packed, so lane 0 can be empty in a group
  if exists i: lane_t do o[i].valid endexists then
    dispatch_held := dispatch_held + 1;
  endif;
  if credit then
    dispatch_held := dispatch_held - 1;
  endif;
  if retire.valid then
    in_shader[retire.tag] := in_shader[retire.tag] - 1;
  endif;

  -- RASTERIZER
  undefine port_next;
  for i: lane_t do
    clear_lane(port_next.lanes[i]);
  endfor;
  port_next.ack := false;
  port_next.halted := state = HALT;
  if action = SEND | action = SEND_ACK then
    walk(width, port_next);
  endif;
  if action = ACK | action = SEND_ACK then
    port_next.ack := true;
    rast_stopped := true;
    undefine rast_prims;
    rast_count := 0;
  endif;
  rast_credits := rast_credits + rast_credit_reg;

  taken := false;
  if take then
    h.tag := out_tag;
    h.id := out_id;
    h.position := 0;
    if out_resume then
      assert snapshot.partial & snapshot.tag = out_tag "resume offer without its snapshot";
      h.position := snapshot.position;
      resume_pending := false;
    endif;
    cover "rasterizer resumes a walk" QUADS < 2 | out_resume;
    assert h.position = board[out_tag].position "offer starts away from the scoreboard's position";
    rast_prims[rast_count] := h;
    rast_count := rast_count + 1;
    taken := true;
  endif;

  -- DECISION STAGE
  undefine o_next;
  for i: lane_t do
    o_next[i].valid := false;
    clear_lane(delta_next[i]);
  endfor;
  front_next := front;
  snapshot_next := snapshot;
  passed := false;
  reached := false;
  held := false;
  starts := 0;

  if q.lanes[0].valid then
    assert state = RUN | state = RESUME | state = HALT "group outside RUN, RESUME and HALT";
  endif;

  -- ECO halt chain
  -- Tiles are counted along each primitive's own walk, so the compare needs
  -- lane 0 to be the walk front's next quad. A rasterizer that keeps the walk
  -- order always sends it there, and the assert says so.
  open := ECO & q.halted & !rast_halt & !hold_latch & front.partial & front.interlock;
  if open & q.lanes[0].valid then
    assert q.lanes[0].tag = front.tag & q.lanes[0].quad = front.position
      "lane 0 is not the walk front's next quad";
    open := q.lanes[0].quad / TILE = (front.position - 1) / TILE;
  endif;

  for i: lane_t do
    if q.lanes[i].valid then
      alias l: q.lanes[i] do

      -- continuing or starting, and the quad before it
      if i = 0 then
        continues := front.partial;
        if continues then
          expected := front.tag;
          previous := front.position - 1;
        endif;
      else
        continues := !q.lanes[i - 1].last;
        if continues then
          expected := q.lanes[i - 1].tag;
          previous := q.lanes[i - 1].quad;
        endif;
      endif;

      -- pass or hold
      pass := !q.halted | open;
      open := open & !l.last;

      if pass then
        -- consistency check
        if continues then
          assert l.tag = expected & l.quad > previous "consistency error on a continuing lane";
        else
          assert starts < fifo_count "starting lane with no issued primitive";
          assert l.tag = fifo[starts] "consistency error on a starting lane";
          starts := starts + 1;
        endif;
        assert l.covered | (!continues & l.last) "zero coverage on a lane that is not a whole primitive";

        assert board[l.tag].allocated & board[l.tag].owner = l.id "lane tag not owned by its primitive";
        if l.covered then
          assert delivered[l.id] = l.quad "quad lost or repeated";
          delivered[l.id] := delivered[l.id] + 1;
          o_next[i].valid := true;
          o_next[i].tag := l.tag;
          reached := true;
        endif;
        if l.last then
          assert delivered[l.id] = size[l.id] "primitive ended with quads missing";
          assert l.id = released "walk done out of order";
          released := released + 1;
        endif;
        delta_next[i] := l;
        passed := true;
        last_lane := l;
      else
        held := true;
      endif;

      endalias;
    endif;
  endfor;

  -- walk front and snapshot
  if passed then
    undefine front_next;
    if last_lane.last then
      front_next.partial := false;
      undefine snapshot_next;
      snapshot_next.partial := false;
    else
      front_next.partial := true;
      front_next.tag := last_lane.tag;
      front_next.position := last_lane.quad + 1;
      front_next.interlock := last_lane.interlock;
      assert !held "walk state on the link is past the last passed lane";
      assert q.walk.partial & q.walk.tag = last_lane.tag & q.walk.position = last_lane.quad + 1
        "walk state does not match the last passed lane";
      snapshot_next := q.walk;
    endif;
  endif;

  cover "group with two primitive starts" starts = 2;
  cover "group with three primitive starts" LANES < 3 | starts = 3;
  cover "group with a start in every lane" starts = LANES;
  cover "one-lane group of an empty primitive" q.lanes[0].valid & !q.lanes[0].covered
    & (LANES = 1 | !q.lanes[1].valid);
  cover "covered lane behind an empty lane" q.lanes[0].valid & !q.lanes[0].covered
    & exists i: lane_t do q.lanes[i].valid & q.lanes[i].covered endexists;
  cover "group passed in part (ECO)" !ECO | passed & held;
  cover "lane passes after the halt (ECO)" !ECO | passed & q.halted;
  cover "halted group leaves its primitive partial (ECO)"
    !ECO | passed & q.halted & !last_lane.last;

  -- FIFO pops
  for k: rank_t do
    if k + starts < fifo_count then
      fifo[k] := fifo[k + starts];
    endif;
  endfor;
  for k: rank_t do
    if k >= fifo_count - starts then
      undefine fifo[k];
    endif;
  endfor;
  fifo_count := fifo_count - starts;

  -- credits, two cycles from port to port
  credit_next := 0;
  if disp_credit_reg then
    credit_next := credit_next + 1;
  endif;
  if q.lanes[0].valid & !reached then
    credit_next := credit_next + 1;
  endif;

  -- DELAYED ENTRY WRITE
  for i: lane_t do
    if delta[i].valid then
      alias e: board[delta[i].tag] do
      assert e.allocated "entry write to a free slot";
      if delta[i].covered then
        e.emitted := e.emitted + 1;
        e.position := delta[i].quad + 1;
      endif;
      e.done := delta[i].last;
      e.started := !delta[i].last;
      endalias;
    endif;
  endfor;

  -- RETIRE DECODE
  if retire_reg.valid then
    alias e: board[retire_reg.tag] do
    assert e.allocated "retire tag on a free slot";
    assert e.blended < e.emitted "more retire tags than quads";
    e.blended := e.blended + 1;
    cover "retire tag frees its slot" e.done & e.blended = e.emitted;
    endalias;
  endif;

  -- ISSUE
  if taken then
    if !out_restored then
      fifo[fifo_count] := out_tag;
      fifo_count := fifo_count + 1;
    endif;
    out_valid := false;
    undefine out_tag;
    undefine out_id;
    undefine out_resume;
    if out_restored & state = RESUME & next_issue - restore_base >= restore_count then
      state := RUN;
    endif;
    undefine out_restored;
  endif;

  if !out_valid & next_issue < PRIMS
     & (state = RUN | state = RESUME | state = HALT & halt_age = 0) then
    if state = RESUME & next_issue - restore_base < restore_count then
      out_valid := true;
      out_tag := restore_slots[next_issue - restore_base];
      out_resume := next_issue = restore_base & resume_pending;
      out_restored := true;
      out_id := next_issue;
      next_issue := next_issue + 1;
    else
      found := false;
      for s: slot_t do
        if !found & !board[s].allocated then
          found := true;
          slot := s;
        endif;
      endfor;
      if found then
        board[slot].allocated := true;
        board[slot].done := false;
        board[slot].started := false;
        board[slot].position := 0;
        board[slot].emitted := 0;
        board[slot].blended := 0;
        board[slot].owner := next_issue;
        out_valid := true;
        out_tag := slot;
        out_resume := false;
        out_restored := false;
        out_id := next_issue;
        next_issue := next_issue + 1;
      endif;
    endif;
  endif;

  -- FREE, bypassed from the decode stage
  for s: slot_t do
    if board[s].allocated then
      if board[s].done & board[s].blended = board[s].emitted then
        free_slot(s);
      endif;
    endif;
  endfor;

  -- CONTROL
  state_next := state;
  rast_halt_next := rast_halt;

  if preempt then
    cover "preempt while a group is at the port" q.lanes[0].valid;
    preempt := false;
    state_next := HALT;
    halt_age := 0;
  endif;

  if state = HALT then
    -- never before the third cycle after the command
    if halt_age >= 1 then
      if !ECO | hold_latch | !(front.partial & front.interlock) then
        cover "rast_halt raised by the held latch (ECO)"
          !ECO | !rast_halt & front.partial & front.interlock;
        rast_halt_next := true;
      endif;
    endif;
    if halt_age < 2 then
      halt_age := halt_age + 1;
    endif;
  endif;

  -- A withdrawn offer is not issued. A restored slot keeps its entry.
  if rast_halt_next & !rast_halt & out_valid then
    cover "offer withdrawn" true;
    if !out_restored then
      free_slot(out_tag);
    endif;
    out_valid := false;
    undefine out_tag;
    undefine out_id;
    undefine out_resume;
    undefine out_restored;
  endif;

  if q.ack then
    assert state = HALT & rast_halt "rast_halt_ack outside a halt";
    state_next := DRAIN;
  endif;

  if state = DRAIN then
    if !q.lanes[0].valid & !retire_reg.valid
       & !exists i: lane_t do delta[i].valid endexists
       & forall s: slot_t do
           board[s].allocated -> board[s].blended = board[s].emitted
         endforall then
      state_next := SAVE;
    endif;
  endif;

  -- held latch, set wins
  if held & (!ECO | !rast_halt) then
    hold_latch := true;
  elsif q.lanes[0].valid & !q.halted then
    hold_latch := false;
  endif;

  -- REGISTERS
  q := port_next;
  o := o_next;
  delta := delta_next;
  front := front_next;
  snapshot := snapshot_next;
  rast_credit_reg := credit_next;
  disp_credit_reg := credit;
  retire_reg := retire;
  state := state_next;
  rast_halt := rast_halt_next;
  if state != HALT then
    undefine halt_age;
  endif;
end;

-- SAVE AND RESTORE
rule "block streams the save"
  state = SAVE
==>
var n: slot_count_t;
begin
  -- the saved entries are exactly the walk front and the FIFO
  for s: slot_t do
    if board[s].allocated then
      assert !board[s].done "walk-done slot left at save";
      assert board[s].blended = board[s].emitted "slot not drained at save";
      assert (front.partial & front.tag = s) | in_fifo(s) "allocated slot missing from the save";
    endif;
  endfor;
  cover "save of a partial primitive" QUADS < 2 | front.partial;
  if front.partial then
    assert snapshot.partial & snapshot.tag = front.tag & snapshot.position = front.position
      "snapshot is not the walk front";
    assert board[front.tag].started & board[front.tag].position = front.position
      "entry write missing from the saved walk front";
  else
    assert !snapshot.partial "snapshot of a finished primitive";
  endif;

  undefine image_slots;
  undefine image_entries;
  n := 0;
  if front.partial then
    image_slots[n] := front.tag;
    image_entries[n] := board[front.tag];
    n := n + 1;
  endif;
  for k: rank_t do
    if k < fifo_count then
      image_slots[n] := fifo[k];
      image_entries[n] := board[fifo[k]];
      n := n + 1;
    endif;
  endfor;
  for k: rank_t do
    if k < n then
      assert image_entries[k].owner = released + k "saved entries are not the oldest records";
      assert image_entries[k].position = delivered[image_entries[k].owner]
        & image_entries[k].emitted = delivered[image_entries[k].owner]
        "passed quad missing from the saved state";
    endif;
  endfor;
  image_valid := true;
  image_count := n;
  image_interlock := front.partial & front.interlock;
  image_snapshot := snapshot;

  -- clear the context
  for s: slot_t do
    free_slot(s);
  endfor;
  undefine fifo;
  fifo_count := 0;
  undefine front;
  front.partial := false;
  undefine snapshot;
  snapshot.partial := false;
  out_valid := false;
  undefine out_tag;
  undefine out_id;
  undefine out_resume;
  undefine out_restored;
  next_issue := released;
  resume_pending := false;
  hold_latch := false;
  state := EMPTY;
end;

rule "block restores the saved image"
  state = EMPTY & image_valid
==>
begin
  for k: rank_t do
    if k < image_count then
      board[image_slots[k]] := image_entries[k];
    endif;
  endfor;

  undefine front;
  front.partial := image_snapshot.partial;
  for k: rank_t do
    if k < image_count then
      if k = 0 & image_snapshot.partial then
        front.tag := image_slots[0];
        front.position := image_entries[0].position;
        front.interlock := image_interlock;
      else
        fifo[fifo_count] := image_slots[k];
        fifo_count := fifo_count + 1;
      endif;
    endif;
  endfor;
  snapshot := image_snapshot;
  resume_pending := image_snapshot.partial;

  restore_base := released;
  restore_count := image_count;
  restore_slots := image_slots;
  next_issue := released;
  if image_count = 0 then
    state := RUN;
  else
    state := RESUME;
  endif;
  rast_halt := false;
  rast_stopped := false;
  if ECO then
    hold_latch := true;
  endif;

  image_valid := false;
  undefine image_count;
  undefine image_slots;
  undefine image_entries;
  undefine image_interlock;
  undefine image_snapshot;
end;

-- WORKLOAD
-- In the ECO revision a primitive of two quads is always interlocked, because
-- the base run covers it without.
ruleset primitive_size: quad_t; primitive_interlock: boolean do
  rule "workload"
    configured < PRIMS
    & (ECO & primitive_size >= 2 | !primitive_interlock)
    & !(ECO & primitive_size = 2 & !primitive_interlock)
  ==>
  begin
    size[configured] := primitive_size;
    interlock[configured] := primitive_interlock;
    delivered[configured] := 0;
    configured := configured + 1;
  end;
end;

-- CYCLES
function enabled(action: action_t; width: width_t; take: boolean; credit: boolean): boolean;
begin
  if configured < PRIMS | state = SAVE then
    return false;
  endif;
  if (action = IDLE | action = ACK) & width != 1 then
    return false;
  endif;
  if (action = SEND | action = SEND_ACK) & (rast_stopped | rast_count = 0 | rast_credits = 0) then
    return false;
  endif;
  if (action = ACK | action = SEND_ACK) & (rast_stopped | !rast_halt) then
    return false;
  endif;
  if take & (!out_valid | rast_halt | rast_stopped | rast_count = SLOTS) then
    return false;
  endif;
  if credit & dispatch_held = 0 then
    return false;
  endif;
  -- after the ack only credits and retire tags move, so they come at once
  if state = DRAIN & !credit & dispatch_held > 0 then
    return false;
  endif;
  return true;
end;

-- The command is raised as a step of its own and taken by the next cycle.
rule "front end sends a preempt"
  configured = PRIMS & !preempt & preempts < PREEMPTS & (state = RUN | state = RESUME)
==>
begin
  preempt := true;
  preempts := preempts + 1;
end;

ruleset action: action_t; width: width_t; take: boolean; credit: boolean do
  rule "cycle"
    enabled(action, width, take, credit)
    & !(state = DRAIN & exists t: slot_t do in_shader[t] > 0 endexists)
  ==>
  var retire: tag_reg_t;
  begin
    undefine retire;
    retire.valid := false;
    clock(action, width, take, credit, retire);
  end;

  ruleset tag: slot_t do
    rule "cycle with a retire tag"
      enabled(action, width, take, credit) & in_shader[tag] > 0
      & forall t: slot_t do in_shader[t] > 0 -> board[tag].owner <= board[t].owner endforall
    ==>
    var retire: tag_reg_t;
    begin
      retire.valid := true;
      retire.tag := tag;
      clock(action, width, take, credit, retire);
    end;
  end;
end;

-- RESET
startstate
begin
  undefine size;
  undefine interlock;
  undefine delivered;
  configured := 0;

  undefine rast_prims;
  rast_count := 0;
  rast_credits := CREDITS;
  rast_stopped := false;

  dispatch_held := 0;
  for s: slot_t do
    in_shader[s] := 0;
  endfor;
  preempts := 0;
  preempt := false;

  undefine q;
  for i: lane_t do
    clear_lane(q.lanes[i]);
  endfor;
  q.ack := false;
  q.halted := false;
  undefine o;
  undefine delta;
  for i: lane_t do
    o[i].valid := false;
    clear_lane(delta[i]);
  endfor;
  undefine front;
  front.partial := false;
  undefine fifo;
  fifo_count := 0;
  undefine snapshot;
  snapshot.partial := false;

  for s: slot_t do
    free_slot(s);
  endfor;
  undefine retire_reg;
  retire_reg.valid := false;

  disp_credit_reg := false;
  rast_credit_reg := 0;

  released := 0;
  next_issue := 0;
  out_valid := false;
  undefine out_tag;
  undefine out_id;
  undefine out_resume;
  undefine out_restored;

  state := RUN;
  undefine halt_age;
  rast_halt := false;
  hold_latch := false;
  resume_pending := false;
  undefine restore_base;
  undefine restore_count;
  undefine restore_slots;

  image_valid := false;
  undefine image_count;
  undefine image_slots;
  undefine image_entries;
  undefine image_interlock;
  undefine image_snapshot;
end;

-- PROPERTIES
invariant "credits are conserved"
  rast_credits + rast_credit_reg + (disp_credit_reg ? 1 : 0) + dispatch_held + groups_in_flight()
  = CREDITS;

invariant "a slot is owned by one primitive"
  forall i: rank_t do forall j: rank_t do
    (i < fifo_count & j < fifo_count & i != j) -> fifo[i] != fifo[j]
  endforall endforall
  & forall k: rank_t do
      k < fifo_count -> board[fifo[k]].allocated & !(front.partial & front.tag = fifo[k])
    endforall
  & (front.partial -> board[front.tag].allocated);

invariant "every allocated slot has a place"
  forall s: slot_t do
    board[s].allocated ->
      (front.partial & front.tag = s) | in_fifo(s) | board[s].done | delta_holds(s)
      | out_valid & !out_restored & out_tag = s
  endforall;

invariant "emitted counts the passed covered quads"
  forall s: slot_t do
    board[s].allocated -> board[s].emitted + delta_covered(s) = delivered[board[s].owner]
  endforall;

invariant "snapshot is the walk front"
  snapshot.partial = front.partial
  & (front.partial -> snapshot.tag = front.tag & snapshot.position = front.position);

liveness "every preemption ends"
  state != HALT & state != DRAIN & state != SAVE;
