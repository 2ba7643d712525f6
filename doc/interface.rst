Utrecht-RPC interface
=====================

Utrecht-RPC sits in one raster engine between setup, the rasterizer, shader
dispatch and the memory hub. It queues primitives from setup, hands each one
to the rasterizer with a scoreboard tag, passes the rasterizer's quads on to
shader dispatch and counts every quad through shading and blending. On a
preemption request it stops the quad stream at a quad boundary, records where
the walk stood, waits for shading and blending to finish, and streams its
state to the memory hub. A restore streams the state back, and the rasterizer
resumes the walk at the next quad.

This note gives what is seen at the ports and at the registers, fully enough
to verify the block from. Cycle numbers count rising edges of ``core_clk``. A
signal "in cycle t" is its value sampled at the rising edge that ends cycle t.
A transfer on a valid/ready pair happens in a cycle in which both are high.

Parameters
----------

==================  =======  =====================================================
name                value    meaning
==================  =======  =====================================================
``SB_ENTRIES``      61       primitives allowed between the rasterizer's accept
                             and their last blend tag at full rate
``SB_HOLD``         6        cycles a slot is held inside the block (K in the plan)
``SB_SLOTS``        67       scoreboard slots, ``SB_ENTRIES + SB_HOLD``
``QUEUE_DEPTH``     128      primitive records in the queue
==================  =======  =====================================================

Ports
-----

Every output comes from a register, through at most one gate that forces it
to its reset value while its domain is in reset (see Reset). Every data and
valid input goes straight into a register, except the ring words, which
pass through the ring node's forwarding logic into its output register.

=======================  ===  =====  =============================================
port                     dir  width  use
=======================  ===  =====  =============================================
``core_clk``             in   1      core clock, 1.111 ns
``core_rst_n``           in   1      core reset, active low, asynchronous assert
``ring_clk``             in   1      register ring clock, 4.0 ns, asynchronous
``ring_rst_n``           in   1      ring reset, active low, asynchronous assert
``setup_valid``          in   1      setup offers a primitive record
``setup_data``           in   512    primitive record
``setup_ready``          out  1      the block can take a record
``rast_prim_valid``      out  1      the block offers a primitive to the rasterizer
``rast_prim_data``       out  512    primitive record, unchanged from setup
``rast_prim_tag``        out  8      scoreboard slot of the primitive
``rast_prim_resume``     out  1      the primitive is resumed from ``rast_resume_data``
``rast_resume_data``     out  128    saved walk state, zero when not resumed
``rast_prim_ready``      in   1      the rasterizer takes the primitive
``rast_quad_data``       in   200    four quad lanes
``rast_walk_data``       in   128    walk state after the group on ``rast_quad_data``
``rast_halt``            out  1      the rasterizer must stop its walk
``rast_halt_ack``        in   1      the rasterizer has sent its last group
``rast_credit``          out  2      group credits returned to the rasterizer
``disp_quad_data``       out  200    four quad lanes to shader dispatch
``disp_credit``          in   1      dispatch grants one group credit
``ret_shade_valid``      in   4      shade retire tags valid
``ret_shade_tag``        in   32     four shade retire tags
``ret_blend_valid``      in   4      blend retire tags valid
``ret_blend_tag``        in   32     four blend retire tags
``hub_tx_tvalid``        out  1      save stream, AXI4-Stream
``hub_tx_tdata``         out  128
``hub_tx_tlast``         out  1
``hub_tx_tready``        in   1
``hub_rx_tvalid``        in   1      restore stream, AXI4-Stream
``hub_rx_tdata``         in   128
``hub_rx_tlast``         in   1
``hub_rx_tready``        out  1
``fe_cmd_valid``         in   1      front-end command
``fe_cmd``               in   2      1 preempt, 2 restore, 3 start, 0 reserved
``fe_cmd_ready``         out  1
``fe_done_valid``        out  1      one-cycle response to a command
``fe_done_status``       out  2      0 done, 1 refused, 2 malformed restore stream
``ring_in_valid``        in   1      ring word in, on ``ring_clk``
``ring_in_data``         in   32
``ring_out_valid``       out  1      ring word out, on ``ring_clk``
``ring_out_data``        out  32
``scan_en``              in   1      scan shift enable, 0 in functional mode
``scan_in``              in   16     scan chain inputs
``scan_out``             out  16     scan chain outputs
=======================  ===  =====  =============================================

``rast_prim_ready`` and ``hub_tx_tready`` are used in the cycle they arrive,
to advance the output registers, as valid/ready requires. The scan ports carry
no function in RTL. ``scan_out`` is tied low there, and the chains are
inserted in the layout.

