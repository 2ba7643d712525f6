-- SIZES
const
  ECO: false;
  PRIMS: 3;                     -- primitives setup sends in the whole run
  QUEUE: 3;
  SLOTS: 2;
  CREDITS: 2;
  LANES: 2;
  QUADS: 3;                     -- covered quads of the largest primitive
  TILE: 2;                      -- quads of one primitive in one tile
  BEATS: QUEUE + SLOTS + 2;
  PREEMPTS: 2;                  -- preempt commands the front end sends

-- TYPES
type
  prim_t: 0..PRIMS-1;
  prim_count_t: 0..PRIMS;
  slot_t: scalarset(SLOTS);
  rank_t: 0..SLOTS-1;           -- position in issue order
  slot_count_t: 0..SLOTS;
  queue_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  quad_t: 0..QUADS;
  credit_t: 0..CREDITS;
  lane_t: 0..LANES-1;
  lane_count_t: 0..LANES;
  link_t: 0..CREDITS;
  link_count_t: 0..CREDITS+1;
  beat_t: 0..BEATS-1;
  beat_count_t: 0..BEATS;
  status_t: 0..2;

  state_t: enum { RUN, HALT, DRAIN, SAVE, EMPTY, RESTORE, RESUME };
  command_t: enum { PREEMPT, RESTORE_COMMAND, START };
  place_t: enum { UNSENT, IN_BLOCK, IN_IMAGE, GONE };
  parse_t: enum { HEADER_NEXT, RECORD_NEXT, ENTRY_NEXT, SNAPSHOT_NEXT, DISCARD };
  kind_t: enum { GROUP, ACK };
  beat_kind_t: enum { HEADER_BEAT, RECORD_BEAT, ENTRY_BEAT, SNAPSHOT_BEAT, GARBAGE_BEAT };

  prim_record_t: record
    id: prim_t;                 -- model only, not in the record
    size: quad_t;
    interlock: boolean;
  end;

  entry_t: record
    allocated: boolean;
    done: boolean;              -- walk done
    position: quad_t;           -- quads passed
    emitted: quad_t;
    shaded: quad_t;
    blended: quad_t;
  end;

  walk_t: record
    partial: boolean;
    tag: slot_t;
    position: quad_t;
  end;

  quad_lane_t: record
    valid: boolean;
    last: boolean;
    covered: boolean;
    interlock: boolean;
    tag: slot_t;
    quad: quad_t;
    id: prim_t;                 -- model only
  end;

  message_t: record
    kind: kind_t;
    lanes: array [lane_t] of quad_lane_t;
    walk: walk_t;
  end;

  beat_record_t: record
    kind: beat_kind_t;
    last: boolean;
    records: queue_count_t;
    entries: slot_count_t;
    prim: prim_record_t;
    tag: slot_t;
    entry: entry_t;
    walk: walk_t;
  end;

  held_prim_t: record
    tag: slot_t;
    prim: prim_record_t;
    position: quad_t;
  end;

-- STATE
var
  -- front end
  fe_busy: boolean;
  preempts: 0..PREEMPTS;

  -- setup
  sent: prim_count_t;

  -- block
  state: state_t;
  queue: array [queue_t] of prim_record_t;      -- oldest record first
  queued: queue_count_t;
  issued: queue_count_t;                        -- records moved towards the port
  restored: slot_count_t;                       -- restored slots still in the FIFO
  fifo: array [rank_t] of slot_t;               -- issue order, walk front first
  fifo_count: slot_count_t;
  board: array [slot_t] of entry_t;
  snapshot: walk_t;
  out_valid: boolean;
  out_tag: slot_t;
  out_resume: boolean;
  out_restored: boolean;
  rast_halt: boolean;
  lane_held: boolean;                           -- ECO held latch, or a held lane in the base
  parse: parse_t;
  parse_records: queue_count_t;
  parse_entries: slot_count_t;
  parse_partial: boolean;

  -- rasterizer
  rast_running: boolean;
  rast_credits: credit_t;
  rast_prims: array [rank_t] of held_prim_t;
  rast_count: slot_count_t;

  -- quad link, groups and the ack in order
  link: array [link_t] of message_t;
  link_count: link_count_t;

  -- credit return and retire
  credit_wire: credit_t;
  dispatch_held: credit_t;
  in_shader: array [slot_t] of quad_t;
  in_blend: array [slot_t] of quad_t;

  -- memory hub
  image: array [beat_t] of beat_record_t;
  image_beats: beat_count_t;
  hub_active: boolean;
  hub_next: beat_count_t;
  hub_fault: boolean;

  -- checks
  place: array [prim_t] of place_t;
  delivered: array [prim_t] of quad_t;

