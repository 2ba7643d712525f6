Utrecht-RPC protocol models
===========================

Two Murphi models in ``model/`` check the preemption protocol at the smallest
size at which requests collide. ``messages.m`` follows the messages between
the front end, the block's state machine, setup, the rasterizer, shader
dispatch, the retire path and the memory hub, and treats a message that a
state does not expect as an error. ``pipeline.m`` follows the decision stage
D cycle by cycle with its registers: the walk-front entry, the issue-order
FIFO heads, the registered delta, the scoreboard entries, the credit
registers and the halt state. Both are built with rumur, compiled with
``cc -O2 -mcx16`` and run on four threads. ``make model`` runs them outside
CI and fails on any error, on a cover that is never reached and on a run
that takes more than five minutes. Each model holds the base and the ECO
revision, selected by the constant ``ECO``, and the make fragment
``model/model.mk`` builds both.

Message model
-------------

Every message is one atomic step. The agents and what the model lets each
of them do:

- the front end sends preempt, restore and start at any time, one at a
  time, and takes one response for each
- setup offers records while ``setup_ready`` is high (RUN and RESUME)
- the block moves records to its offer register with a free slot, passes or
  holds groups, keeps the scoreboard, snapshot and issue order, halts,
  drains, saves and restores
- the rasterizer takes offers, walks its primitives in order in groups of
  one or two lanes (a primitive's lanes in a group stay in one tile), sees
  ``rast_halt`` at any later step, drops what it holds and sends the ack
  behind its last group
- dispatch holds a group's credit and returns it at any later step
- shader and blend return the tags of any slot with quads in flight, in any
  order across slots
- the hub stores the saved packet and streams it back beat by beat, and it
  may invert ``tlast`` on one beat, insert one garbage beat or end the
  stream with a garbage beat

========================  ======  =============================================
size                      value   reason
========================  ======  =============================================
primitives in a run       3       one more than the slots, so a slot is reused
quads in a primitive      0 to 3  three quads cross a tile boundary
tile                      2       quads of one primitive along the walk
queue records             3
scoreboard slots          2       a scalarset, so slot names are symmetric
credits                   2       two groups on the link with the ack behind
lanes in a group          2       two primitive starts in one group
preempts in a run         2       the second can fall in RESUME
========================  ======  =============================================

The model checks:

- the rasterizer's credits, credits on the way back, groups on the link and
  groups held by dispatch add up to 2 in every state
- a slot is owned by one primitive, and every allocated slot is in the issue
  order, at the offer register or done and waiting for its blend tags
- every passed quad is the next quad of the walk front's primitive, with the
  walk front's tag, and a primitive ends with all its quads passed once
- at the save, every allocated slot is drained and in the issue order, the
  saved entries are the oldest records, the snapshot is the walk front's
  position, and every record of the context is saved with the quads that
  passed
- a restore takes only records from the saved packet, and a malformed
  packet is answered with status 2 and leaves the block empty
- a retire tag lands only on an allocated slot, and an ack only in HALT
- every preemption ends and every command is answered, as liveness (from
  each reachable state a state outside HALT, DRAIN and SAVE can be reached)

Covers make sure that a partial primitive is saved, that a preempt falls in
RESUME, that a restored walk is resumed, that an offer and a restored offer
are withdrawn, that a group of an empty primitive is credited back, that
malformed packets are refused, and in the ECO revision that a group passes in
part, that a halt falls before the restored partial primitive is taken, and
that a preempt in RESUME falls after the resume offer is taken, both before
and after the resumed walk's first group.

The model leaves out:

- cycle timing, the skid (the offer register holds one record) and the
  queue latency, which the pipeline model and the testbench cover
- the save stream's beats and backpressure (the packet is written in one
  step) and damaged field values in the restore stream, except ``tlast``
  and whole garbage beats
- a hub with more than one packet (the front end restores a saved context
  before it starts a new one, and a restored packet is not used again)
- reset, the register ring, the error counters and the reserved command code
- groups of four lanes and more than two preempts in a run
- interlock on primitives of fewer than two quads, where it changes nothing

Pipeline model
--------------

One rule is one clock cycle. It takes the partners' inputs for the cycle as
rule parameters (the rasterizer idles, sends a group of one or two lanes,
sends the ack, or both, takes the offer or not, dispatch returns a credit or
not, one retire tag comes back or none) and computes every register of the
block for the next cycle. The registers follow the plan:

=====================  =========================================================
register               content
=====================  =========================================================
Q                      lanes, walk state and ack at the west port, and whether
                       the group arrived from the cycle after the preempt on
O                      lanes passed to dispatch
delta                  passed lanes, written into the entries one cycle later
walk front             tag, quads passed, partial flag, interlock
FIFO heads             tags of the issued primitives that have not started
entries                allocated, done, started, position, emitted, blended
snapshot               walk state of the last passed group
retire                 one retire tag, decoded in the next cycle
credits                ``disp_credit`` at the east port, ``rast_credit`` at
                       the west port
offer                  slot, record, resume flag, restored flag
halt                   state, cycles since the preempt, ``rast_halt``, held
                       lane latch
=====================  =========================================================

A group at the port in cycle t is decided in cycle t+1 and reaches dispatch
in cycle t+2, and a credit takes two cycles from port to port. Groups from the
cycle after the preempt on are halted. ``rast_halt`` rises in cycle p+3 in the
base revision. In the ECO revision it rises in the cycle after the held latch
is set or the walk-front register stops holding a partial interlocked
primitive, and never before p+3, so a group with a held lane in cycle t
raises it in cycle t+3. A slot is freed in the decode
stage from its updated counts. The save and the restore are single steps.
Primitives and their sizes are drawn at reset.

The model runs in three configurations:

=============  ======  =====  =====  ======  ======  =========  ========
run            lanes   FIFO   slots  prims   quads   credits    preempts
                       heads
=============  ======  =====  =====  ======  ======  =========  ========
base           2       2      2      3       0 to 3  2          1
ECO            2       2      2      3       0 to 3  2          1
wide           4       4      4      4       0 or 1  2          1
=============  ======  =====  =====  ======  ======  =========  ========

Four lanes with primitives of up to three quads did not finish in five
minutes, so the base and ECO runs use two lanes and two FIFO heads. The wide
run keeps four lanes and four heads for the order check (groups with two,
three and four starts), with primitives that fit in one lane.

The model checks:

- the k-th passed start in a group carries the tag at FIFO head+k and a
  continuing lane the tag and a later quad of the primitive before it, so
  every passed lane passes the consistency check (no false error)
- a lane with zero coverage is a whole primitive, reaches no dispatch, and a
  group with no lane reaching dispatch returns a credit
- the rasterizer's credits, both credit registers, groups in Q and O and
  groups held by dispatch add up to 2
- a slot is allocated only when free, appears once in the FIFO or as the
  walk front, and every allocated slot has a place (walk front, FIFO, offer,
  pending delta or done)
- emitted plus the pending delta equals the passed lanes with nonzero
  coverage, for every allocated slot
- the snapshot equals the walk front, and the link's walk state matches the
  last passed lane
- at the save, every entry is drained, the entries are the oldest records
  with the positions and emitted counts of the quads that passed, and the
  walk front's entry write has landed
- after the restore no quad is lost or repeated
- every preemption ends (liveness)

The model leaves out:

- the restore stream, setup and queue latency (records wait in the queue
  from reset), and front-end refusals, which the message model covers
- a second preempt, so a preempt in RESUME is checked by the message model
  only
- separate shade and blend tags (the two tags of a quad return together, one
  a cycle, oldest primitive first)
- varied timing after the ack, where dispatch returns its credits and the tags
  come back at once, because only counts change then
- in the ECO runs, two-quad primitives without interlock, which the base
  run covers

In the ECO run, covers make sure that a group passes in part, that a group
passed in HALT leaves its primitive partial and loads the snapshot, and that
the held latch raises ``rast_halt``.

ECO revision in the models
--------------------------

Both models follow the ECO rule of the interface note. In HALT, while
``rast_halt`` is low, the held latch is clear and the walk front holds a
partial primitive whose interlock bit is set, lane 0 passes if it lies in the
walk front's tile, and every later lane passes if the lane before it passed
and is not ``last``. The interlock bits of the lanes being decided are not
read. The latch is set by a valid lane held while ``rast_halt`` is low and by
a good restore. It is cleared by a group that passes in RUN or RESUME and when
the block enters EMPTY. Once risen, ``rast_halt`` stays high until start or
restore. The message model raises it at any step after the latch is set or
the walk front stops holding a partial interlocked primitive.