Formats
-------

A primitive record is 512 bits. The block does not read it. The rasterizer
copies the record's rasterizer-ordered-view bit into the ``interlock`` field
of every lane of that primitive.

A quad lane is 50 bits. Lane i of ``rast_quad_data`` and ``disp_quad_data``
occupies bits 50i+49 to 50i.

==========  ========  ====================================================
field       bits      meaning
==========  ========  ====================================================
valid       0         the lane carries a quad
last        1         last quad of its primitive
interlock   2         the primitive waits on the rasterizer-ordered-view
                      interlock (used by the ECO revision only)
tag         10:3      scoreboard slot of the primitive
x           22:11     quad x, in quads
y           34:23     quad y, in quads
coverage    38:35     covered pixels of the quad
payload     49:39     passed unchanged
==========  ========  ====================================================

The walk state on ``rast_walk_data`` and ``rast_resume_data`` is 128 bits:
tag in bits 7:0, x of the next quad the walk will visit in 19:8, y in 31:20,
and the three edge-function values there in 63:32, 95:64 and 127:96. The block
only stores and returns it.

Walk order
----------

The rasterizer walks primitives one at a time in the order it took them.
Inside a primitive it walks 8x8-pixel tiles (4x4 quads) in raster order over
the bounding box, and quads in raster order inside the tile, and sends covered
quads only. The walk key of a quad is ``{y[11:2], x[11:2], y[1:0], x[1:0]}``,
so quads of one primitive come with strictly rising keys. Two quads are in the
same tile when bits 23:4 of their keys are equal.

A group is a cycle in which lane 0 of ``rast_quad_data`` is valid. Valid lanes
are contiguous from lane 0. A lane above an invalid lane is ignored. A group
may hold quads of several primitives, but the lanes of one primitive in a
group never span two tiles. A primitive with no covered quad sends exactly
one lane, with ``last`` set and zero coverage.

``rast_walk_data`` is sampled in every group. It describes the walk after the
group's last lane.

Normal operation
----------------

Setup
~~~~~

A record is taken in every cycle with ``setup_valid`` and ``setup_ready``
high. The block raises ``setup_ready`` only in the states RUN and RESUME and
only when it can store the record. Every record that setup transferred
belongs to the current context and is either issued to the rasterizer or
saved. A record taken in cycle t can be offered to the rasterizer from cycle
t+4 when the queue was empty.

Rasterizer, primitives
~~~~~~~~~~~~~~~~~~~~~~

Records are offered in the order setup gave them. While ``rast_prim_valid`` is
high and no transfer happens, the offer (valid, data, tag, resume and resume
data) stays unchanged, with one exception: the offer is withdrawn, and
``rast_prim_valid`` falls, in the cycle in which ``rast_halt`` rises.
``rast_prim_valid`` is low whenever ``rast_halt`` is high.

The tag is a free scoreboard slot, allocated when the record is moved towards
the port. Which free slot is chosen is not specified. A slot is never
allocated a second time before it is freed. ``rast_prim_resume`` is set on the
first primitive offered after a restore whose snapshot holds a partial
primitive, and ``rast_resume_data`` then carries the saved walk state. On every
other offer both are zero.

Quads and the decision
~~~~~~~~~~~~~~~~~~~~~~

A group on ``rast_quad_data`` in cycle t reaches ``disp_quad_data`` in cycle
t+2. Each lane is either passed or held. A passed lane with nonzero coverage
appears on the same lane of ``disp_quad_data`` with every field unchanged. A
held lane, a passed lane with zero coverage and an unused lane appear with
all 50 bits zero. ``disp_quad_data`` is all zero in a cycle two cycles after
a cycle with no group.

Lanes pass in the states RUN and RESUME, and in HALT until the halt takes
effect. In the base revision a group passes or is held as a whole: every
group at the port from cycle p+1 on is held, where cycle p carried the
preempt command's transfer, and every earlier group passes. In every other
state every group is held.

The consistency check runs on every passed lane. A lane continues the
primitive before it if it is not lane 0 and the lane to its left is not
``last``, or if it is lane 0 and the walk front holds a partial primitive (a
primitive of which some lane passed and whose ``last`` lane has not). Any
other lane starts a primitive. A continuing lane must carry the tag of the
primitive it continues and a walk key above that of the quad before it in
that primitive. The k-th starting lane in a group (k from 0) must carry the
k-th oldest tag among the issued primitives that have not started, and there
must be such a primitive. A lane with zero coverage must be a starting lane
with ``last`` set. A group in which any passed lane fails is counted once in
``ERR_WALK`` and is passed as it is. The scoreboard is then updated with the
expected tags, and a starting lane for which no primitive is left updates no
slot.