-- HELPERS
procedure respond(status: status_t);
begin
  assert fe_busy "response without a command";
  assert status = 1 | state = RUN | state = RESUME | state = EMPTY "response in a busy state";
  assert status != 2 | state = EMPTY & queued = 0 "malformed restore left a context";
  fe_busy := false;
end;

procedure clear_block();
begin
  undefine queue;
  queued := 0;
  issued := 0;
  restored := 0;
  undefine fifo;
  fifo_count := 0;
  for s: slot_t do
    undefine board[s];
    board[s].allocated := false;
  endfor;
  undefine snapshot;
  snapshot.partial := false;
  out_valid := false;
  undefine out_tag;
  undefine out_resume;
  undefine out_restored;
  lane_held := false;
  undefine parse;
  undefine parse_records;
  undefine parse_entries;
  undefine parse_partial;
end;

procedure free_if_done(s: slot_t);
begin
  if board[s].allocated & board[s].done & board[s].blended = board[s].emitted then
    undefine board[s];
    board[s].allocated := false;
  endif;
end;

-- Only a restored primitive can be at the walk front without the rasterizer
-- holding it.
function front_taken(): boolean;
begin
  return fifo_count > 0 & !(restored > 0 & (issued = 0 | issued = 1 & out_valid));
end;

function in_fifo(s: slot_t): boolean;
begin
  return exists k: rank_t do k < fifo_count & fifo[k] = s endexists;
end;

function front_interlocked_partial(): boolean;
begin
  if fifo_count = 0 then
    return false;
  endif;
  return board[fifo[0]].position > 0 & queue[0].interlock;
end;

-- Tiles are counted along each primitive's own walk, so the compare needs
-- lane 0 to be the walk front's next quad. A rasterizer that keeps the walk
-- order always sends it there, and the assert says so.
function tile_open(g: message_t): boolean;
begin
  if !ECO | state != HALT | rast_halt | lane_held | !front_interlocked_partial() then
    return false;
  endif;
  assert g.lanes[0].valid & g.lanes[0].tag = fifo[0] & g.lanes[0].quad = board[fifo[0]].position
    "lane 0 is not the walk front's next quad";
  return g.lanes[0].quad / TILE = (board[fifo[0]].position - 1) / TILE;
end;

function groups_on_link(): link_count_t;
var n: link_count_t;
begin
  n := 0;
  for i: link_t do
    if i < link_count then
      if link[i].kind = GROUP then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure pop_link();
begin
  for i := 0 to CREDITS - 1 do
    link[i] := link[i + 1];
  endfor;
  undefine link[CREDITS];
  link_count := link_count - 1;
end;

procedure pop_front();
begin
  for i := 0 to SLOTS - 2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
  for i := 0 to QUEUE - 2 do
    queue[i] := queue[i + 1];
  endfor;
  undefine queue[QUEUE - 1];
  queued := queued - 1;
  issued := issued - 1;
  if restored > 0 then
    restored := restored - 1;
  endif;
end;

-- DECISION
procedure pass_lane(l: quad_lane_t);
var front: slot_t;
    id: prim_t;
begin
  assert fifo_count > 0 "lane with no issued primitive";
  front := fifo[0];
  assert front_taken() "lane of a primitive the rasterizer was never given";
  assert l.tag = front "lane tag is not the walk front";
  assert l.quad = board[front].position "lane is not the next quad of its primitive";
  id := queue[0].id;
  assert l.id = id & place[id] = IN_BLOCK "lane of a primitive outside the context";

  if l.covered then
    assert delivered[id] = l.quad "quad lost or repeated";
    delivered[id] := delivered[id] + 1;
    board[front].position := board[front].position + 1;
    board[front].emitted := board[front].emitted + 1;
    in_shader[front] := in_shader[front] + 1;
  else
    assert l.last & l.quad = 0 & queue[0].size = 0 "zero coverage on a primitive with quads";
  endif;

  if l.last then
    assert delivered[id] = queue[0].size "primitive ended with quads missing";
    place[id] := GONE;
    undefine delivered[id];
    board[front].done := true;
    pop_front();
    free_if_done(front);
  endif;