The models count tiles along each primitive's own walk, so a quad can only be
compared with the tile of its own primitive. Wherever the tile is open, both
models assert that lane 0 is the walk front's next quad, which holds for a
rasterizer that keeps the walk order. Both rasterizers send contiguous lanes,
so a lane above an invalid lane is left to the testbench.

Results
-------

Measured with ``make model`` on four threads, rumur 2025.02.02. The times
are rumur's own and include the liveness proof, which runs on one thread.

==============  ==========  ============  ======  ======
run             states      rules fired   time    result
==============  ==========  ============  ======  ======
messages        1,070,319   4,755,514     19 s    pass
messages, ECO   3,003,717   13,267,639    50 s    pass
pipeline        612,307     2,142,340     63 s    pass
pipeline, ECO   1,544,401   5,704,698     167 s   pass
pipeline, wide  118,375     490,783       23 s    pass
==============  ==========  ============  ======  ======

The whole target, with generation and compilation, took 6 min 53 s. The
five-minute limit applies to each run. With other jobs on the machine,
repeated runs differed by up to 20% in time and not at all in states. The
base and wide runs reach the same states and fire the same rules as before
the ECO rule was settled, so the change left the base revision alone.

To see that the checks bite, we ran the models with faults put in by hand,
and each was caught:

=============================================  ===========================================
fault                                          caught by
=============================================  ===========================================
no own credit for a group of an empty          credit invariant (both models)
primitive
emitted counts an empty primitive's lane       drain never ends (messages), emitted
                                               invariant (pipeline)
setup taken in EMPTY and RESTORE               EMPTY invariant
snapshot kept when a group ends its primitive  save check
DRAIN entered without the ack                  ack outside a halt
slot freed at walk done without blend tags     retire tag on a free slot
first restored offer without resume data       offer away from the scoreboard position
starts checked against the FIFO head alone     consistency error on a start
held latch never set (ECO)                     lane 0 of another primitive in an open tile
                                               (both models)
=============================================  ===========================================

The latch fault ran on ECO copies of both models with every set of the latch
removed. An interlocked primitive was held at its tile boundary, the tile
stayed open, and the next primitive's first lane came to the decision
(message model after 370,296 states, pipeline model after 18,163).

Findings and decisions
----------------------

The models found four faults in the rules as written, and we fixed each with
a decision. They also settled two points that the specification leaves
open.

1. ECO halt in RESUME. After a restore the walk front holds the partial
   interlocked primitive before the rasterizer has it again. A preempt in
   RESUME before its offer is taken stops issue, so no lane of it can be
   held and ``rast_halt`` never rises, and HALT does not end (message model,
   ECO). We first decided that the walk front counts as a partial
   interlocked primitive for ``rast_halt`` only once the rasterizer has taken
   its record after the restore. The settled rule sets the held latch on a
   good restore instead and clears it only when a group passes in RUN or
   RESUME, so a preempt before the resumed walk's first group halts at once,
   whether the resume offer was taken or not.

2. ECO held lane. A primitive A without interlock is partial at the preempt,
   and its next lane is held. The walk-front register still shows A as
   partial, so the first lane of the next primitive B counts as continuing
   by position. When B is interlocked and its first quad lies in A's tile,
   B's lane passes while A's remaining quads are held, which gives a
   consistency error and a wrong save (pipeline model, ECO). We decided that
   once a lane is held, all later lanes are held until EMPTY. This latch is
   the ECO's one new flop. The settled rule also reads the walk front's
   interlock bit in place of the lane's own, which holds B here by itself
   because A has none. The latch still guards an interlocked primitive held
   at its tile boundary (see the last testbench case).

3. Unpacked dispatch lanes. A group whose lane 0 is an empty primitive and
   whose lane 1 is a covered quad reaches ``disp_quad_data`` with lane 0 all
   zero. A dispatch that counts a group by lane 0, as the rasterizer side
   does, loses the credit (pipeline model). We decided that lanes stay in
   place and that dispatch counts a cycle with any valid lane as one group.
   The interface note must say so for ``disp_quad_data``.

4. Withdrawn restored offer. The interface note frees the slot of every
   withdrawn offer. Applied to the resume offer in RESUME, the partial
   primitive's entry is lost while the snapshot keeps its walk state, and
   the next save fails its check (message model). A restored offer further
   back would also leave restored entries behind an unissued record. We
   decided that only a fresh offer frees its slot. A withdrawn restored
   offer keeps its slot and entry and is saved as an entry again. The RTL
   already does this.