For every passed lane, in issue order:

- its slot's emitted count rises by one if its coverage is nonzero;
- its slot's walk position becomes the lane's x and y;
- its slot's walk is done if the lane is ``last``, and the primitive's queue
  record is then released.

Credits
~~~~~~~

``rast_credit`` in cycle t+2 is the sum of ``disp_credit`` in cycle t and one
if a group in cycle t had no lane reaching dispatch (every lane held, or every
passed lane with zero coverage). It is therefore 0, 1 or 2, and holds in
every state outside reset. Lanes on ``disp_quad_data`` are not packed, so
dispatch must count every cycle with any valid lane as one group. The block holds no quad buffer and keeps no credit
count of its own.

Retire tags
~~~~~~~~~~~

Each valid lane of ``ret_shade_valid``/``ret_shade_tag`` (tag i in bits
8i+7 to 8i) adds one to the shaded count of that slot, and each valid lane of
the blend pair adds one to the blended count. Several tags for one slot in one
cycle all count. A tag whose slot is not allocated, including any value of
``SB_SLOTS`` or more, is counted in ``ERR_TAG`` (once for each tag) and
ignored. A slot is freed when its walk is done and its blended count equals
its emitted count, whatever its shaded count. A primitive with no covered
quad is therefore freed as soon as its ``last`` lane passes. Counts are 16
bits and wrap.

Throughput
~~~~~~~~~~

The block passes four quads and one primitive in every cycle while the
rasterizer sends full groups, dispatch credits cover the round trip (see
``doc/integration.rst``), and no more than ``SB_ENTRIES`` primitives lie
between the rasterizer's accept and their last blend tag (a primitive counts
from the cycle of its accept through the cycle of its last blend tag).

Preemption
----------

Commands
~~~~~~~~

A command is taken in a cycle with ``fe_cmd_valid`` and ``fe_cmd_ready`` high.
``fe_cmd_ready`` is low from the cycle after the transfer through the cycle
of the command's response. It is high in the cycle after the response, and
then in every other cycle while no command is open. Each command gets exactly
one response: a cycle with ``fe_done_valid`` high and its status.

=========  ===============  ==========================================  ======
command    allowed in       effect                                      status
=========  ===============  ==========================================  ======
preempt    RUN, RESUME      halt, drain, save, then EMPTY; the           0
                            response follows the save's last beat
restore    EMPTY            load the stream, then RESUME; the            0, 2
                            response follows the last beat's check
start      EMPTY            RUN with an empty context                    0
any        other states     none                                         1
reserved   any state        none                                         1
=========  ===============  ==========================================  ======

The block leaves reset in EMPTY. A refused command is answered within four
cycles and changes nothing but ``ERR_CMD``. A start is answered, and
``rast_halt`` falls, in cycle p+2, where cycle p carries its transfer. A
preempt is answered two cycles after the transfer of the save's last beat,
and a restore six cycles after the transfer of its ``hub_rx_tlast`` beat,
whatever its status.

States
~~~~~~

======  =========  ===================================================
code    state      meaning
======  =========  ===================================================
0       EMPTY      no context: queue, skid, scoreboard and lane stages
                   empty, ``setup_ready`` low, ``rast_halt`` high
1       RUN        normal operation
2       HALT       issue stopped, quads held from the halt on, waiting
                   for ``rast_halt_ack``
3       DRAIN      waiting for shading and blending to finish
4       SAVE       streaming the state to the hub
5       RESTORE    taking the state from the hub
6       RESUME     as RUN, while restored primitives are re-issued
======  =========  ===================================================

Halt
~~~~

Let cycle p carry a preempt's transfer. Then:

- ``setup_ready`` is low from cycle p+2, so records taken up to cycle p+1
  belong to the saved context;
- no new record moves towards the rasterizer port after cycle p+1, but an
  offer already at the port stays until ``rast_halt`` rises. A primitive is
  issued when the rasterizer takes it. A withdrawn offer of a fresh record is
  not issued, so its slot is freed and its record is saved as an unissued
  record. A withdrawn re-offer of a restored record keeps its slot and its
  saved entry;
- groups from cycle p+1 on are held and credited back;
- ``rast_halt`` rises in cycle p+3, and ``rast_prim_valid`` is low from then.