end;

procedure take_group(g: message_t);
var passed: boolean;
    reached: boolean;
    ended: boolean;
    tail_held: boolean;
    open: boolean;
    last_tag: slot_t;
begin
  assert state = RUN | state = RESUME | state = HALT "group outside RUN, RESUME and HALT";
  passed := false;
  reached := false;
  ended := false;
  tail_held := false;
  open := tile_open(g);

  for i: lane_t do
    if g.lanes[i].valid then
      if state != HALT | open then
        last_tag := g.lanes[i].tag;
        pass_lane(g.lanes[i]);
        passed := true;
        ended := g.lanes[i].last;
        open := open & !ended;
        if g.lanes[i].covered then
          reached := true;
        endif;
      else
        tail_held := true;
        if !ECO | !rast_halt then
          lane_held := true;
        endif;
      endif;
    endif;
  endfor;

  -- held latch
  if state != HALT then
    lane_held := false;
  endif;

  -- snapshot
  if passed then
    if ended then
      undefine snapshot;
      snapshot.partial := false;
    else
      assert !tail_held "walk state on the link is past the last passed lane";
      assert g.walk.partial & g.walk.tag = last_tag & g.walk.position = board[last_tag].position
        "walk state does not match the last passed lane";
      snapshot := g.walk;
    endif;
  endif;

  cover "group of an empty primitive credited back" passed & !reached;
  cover "group held and credited back" !passed;
  cover "group passed in part (ECO)" !ECO | passed & tail_held;

  -- credit
  if reached then
    dispatch_held := dispatch_held + 1;
  else
    credit_wire := credit_wire + 1;
  endif;
end;

-- SAVE AND RESTORE
procedure write_image();
var n: beat_count_t;
begin
  undefine image;
  n := 0;

  image[n].kind := HEADER_BEAT;
  image[n].last := false;
  image[n].records := queued;
  image[n].entries := fifo_count;
  image[n].walk.partial := snapshot.partial;
  n := n + 1;

  for k: queue_t do
    if k < queued then
      image[n].kind := RECORD_BEAT;
      image[n].last := false;
      image[n].prim := queue[k];
      n := n + 1;
    endif;
  endfor;

  for k: rank_t do
    if k < fifo_count then
      image[n].kind := ENTRY_BEAT;
      image[n].last := false;
      image[n].tag := fifo[k];
      image[n].entry := board[fifo[k]];
      n := n + 1;
    endif;
  endfor;

  image[n].kind := SNAPSHOT_BEAT;
  image[n].last := true;
  image[n].walk := snapshot;
  image_beats := n + 1;
end;

procedure check_saved_state();
var listed: boolean;
begin
  for s: slot_t do
    if board[s].allocated then
      assert !board[s].done "walk-done slot left at save";
      assert board[s].shaded = board[s].emitted & board[s].blended = board[s].emitted
        "slot not drained at save";
      assert in_fifo(s) "allocated slot missing from the issue order";
    endif;
  endfor;
  assert fifo_count <= queued "saved slots are not the oldest records";

  if snapshot.partial then
    assert fifo_count > 0 "partial snapshot without a walk front";
    assert snapshot.tag = fifo[0] & snapshot.position = board[fifo[0]].position
      "snapshot is not the walk front";
  endif;
  for k: rank_t do
    if k < fifo_count & !(k = 0 & snapshot.partial) then
      assert board[fifo[k]].position = 0 "passed quad missing from the saved state";
    endif;
  endfor;

  for p: prim_t do
    if place[p] = IN_BLOCK then
      listed := false;
      for k: queue_t do
        if k < queued then
          if queue[k].id = p then
            listed := true;
            if k = 0 & snapshot.partial then
              assert delivered[p] = snapshot.position "saved walk differs from the quads passed";
            else
              assert delivered[p] = 0 "passed quad missing from the saved state";
            endif;
          endif;
        endif;
      endfor;
      assert listed "primitive of the context missing from the save";
    endif;
  endfor;