5. The snapshot register keeps the restored walk state until a group
   passes, so a preempt in RESUME before the resumed walk's first group saves
   the same walk state again. The allocated slots at the end of DRAIN are the
   issued primitives whose walk is not done together with the restored slots
   not yet offered again.

6. DRAIN's wait for the delayed entry write never holds the drain up. No
   lane passes once ``rast_halt`` is high, and the ack is sampled at least a
   cycle after the last passed lane's entry write has landed. The wait stays
   as a guard. The pipeline model passes with it and without it.

The other unexpected messages were never reached. Groups in EMPTY, DRAIN,
SAVE or RESTORE, an ack outside HALT and retire tags on free slots do not
occur with partners that keep the interface rules. The RTL's handling of
them (held and credited back, ignored, counted in ``ERR_TAG``) therefore
matters only for partners that break the rules.

Cases for the testbench
-----------------------

Each counterexample above becomes a testbench case. The last two cases come
from faults put in by hand and guard rules that the specification already
states.

Preempt in RESUME before the resumed primitive is offered (ECO). Walk an
interlocked primitive of at least two tiles and preempt after its first
quad, so that the save holds it as the partial primitive with a second,
unstarted entry behind it. Restore, and send the next preempt in the first
cycle that ``fe_cmd_ready`` allows, with ``rast_prim_ready`` low. Expected:
``rast_halt`` rises in cycle p+3, no offer is taken, the ack ends HALT and the
preempt is answered with status 0. The new packet equals the restored one
(records, entries in order, started on the first, header bit 40, snapshot).
A second restore resumes the walk at the saved quad, and every quad reaches
dispatch once. In a second run the rasterizer takes the resume offer in cycle
p+2. Expected: the same, except that the offer is taken and not withdrawn,
and every group of the primitive that the rasterizer sends before it stops is
held.

Empty primitive ahead of a covered quad in one group. Send a primitive with
no covered quad and a primitive with covered quads so that one group carries
the empty lane in lane 0 and a covered quad in lane 1, then repeat it more
times than dispatch has credits. Expected: two cycles later
``disp_quad_data`` has lane 0 all zero and lane 1 unchanged, no own credit
appears on ``rast_credit`` for the group, the dispatch model counts one
group and returns one credit for it, the link does not stall, and the empty
primitive's slot is free again.

Held primitive followed by an interlocked one (ECO). Walk a primitive A
without interlock and preempt after some of its quads have passed. Let the
rasterizer send A's remaining quads and then the first quad of an
interlocked primitive B in the same tile as A's last passed quad, in lane 0
of a later group, before it stops its walk for ``rast_halt``. Expected: every lane from A's
first held lane on is held, B's lane included, ``ERR_WALK`` stays 0, and the
save holds A as the partial primitive at its last passed quad with B as an
unstarted entry.

Withdrawn restored offer. Save a context with a partial primitive and at
least two entries, and restore it. Hold ``rast_prim_ready`` low so that the
resume offer waits at the port, and preempt. Expected: the offer is withdrawn
when ``rast_halt`` rises, ``FREE_SLOTS`` does not change, and the new packet
equals the restored one. A fresh offer withdrawn in RUN in the same way
returns its slot and is saved as an unissued record.

Interlocked primitive ending inside its tile (ECO). Preempt while the walk
front holds an interlocked primitive whose remaining quads lie in the current
tile, with no other primitive in the queue or at the rasterizer. Expected:
the remaining quads pass, ``rast_halt`` rises in the cycle after the walk
front stops holding the primitive, and the save holds no partial primitive.
A version of the model that decided ``rast_halt`` only at the command waited
here without end.

Interlocked primitive held at its tile boundary (ECO). Preempt while the walk
front holds an interlocked primitive A whose remaining quads lie in the next
tile and fit in one group. Send them in cycle p+1, and the first quad of a
primitive B, in A's previous tile, on lane 0 of a group in cycle p+2.
Expected: both groups are held, ``rast_halt`` rises in cycle p+4,
``ERR_WALK`` stays 0, and the save holds A as the partial primitive at its
last passed quad, with B as an unstarted entry. With the held latch never
set, B's lane met A's open tile in both models.