On ``rast_halt`` the rasterizer stops its walk, drops every primitive that it
holds, and raises ``rast_halt_ack`` for one cycle, in the cycle of its last
group or later. It takes no primitive while ``rast_halt`` is high. An ack in
any other state, or before ``rast_halt`` rose, is ignored.

The snapshot is the walk state of the last passed group, if that group's last
passed lane was not ``last``. Otherwise the snapshot holds no partial
primitive.

After the ack the block enters DRAIN. It leaves DRAIN when no group and no
retire tag is left in its pipelines and every allocated slot has shaded and
blended counts equal to its emitted count. The allocated slots are then
exactly the issued primitives whose walk is not done and the restored
primitives not yet offered again.

ECO revision
~~~~~~~~~~~~

In the ECO revision a primitive whose lanes carry ``interlock`` halts only at
an 8x8 tile boundary, and every other primitive still halts at the next quad
boundary. Only the pass decision in HALT and the rise of ``rast_halt``
change. Ports, formats, the save stream, the restore and all other rules of
this note stay as they are, and a link on which no lane carries
``interlock`` sees exactly the base revision.

Let cycle p carry a preempt's transfer. Groups up to cycle p are decided as
in RUN. A group on ``rast_quad_data`` in cycle t, with t from p+1 on, is
decided in cycle t+1 against the walk front that the groups before it left.
Its lane i passes if all of the following hold, and is held otherwise:

- ``rast_halt`` is low in cycle t+1.
- The walk front holds a partial primitive whose ``interlock`` bit is set,
  and the held latch is clear in cycle t+1.
- Lane 0 lies in the same tile as the walk front's last passed quad.
- Lanes 0 to i are valid, and none of lanes 0 to i-1 is ``last``.

The passed lanes of a group are therefore a prefix of it. They all continue
the walk front's primitive inside its current tile, up to and including its
``last`` lane, so no primitive starts in HALT. The primitive's ``interlock``
bit is the one that its last passed lane carried, or the saved entry's bit
after a restore. The ``interlock`` bits of the lanes being decided are not
looked at. A lane above an invalid lane is ignored as in the base revision.
It is neither passed nor held and never sets the latch.

Passed and held lanes are then treated as in the base revision. The
consistency check runs on exactly the passed lanes. Passed lanes update the
scoreboard and the walk front and are sent on, and they take part in the
snapshot rule below. Held lanes appear as zero on ``disp_quad_data``, and a
group with no lane reaching dispatch returns its own credit.

The rasterizer must keep the group rule of the walk order for interlocked
primitives: the lanes of one primitive in a group never span two tiles. The
decision compares only lane 0 with the walk front's tile, because the later
lanes that it passes belong to the same primitive and therefore lie in lane
0's tile. This keeps one tile compare in the decision, which is its slowest
term. If a rasterizer breaks the rule, the quads of the next tile that share
a group with quads of the current one pass too, and the primitive can be
saved inside a tile that it has begun. The block does not detect this. The
save and the restore stay consistent, but the interlock no longer halts at a
tile boundary.

The held latch is one flag in the block. It changes at the end of the cycle
of its event, so a decision sees it from the next cycle on.

====================================================  =========
event                                                 latch
====================================================  =========
a valid lane is held while ``rast_halt`` is low       set
a good restore, before the block enters RESUME        set
a group passes in RUN or RESUME (up to cycle p in a   cleared
halt)
the block enters EMPTY, or the core is reset          cleared
====================================================  =========

A lane can be held with ``rast_halt`` low only in HALT, and the latch is
never cleared in HALT. Once a lane has been held, no later lane passes in
that halt, so a lane that follows a held lane never passes as its
continuation, even where its tag and position would make it one. After a
restore the latch stays set until the first group passes in RESUME. Until
the rasterizer has taken the resume offer it holds no walk that it could
continue, and a partial interlocked primitive saved by this revision
already sits at a tile boundary. A preempt before that first group
therefore halts at once and saves the primitive as it was restored.

``rast_halt`` rises in cycle c+1, where c is the first cycle from p+2 on in
which the walk front holds no partial interlocked primitive or the latch is
set. It then stays high until start or a good restore, whatever the latch
and the walk front do. At the ports this gives:

- cycle p+3 if, after the groups up to cycle p, the walk front holds no
  partial interlocked primitive, or holds a restored one of which no group
  has passed in RESUME;
- otherwise cycle t+3, where t is the first cycle from p+1 on whose group
  has a held lane or passes the primitive's ``last`` lane.