end;

procedure finish_bad();
begin
  cover "malformed restore" queued > 0 | fifo_count > 0;
  clear_block();
  state := EMPTY;
  respond(2);
end;

procedure finish_good();
begin
  if snapshot.partial then
    assert snapshot.tag = fifo[0] & snapshot.position = board[fifo[0]].position
      "restored snapshot is not the first entry";
  endif;
  for k: queue_t do
    if k < queued then
      assert place[queue[k].id] = IN_IMAGE "restored record not from the saved image";
      place[queue[k].id] := IN_BLOCK;
    endif;
  endfor;

  -- the hub image is dead once the block holds the context again
  undefine image;
  image_beats := 0;

  restored := fifo_count;
  issued := 0;
  if restored = 0 then
    state := RUN;
  else
    state := RESUME;
  endif;
  rast_halt := false;
  rast_running := true;
  if ECO then
    lane_held := true;
  endif;
  undefine parse;
  undefine parse_records;
  undefine parse_entries;
  undefine parse_partial;
  respond(0);
end;

procedure next_phase();
begin
  if queued < parse_records then
    parse := RECORD_NEXT;
  elsif fifo_count < parse_entries then
    parse := ENTRY_NEXT;
  else
    parse := SNAPSHOT_NEXT;
  endif;
end;

procedure parse_beat(b: beat_record_t);
var bad: boolean;
    complete: boolean;
begin
  if parse = DISCARD then
    if b.last then
      finish_bad();
    endif;
    return;
  endif;

  bad := false;
  complete := false;
  switch b.kind
  case HEADER_BEAT:
    if parse != HEADER_NEXT | b.entries > b.records | (b.walk.partial & b.entries = 0) then
      bad := true;
    else
      parse_records := b.records;
      parse_entries := b.entries;
      parse_partial := b.walk.partial;
      next_phase();
    endif;
  case RECORD_BEAT:
    if parse != RECORD_NEXT then
      bad := true;
    else
      queue[queued] := b.prim;
      queued := queued + 1;
      next_phase();
    endif;
  case ENTRY_BEAT:
    if parse != ENTRY_NEXT then
      bad := true;
    elsif board[b.tag].allocated then
      bad := true;
    elsif (b.entry.position > 0) != (fifo_count = 0 & parse_partial) then
      bad := true;
    else
      board[b.tag] := b.entry;
      fifo[fifo_count] := b.tag;
      fifo_count := fifo_count + 1;
      next_phase();
    endif;
  case SNAPSHOT_BEAT:
    if parse != SNAPSHOT_NEXT then
      bad := true;
    else
      undefine snapshot;
      snapshot.partial := parse_partial;
      if parse_partial then
        snapshot.tag := b.walk.tag;
        snapshot.position := b.walk.position;
      endif;
      complete := true;
    endif;
  case GARBAGE_BEAT:
    bad := true;
  endswitch;

  -- tlast exactly on the announced last beat
  if !bad & b.last != complete then
    bad := true;
  endif;

  if bad then
    if b.last then
      finish_bad();
    else
      parse := DISCARD;
    endif;
  elsif complete then
    finish_good();
  endif;
end;

procedure hub_send(b: beat_record_t);
begin
  if b.last then
    hub_active := false;
    undefine hub_next;
    undefine hub_fault;
  endif;
  parse_beat(b);
end;