An interlocked halt is bounded in quads, not in time. After the preempt at
most the 15 quads left in the walk front's tile can pass, and they fill at
most four groups. When the rasterizer sends a group in every cycle from p+1
and fills each one as far as the tile allows, the group with the held or
the ``last`` lane arrives by cycle p+5 and ``rast_halt`` rises by cycle p+8.
Otherwise ``rast_halt`` rises three cycles after that group, however long
the rasterizer takes to send it. A thin primitive whose next covered quad
lies several tiles on can keep the block in HALT for as long as the
rasterizer walks the empty tiles between. The block has no time-out of its
own. Everything else in the halt follows the base rules. The offer at the
port stays until ``rast_halt`` rises and can be taken until then, and a
primitive taken in that window is issued and is saved as an issued
primitive that has not started. The ack is taken only after ``rast_halt``
has risen.

The snapshot rule is unchanged, and groups passed in HALT take part in it.
The snapshot is the walk state of the last group with a passed lane, if
that group's last passed lane is not ``last``. A group that passes in part
ends its passed lanes with a ``last`` lane, because the prefix stops only
after a ``last`` lane or at the end of the valid lanes. It leaves the walk
front with no partial primitive, and the save header marks none (bit 40
follows the walk front), whatever the snapshot register still holds. When
an interlocked primitive is left partial, its last passed group ends with
its last covered quad in the tile. The save holds the primitive as the
partial entry at its last passed quad, with that group's walk state as the
snapshot. After a restore the rasterizer resumes the walk there, and the
primitive's next covered quad lies in the next tile. With a rasterizer that
keeps the walk order, an interlocked primitive therefore never sends a quad
in a tile that it had begun before the preempt.

A core reset in a halt acts as in the base revision. The latch clears with
the rest of the block, ``rast_halt`` is high from the assertion, and the
block leaves reset in EMPTY with nothing saved. A group whose passed lanes
fail the consistency check is counted in ``ERR_WALK`` and passed as it is.
A lane in the walk front's tile therefore passes by its position, whatever
its tag, and the scoreboard takes the expected tag. An ack before
``rast_halt`` rises and a second preempt are handled as in the base
revision (ignored, and refused).

Worked cases, with A an interlocked primitive, P a primitive without
interlock and t the cycle of the group named:

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - case
     - lanes and ``rast_halt``
     - save
   * - A partial at the preempt, group A, A (``last``), B, B for any B, with
       A's lanes in the walk front's tile
     - lanes 0 and 1 pass, 2 and 3 held, ``rast_halt`` in t+3
     - no partial primitive (header bit 40 clear), B an unstarted entry
   * - A partial, group A (``last``), P, P, P, with A's lane in the walk
       front's tile
     - lane 0 passes, lanes 1 to 3 held, ``rast_halt`` in t+3
     - no partial primitive, P an unstarted entry
   * - P partial, group P, P (``last``), A, A
     - all held, ``rast_halt`` in p+3
     - P partial at its last passed quad
   * - A partial with its ``last`` quad in the current tile and nothing
       behind it
     - A's quads pass, ``rast_halt`` in t+3 for the group with A's ``last``
     - no partial primitive
   * - A partial, the preempt falls on a tile boundary (A's next quad is the
       first of the next tile)
     - A's next group is held, ``rast_halt`` in t+3, which is p+4 when that
       group comes in p+1
     - A partial, snapshot from the last group before the preempt
   * - A partial, A's group in p+1 passes, its group in p+2 starts the next
       tile
     - p+1 passes and loads the snapshot, p+2 held, ``rast_halt`` in p+5
     - A partial at its last quad of p+1, snapshot from the group in p+1
   * - A ends with a group in cycle t, P starts in cycle t+1
     - P's lanes held, ``rast_halt`` in t+3
     - no partial primitive, P an unstarted entry
   * - P partial at the preempt, then P's remaining quads and an
       interlocked B whose first quad lies in P's tile, on lane 0 of a later
       group
     - all held, B included, ``rast_halt`` in p+3, ``ERR_WALK`` stays 0
     - P partial at its last passed quad, B an unstarted entry
   * - A's next quad in the next tile is held, then B on lane 0 of a later
       group in A's old tile
     - both held by the latch
     - A partial
   * - preempt in RESUME, restored A partial, resume offer never taken
     - ``rast_halt`` in p+3, offer withdrawn, ``FREE_SLOTS`` unchanged
     - equal to the restored packet when setup sent nothing in RESUME
   * - preempt in RESUME, restored A partial, resume offer taken in cycle
       p+2 (no group of A passed in RESUME)
     - ``rast_halt`` in p+3, A's groups held by the latch, nothing withdrawn
     - equal to the restored packet when setup sent nothing in RESUME
   * - preempt in RESUME after A's first group passed in RESUME, with A's
       lanes in the walk front's tile
     - as in RUN, A runs on to the end of the tile that it began in RESUME
     - A partial at that tile's boundary, or no partial primitive
   * - restore of a save that left A partial at a tile boundary
     - resume offer carries the snapshot, the first group continues A in
       the next tile, passes the check and clears the latch
     - every quad of A reaches dispatch once over the two contexts
   * - core reset while A runs on in HALT
     - outputs forced at the assertion, EMPTY after the release, latch clear
     - none