-- FRONT END
-- A command and its response are each taken as one step. Nothing else reads
-- the command wires, so this loses no ordering. The front end restores a saved
-- context before it starts a new one, because the hub holds one image.
ruleset c: command_t do
  rule "front end sends a command"
    !fe_busy & (c != PREEMPT | preempts < PREEMPTS)
    & (c != START | state != EMPTY | image_beats = 0)
  ==>
  begin
    fe_busy := true;
    switch c
    case PREEMPT:
      preempts := preempts + 1;
      cover "preempt in RESUME" state = RESUME;
      cover "preempt while the walk front is partial" (state = RUN | state = RESUME) & front_taken()
        & board[fifo[0]].position > 0;
      cover "preempt in RESUME with the resume offer taken and the latch set (ECO)"
        !ECO | state = RESUME & lane_held & front_taken() & front_interlocked_partial();
      cover "preempt in RESUME after a restored walk went on (ECO)"
        !ECO | state = RESUME & !lane_held & restored > 0 & front_interlocked_partial();
      if state = RUN | state = RESUME then
        state := HALT;
      else
        respond(1);
      endif;
    case START:
      if state = EMPTY then
        assert !rast_running & link_count = 0 "rasterizer busy in EMPTY";
        state := RUN;
        rast_halt := false;
        rast_running := true;
        respond(0);
      else
        respond(1);
      endif;
    case RESTORE_COMMAND:
      if state = EMPTY then
        state := RESTORE;
        parse := HEADER_NEXT;
        hub_active := true;
        hub_next := 0;
        hub_fault := false;
      else
        respond(1);
      endif;
    endswitch;
  end;
end;

-- SETUP
ruleset size: quad_t; interlock: boolean do
  rule "setup sends a primitive"
    (state = RUN | state = RESUME) & queued < QUEUE & sent < PRIMS
    & (!interlock | ECO & size >= 2)
  ==>
  begin
    queue[queued].id := sent;
    queue[queued].size := size;
    queue[queued].interlock := interlock;
    queued := queued + 1;
    place[sent] := IN_BLOCK;
    delivered[sent] := 0;
    sent := sent + 1;
  end;
end;

-- ISSUE
ruleset s: slot_t do
  rule "block issues a primitive"
    (state = RUN | state = RESUME) & !out_valid & issued < queued & issued >= restored
    & !board[s].allocated
  ==>
  begin
    assert fifo_count = issued "issue order out of step with the queue";
    board[s].allocated := true;
    board[s].done := false;
    board[s].position := 0;
    board[s].emitted := 0;
    board[s].shaded := 0;
    board[s].blended := 0;
    issued := issued + 1;
    out_valid := true;
    out_tag := s;
    out_resume := false;
    out_restored := false;
  end;
end;

rule "block offers a restored primitive"
  state = RESUME & !out_valid & issued < restored
==>
begin
  out_tag := fifo[issued];
  out_resume := issued = 0 & snapshot.partial;
  out_restored := true;
  issued := issued + 1;
  out_valid := true;
end;

rule "block leaves RESUME"
  state = RESUME & issued >= restored & !(out_valid & out_restored)
==>
begin
  state := RUN;
end;

-- HALT AND DRAIN
rule "rast_halt rises"
  state = HALT & !rast_halt & (!ECO | lane_held | !front_interlocked_partial())
==>
begin
  cover "halt before a restored partial primitive is taken (ECO)"
    !ECO | front_interlocked_partial() & !front_taken();
  rast_halt := true;

  -- A withdrawn offer is not issued. A restored slot keeps its entry, because
  -- the restored entries behind it and a restored walk still need it.
  if out_valid then
    cover "offer withdrawn" true;
    cover "restored offer withdrawn" out_restored;
    if !out_restored then
      undefine board[out_tag];
      board[out_tag].allocated := false;
    endif;
    issued := issued - 1;
    out_valid := false;
    undefine out_tag;
    undefine out_resume;
    undefine out_restored;
  endif;
end;

rule "block takes rast_halt_ack"
  link_count > 0 & link[0].kind = ACK
==>
begin
  assert state = HALT & rast_halt "rast_halt_ack outside a halt";
  pop_link();
  state := DRAIN;
end;

rule "block finishes the drain"
  state = DRAIN & link_count = 0
  & forall s: slot_t do
      board[s].allocated -> board[s].blended = board[s].emitted & board[s].shaded = board[s].emitted
    endforall
==>
begin
  state := SAVE;
end;

rule "block streams the save"
  state = SAVE
==>
begin
  check_saved_state();
  cover "save of a partial primitive" snapshot.partial;
  cover "save with a slot issued but not started" fifo_count > 1;
  for p: prim_t do
    if place[p] = IN_IMAGE then
      place[p] := GONE;
      undefine delivered[p];
    endif;
    if place[p] = IN_BLOCK then
      place[p] := IN_IMAGE;
    endif;
  endfor;
  write_image();
  clear_block();
  state := EMPTY;
  respond(0);