Metal revision
~~~~~~~~~~~~~~

The metal revision changes only the error counters and the low bits of
``ID``. It is made in the metal and via layers of a layout that carries
spare cells, from either the base or the ECO revision, and everything else
stays as in the revision that it starts from.

An access to ``ERR_TAG``, ``ERR_WALK``, ``ERR_STREAM`` or ``ERR_CMD`` that
reaches the core domain clears the counter, whether it reads or writes. A
read returns the count as it stood before that cycle, and the counter is
cleared in the same core cycle. The events of that cycle are kept, so after
the cycle the counter holds them: the number of tag errors of the cycle for
``ERR_TAG`` (up to eight), and 1 or 0 for the others. Saturation at 16'hFFFF
is unchanged, and the clear applies to a saturated counter too.

For verification, let access k of one counter reach the core domain in
cycle a(k), and let E(k) be the number of its events counted in cycles
a(k-1)+1 to a(k)-1, with a(0) the last reset. A read k returns the smaller
of 16'hFFFF and the events counted in cycle a(k-1) plus E(k). A write
returns the data written and clears the counter in the same way, so the
events that it clears are never returned, and neither are those of a read
whose response is lost. Every other event is returned by exactly one read
while the counter stays below 16'hFFFF. An event is counted a few core
cycles after it shows at the ports, and an access reaches the core domain a
few core cycles after the ring node takes the request, so an event within
four core cycles of the take is returned by that read or by the next: the
order is free, and only the sum is fixed.

- A read that the ring node answers with code 1 or 2 never reaches the core
  domain and clears nothing.
- A read that has reached the core domain clears the counter even if its
  response is lost. A ring reset that drops the response, or a core reset
  that turns it into code 2, leaves the counter cleared (the core reset
  clears it anyway).
- An access to any other register clears nothing.

Bits 3:0 of ``ID`` give the metal revision. They read 0 in the base and the
ECO revision, so ``ID`` reads 16'h5250 there, and 1 in the metal revision,
where ``ID`` reads 16'h5251. Bits 15:4 and the stream header's magic do not
change. Software that reads ``ID`` therefore knows which counter rule
applies: for a metal revision of 1 a read clears, for 0 only a write does.

Save stream
~~~~~~~~~~~

In SAVE the block sends one packet on the ``hub_tx`` stream, with
``hub_tx_tlast`` on its last beat. It follows the AXI4-Stream rules: once
``hub_tx_tvalid`` is high it stays high with the same data until the
transfer. In steady state the stream runs at one beat every two cycles, and
beats held in the output stage by backpressure can follow each other.

=====  ===============  =======================================================
beat   count            content
=====  ===============  =======================================================
0      1                header
1      4 Q              queue records, oldest first, record bits 128j+127 to
                        128j in beat j of the record
next   S                scoreboard entries in issue order: the partial
                        primitive first, if there is one, then the issued
                        primitives that have not started, oldest first
last   1                snapshot walk state, zero when header bit 40 is
                        clear
=====  ===============  =======================================================

Header fields: bits 15:0 are 16'h5250, bits 23:16 the format version 1, bits
31:24 the record count Q (0 to 128), bits 39:32 the entry count S, bit 40 set
when the snapshot holds a partial primitive, bits 55:48 ``SB_ENTRIES``, all
other bits zero.

Scoreboard entry fields: slot in bits 7:0, started in 8, interlock in 9, x in
21:10, y in 33:22, emitted in 49:34, shaded in 65:50, blended in 81:66, all
other bits zero. Started is set only on the partial primitive's entry. An
entry that has not started carries zero above bit 8, or the fields that a
restore loaded into its slot, with any retire tags counted on the slot since
its allocation or restore added to shaded and blended. The first S records
of the packet are the S primitives of the entries, in the same order.

After the last beat's transfer the block clears queue, skid, scoreboard and
snapshot, sends the preempt's response with status 0, counts it in
``SAVE_COUNT`` and enters EMPTY.