end;

-- QUADS
rule "block takes a group"
  link_count > 0 & link[0].kind = GROUP
==>
var g: message_t;
begin
  g := link[0];
  pop_link();
  take_group(g);
end;

-- RASTERIZER
rule "rasterizer takes a primitive"
  out_valid & !rast_halt & rast_count < SLOTS
==>
var h: held_prim_t;
begin
  assert rast_running "offer to a halted rasterizer";
  h.tag := out_tag;
  h.prim := queue[issued - 1];
  h.position := 0;
  if out_resume then
    assert snapshot.partial & snapshot.tag = h.tag "resume offer without the walk front's snapshot";
    cover "rasterizer resumes a walk" true;
    h.position := snapshot.position;
  endif;
  assert h.position = board[h.tag].position "offer starts away from the scoreboard's position";
  rast_prims[rast_count] := h;
  rast_count := rast_count + 1;
  if !out_restored then
    fifo[fifo_count] := out_tag;
    fifo_count := fifo_count + 1;
  endif;
  out_valid := false;
  undefine out_tag;
  undefine out_resume;
  undefine out_restored;
end;

rule "rasterizer sees rast_halt"
  rast_running & rast_halt
==>
begin
  assert link_count <= CREDITS "no room for the ack";
  undefine rast_prims;
  rast_count := 0;
  rast_running := false;
  undefine link[link_count];
  link[link_count].kind := ACK;
  link_count := link_count + 1;
end;

ruleset width: 1..LANES do
  rule "rasterizer sends a group"
    rast_running & rast_count > 0 & rast_credits > 0
  ==>
  var m: message_t;
      n: lane_count_t;
      tile: quad_t;
      stop: boolean;
  begin
    undefine m;
    m.kind := GROUP;
    n := 0;
    stop := false;
    while n < width & rast_count > 0 & !stop do
      if rast_prims[0].prim.size = 0 then
        m.lanes[n].valid := true;
        m.lanes[n].last := true;
        m.lanes[n].covered := false;
        m.lanes[n].interlock := rast_prims[0].prim.interlock;
        m.lanes[n].tag := rast_prims[0].tag;
        m.lanes[n].quad := 0;
        m.lanes[n].id := rast_prims[0].prim.id;
        n := n + 1;
      else
        tile := rast_prims[0].position / TILE;
        while n < width & rast_prims[0].position < rast_prims[0].prim.size
              & rast_prims[0].position / TILE = tile do
          m.lanes[n].valid := true;
          m.lanes[n].last := rast_prims[0].position + 1 = rast_prims[0].prim.size;
          m.lanes[n].covered := true;
          m.lanes[n].interlock := rast_prims[0].prim.interlock;
          m.lanes[n].tag := rast_prims[0].tag;
          m.lanes[n].quad := rast_prims[0].position;
          m.lanes[n].id := rast_prims[0].prim.id;
          rast_prims[0].position := rast_prims[0].position + 1;
          n := n + 1;
        endwhile;
      endif;

      -- drop a finished primitive, or stop at its tile edge
      if rast_prims[0].prim.size = 0 | rast_prims[0].position = rast_prims[0].prim.size then
        for i := 0 to SLOTS - 2 do
          rast_prims[i] := rast_prims[i + 1];
        endfor;
        undefine rast_prims[SLOTS - 1];
        rast_count := rast_count - 1;
      else
        stop := true;
      endif;
    endwhile;

    for i: lane_t do
      if i >= n then
        m.lanes[i].valid := false;
      endif;
    endfor;
    if m.lanes[n - 1].last then
      m.walk.partial := false;
    else
      m.walk.partial := true;
      m.walk.tag := rast_prims[0].tag;
      m.walk.position := rast_prims[0].position;
    endif;

    link[link_count] := m;
    link_count := link_count + 1;
    rast_credits := rast_credits - 1;
  end;
end;

-- DISPATCH AND RETIRE
rule "dispatch returns a credit"
  dispatch_held > 0