Restore
~~~~~~~

In RESTORE ``hub_rx_tready`` is high in cycles in which the block can store
a beat, and low in every other state. The restore stream runs at up to one
beat every two cycles, through the staging SRAMs. No beat is taken after a
beat with ``hub_rx_tlast``. The packet must have the save format. The block
checks, as the beats come in:

- the header's bits 23:0, ``Q`` of 128 or less, ``S`` of ``Q`` or less and of
  ``SB_SLOTS`` or less, and bit 40 only when ``S`` is 1 or more;
- every entry's slot below ``SB_SLOTS`` and not given twice, started set on
  the first entry exactly when header bit 40 is set, and clear on all others;
- ``hub_rx_tlast`` on the last beat that the header announces, and on no beat
  before it.

Header bits 55:48 and the fields given as zero are not checked.

On a failed check the block takes and drops the beats up to and including
the next ``hub_rx_tlast`` (if it has not seen it), clears everything, counts
the stream in ``ERR_STREAM``, answers the restore with status 2 and returns
to EMPTY.

A good packet refills the queue with the Q records, marks the S slots
allocated with their saved fields (shaded and blended take the saved values)
and loads the snapshot. The block answers the restore with status 0, counts
it in ``RESTORE_COUNT`` and enters RESUME. It then offers the records again
from the oldest. The first S carry the saved slots in packet order, and the
first carries ``rast_prim_resume`` and the snapshot when header bit 40 was
set. Later records get free slots. The walk front holds the partial
primitive, so the rasterizer's first group after the resume continues it.
When the last restored slot has been offered and taken, the block enters
RUN, at once when S is 0. A preempt in RESUME is taken as in RUN.

Start
~~~~~

A start in EMPTY answers with status 0 and enters RUN. ``rast_halt`` falls
in the same cycle as the state changes, and ``setup_ready`` rises one cycle
later. After a good restore ``rast_halt`` likewise falls in the cycle in
which the state becomes RESUME.

Register ring
-------------

The ring runs on ``ring_clk``. A ring word is valid in every ``ring_clk``
cycle with ``ring_in_valid`` high, and words go out one ``ring_clk`` cycle
after they come in.

==========  =====  ============================================================
field       bits   meaning
==========  =====  ============================================================
kind        31:30  0 read request, 1 write request, 2 response, 3 error response
hop         29:24  requests: nodes still to pass before the target
address     23:16  register address
data        15:0   write data, read data, or the error code
==========  =====  ============================================================

A node forwards a request whose hop is not zero with hop less one, and every
response unchanged, in the next cycle. It takes a request whose hop is zero.

- If the core domain is in reset as the node sees it, the node answers at
  once, in the slot that the request left, with kind 3 and code 2. The node
  sees the core reset through a two-flop synchronizer on ``ring_clk``, so it
  sees it up to three ``ring_clk`` cycles late at both ends, and requests in
  the first three ``ring_clk`` cycles after the core domain leaves reset can
  still get code 2.
- If an earlier access is still open, it answers at once with kind 3 and code 1.
- Otherwise the access crosses to the core domain. Its response, kind 2 with
  the address and the read data (a write returns the data written), or kind 3
  with code 3 for an unknown address or a write to a read-only register,
  takes the first empty slot (a cycle with ``ring_in_valid`` low) from cycle
  t+4 on, where cycle t carries the take, and goes out in the cycle after
  it. The two synchronizers, with the crossing's paths bounded to one core
  period each, can move this start to cycle t+5. With every slot free the
  response is therefore on ``ring_out`` in cycle t+5, or t+6 at the latest,
  and each word that comes in without a gap from then on delays it by one
  cycle.
- The core domain performs the access at the third rising edge of
  ``core_clk`` after the request reaches it, which is more than two and at
  most four ``core_clk`` periods after the take (the request's path is bounded
  to one core period). A core reset asserted before that edge leaves the
  access unperformed, and the response is kind 3 with code 2. A core reset
  asserted after that edge and before the response goes out gives either the
  access's own response or kind 3 with code 2, and the order is free. The
  own response carries the data that the access read or wrote, never data
  cleared by the reset.

Error codes: 1 busy, 2 core in reset, 3 bad address. A response that the
node creates carries hop 0.

Registers
---------

All registers are 16 bits, in the core domain, and reset to the value shown.
The error counters stop at 16'hFFFF. A write of any value clears an error
counter. In the base and the ECO revision an event in the same cycle as the
clearing write is lost. The metal revision clears on reads too and keeps
that cycle's events (see Metal revision), and its ``ID`` reads 16'h5251.