==>
begin
  dispatch_held := dispatch_held - 1;
  credit_wire := credit_wire + 1;
end;

rule "rasterizer takes a credit"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  rast_credits := rast_credits + 1;
end;

ruleset s: slot_t do
  rule "shader retires a quad"
    in_shader[s] > 0
  ==>
  begin
    in_shader[s] := in_shader[s] - 1;
    in_blend[s] := in_blend[s] + 1;
    assert board[s].allocated "shade tag on a free slot";
    assert board[s].shaded < board[s].emitted "more shade tags than quads";
    board[s].shaded := board[s].shaded + 1;
  end;

  rule "blend retires a quad"
    in_blend[s] > 0
  ==>
  begin
    in_blend[s] := in_blend[s] - 1;
    assert board[s].allocated "blend tag on a free slot";
    cover "blend tag during DRAIN" state = DRAIN;
    assert board[s].blended < board[s].shaded "blend tag ahead of its shade tag";
    board[s].blended := board[s].blended + 1;
    free_if_done(s);
  end;
end;

-- MEMORY HUB
rule "hub sends a beat"
  state = RESTORE & hub_active & hub_next < image_beats
==>
var b: beat_record_t;
begin
  b := image[hub_next];
  hub_next := hub_next + 1;
  hub_send(b);
end;

rule "hub sends a beat with tlast inverted"
  state = RESTORE & hub_active & !hub_fault & hub_next < image_beats
==>
var b: beat_record_t;
begin
  b := image[hub_next];
  b.last := !b.last;
  hub_next := hub_next + 1;
  hub_fault := true;
  hub_send(b);
end;

rule "hub inserts a garbage beat"
  state = RESTORE & hub_active & !hub_fault
==>
var b: beat_record_t;
begin
  undefine b;
  b.kind := GARBAGE_BEAT;
  b.last := false;
  hub_fault := true;
  hub_send(b);
end;

rule "hub ends the stream with a garbage beat"
  state = RESTORE & hub_active & hub_next = image_beats
==>
var b: beat_record_t;
begin
  undefine b;
  b.kind := GARBAGE_BEAT;
  b.last := true;
  hub_send(b);
end;

-- RESET
startstate
begin
  fe_busy := false;
  preempts := 0;
  sent := 0;

  state := EMPTY;
  clear_block();
  rast_halt := true;

  rast_running := false;
  rast_credits := CREDITS;
  undefine rast_prims;
  rast_count := 0;
  undefine link;
  link_count := 0;

  credit_wire := 0;
  dispatch_held := 0;
  for s: slot_t do
    in_shader[s] := 0;
    in_blend[s] := 0;
  endfor;

  undefine image;
  image_beats := 0;
  hub_active := false;
  undefine hub_next;
  undefine hub_fault;

  for p: prim_t do
    place[p] := UNSENT;
    undefine delivered[p];
  endfor;
end;

-- PROPERTIES
invariant "credits are conserved"
  rast_credits + credit_wire + dispatch_held + groups_on_link() = CREDITS;

invariant "a slot is owned by one primitive"
  forall i: rank_t do forall j: rank_t do
    (i < fifo_count & j < fifo_count & i != j) -> fifo[i] != fifo[j]
  endforall endforall;

invariant "issue order holds the allocated walks"
  forall s: slot_t do
    board[s].allocated ->
      !(board[s].done & in_fifo(s))
      & (board[s].done | in_fifo(s) | out_valid & !out_restored & out_tag = s)
  endforall
  & forall k: rank_t do k < fifo_count -> board[fifo[k]].allocated endforall;

invariant "issued records are the oldest"
  fifo_count <= queued & issued <= queued & restored <= fifo_count;

invariant "EMPTY holds no context"
  state = EMPTY ->
    queued = 0 & fifo_count = 0 & !out_valid & rast_halt & !snapshot.partial & link_count = 0
    & forall s: slot_t do !board[s].allocated endforall;

invariant "rast_halt is low only while quads may pass"
  !rast_halt -> (state = RUN | state = RESUME | state = HALT);

liveness "every preemption ends"
  state != HALT & state != DRAIN & state != SAVE;

liveness "every command is answered"
  !fe_busy;