=======  =================  ====  ======  =========================================
address  name               acc   reset   content
=======  =================  ====  ======  =========================================
8'h00    ``ID``             RO    5250    block identity, bits 3:0 metal
                                          revision (see Metal revision)
8'h01    ``STATE``          RO    0       bits 2:0 state code
8'h02    ``QUEUE_COUNT``    RO    0       records held in the queue, including
                                          issued records whose walk is not done
8'h03    ``FREE_SLOTS``     RO    67      free scoreboard slots
8'h04    ``ERR_TAG``        WC    0       retire tags on unallocated slots
8'h05    ``ERR_WALK``       WC    0       groups that failed the consistency check
8'h06    ``ERR_STREAM``     WC    0       malformed restore packets
8'h07    ``ERR_CMD``        WC    0       refused commands
8'h08    ``SAVE_COUNT``     RO    0       completed saves, wrapping
8'h09    ``RESTORE_COUNT``  RO    0       completed restores, wrapping
8'h0A    ``SCRATCH``        RW    0       no function
8'h0B    ``PARAM``          RO    433D    bits 7:0 ``SB_ENTRIES``, 15:8 ``SB_SLOTS``
=======  =================  ====  ======  =========================================

WC means that a write of any value clears the register. ``QUEUE_COUNT`` and
``FREE_SLOTS`` are sampled when the access reaches the core domain.
``FREE_SLOTS`` then shows the free list of up to two cycles before, and
``QUEUE_COUNT`` follows setup transfers and passed ``last`` lanes at the
ports by up to three cycles. In RESTORE the values of both are not
specified, and from RESUME on they follow the restored context.

Reset
-----

Each domain has its own reset, asserted asynchronously and released through
a two-flop synchronizer clocked by the domain's clock. Each reset must be held
for at least eight ``ring_clk`` cycles (32 ns).

While the core domain is in reset, from the assertion of ``core_rst_n`` until
the second rising edge of ``core_clk`` after its release:

- ``setup_ready``, ``fe_cmd_ready``, ``hub_rx_tready``, ``rast_credit``,
  ``rast_prim_valid``, every lane of ``disp_quad_data``, ``hub_tx_tvalid`` and
  ``fe_done_valid`` are low, and ``rast_halt`` is high, from the assertion on
  without waiting for a clock edge;
- no input transfer is taken, and ``disp_credit``, retire tags, quads and
  ``rast_halt_ack`` are ignored;
- queue, scoreboard, snapshot, state (EMPTY), counters and registers return
  to their reset values;
- the ring node answers requests for this block with code 2, and an open
  access gets code 2 unless the core domain performed it before the reset
  (see Register ring);
- a command that was taken and not yet answered gets no response, and the
  front end must treat it as ended.

While the ring domain is in reset, ``ring_out_valid`` is low, no ring word is
taken or forwarded, and an open access is dropped without a response. The
core side completes its part of the handshake and returns to idle. A write
that the node took before the ring reset was asserted is performed in the
core domain, with its own address and data.

A core reset also resets the link partners, as an integration rule (see
``doc/integration.rst``): dispatch's credit pool, the rasterizer's credits,
primitives and walk state, the shade and blend tags in flight, and both hub
streams. Tags from before the reset would otherwise land on slots that the
new context has allocated.

Requests that meet
------------------

============================================  ====================================
case                                          outcome
============================================  ====================================
retire tag for a slot in the cycle that       free order: the tag is counted on
slot is allocated                             the new primitive or in ``ERR_TAG``
shade and blend tags for one slot in one      all are counted
cycle, or several tags of one kind
preempt in the cycle of a primitive's         the group in cycle p passes and the
``last`` quad (cycle p)                       snapshot holds no partial primitive
setup transfer in cycle p or p+1              taken and saved
restore while setup offers records            ``setup_ready`` is low in EMPTY, so
                                              no record is taken
command during a core reset                   not taken (``fe_cmd_ready`` low)
ring request during a core reset              error response, code 2
core reset during an open ring access         code 2, or the access's own
                                              response if the core domain
                                              performed it first (see Register
                                              ring)
ring request while an access is open          error response, code 1
``disp_credit`` in any state                  forwarded two cycles later
groups in EMPTY, DRAIN, SAVE, RESTORE         held and credited back
error event and clearing write in one cycle   the write wins (base and ECO
                                              revision); the event is kept
                                              (metal revision)
error event and clearing read in one cycle    the read returns the count
                                              before the event, which is
                                              kept (metal revision)
============================================  ====================================
