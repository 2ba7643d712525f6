Utrecht-RPC plan
================

Utrecht-RPC is the mid-draw preemption controller of one raster engine. It
sits between setup, the rasterizer, shader dispatch, the shade and blend
retire paths and the memory hub, and the chip carries twelve of them. In
normal operation it queues primitives, tags each one with a scoreboard slot,
passes the rasterizer's quads on to dispatch and counts every quad through
shading and blending. On a preemption it stops the quads at a quad boundary,
keeps the walk state of the partial primitive, lets shading and blending
finish and streams queue, scoreboard and snapshot to the hub. A restore
brings the context back and the rasterizer continues at the next quad.

The block is one flat level (top ``rpc_top``, sign-off level ``rpc``) in
ASAP7 at 900 MHz, about 50,000 cells with ten SRAMs. The ports, formats,
states, registers and reset behaviour are specified in ``doc/interface.rst``.
These notes cover how the block is built, and derive its main sizes and
margins.

Units
-----

=================  ===========================================================
unit               contents
=================  ===========================================================
``prim_queue``     setup input register, the eight queue SRAM wrappers, write,
                   issue and release pointers, tag allocation from the free
                   list, and the two-entry offer skid (the output register and
                   one refill entry)
``quad_port``      west port registers for the four lanes, the walk state and
                   ``rast_halt_ack``
``halt_unit``      pass-or-hold decision, consistency check, halt control,
                   the four lane pass bits and the snapshot register
``scoreboard``     ``SB_SLOTS`` slots with twelve update ports, the
                   registered walk-front entry, the issue-order tag FIFO with
                   its four oldest tags in registers, free list and drain
                   detection
``retire_port``    east port registers for shade and blend tags and the
                   one-hot decode stage
``dispatch_port``  output lane registers, credit forwarding and recycling
``save_restore``   stream format and checks, the staging FIFO over the two
                   staging SRAM wrappers, reads and writes of queue,
                   scoreboard and snapshot
``preempt_ctrl``   front-end commands, responses and the block state
``ring_node``      ring packet node on ``ring_clk`` and the ring side of the
                   crossing
``reg_file``       control and status registers on ``core_clk`` and the core
                   side of the crossing
=================  ===========================================================

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``queue_ram``, ``stage_ram``, ``clock_gate``, ``sync_bit`` and
``reset_sync``.

Pipeline
--------

Primitive path
~~~~~~~~~~~~~~

A record crosses four registered steps from setup to the rasterizer: the
input register, the SRAM write, the SRAM read and the output register. A
record taken from setup in cycle t is therefore offered in cycle t+4 when the
queue is empty, one cycle inside the five allowed. The queue holds 128
records. A record stays in the queue until its walk is done, not just until it
is issued, so a save always finds the records that a resume needs.

The queue reads at the issue pointer and writes at the write pointer. The two
addresses are equal only when the queue is empty (no read) or full (no
write), and a record is read at the earliest one cycle after it was written,
so the RTL never reads an address in the cycle it is written.

``rast_prim_ready`` and ``hub_tx_tready`` are the only inputs used in the
cycle they arrive. ``rast_prim_ready`` steers the skid and the output
register, a fanout of about 650 enables, within the 651 ps that its 400 ps
external delay leaves after uncertainty and setup.

Quad path
~~~~~~~~~

A group crosses three stages. Q is the port register at the west edge, D is
the decision logic and O is the output register near the east edge. A group
on ``rast_quad_data`` in cycle t is in Q in cycle t+1, decided in D in the same
cycle and on ``disp_quad_data`` in cycle t+2. The O registers take the lane
fields straight from Q and only the four pass bits from the loop. The Q-to-O
path crosses about 125 um of the core in about 650 ps, so no extra stage is
needed.

The passed lanes of each group leave a registered delta (tag, position,
coverage, ``last`` per lane). The delta writes the per-entry position, emitted
count and walk-done bit one cycle later, outside the loop.

Retire path
~~~~~~~~~~~

Shade and blend tags are registered at the east port and decoded one-hot in
the next stage. Each slot then adds up to four shaded and four blended
increments a cycle, and the delta adds up to four emitted. These are the
twelve update ports. A slot whose walk is done is freed from the decode
stage by a bypass compare of its blended count plus the incoming increments
against its emitted count, so freeing does not wait for the count register.

Credits
~~~~~~~

``disp_credit`` is registered at the east port and the sum with the recycled
credit is registered at the west port, so a credit reaches ``rast_credit``
exactly two cycles after it arrives. A group with no lane reaching dispatch is
recycled from D into the same west register. The block keeps no credit count.

Scoreboard sizing
-----------------

``SB_ENTRIES`` counts the primitives that may lie between the rasterizer's
accept and their last blend tag at full rate. A slot is also held for cycles
outside that window, and at one primitive a cycle each such cycle costs one
slot. We count them as follows:

========================================================  ======
cycles a slot is held outside the window                  cycles
========================================================  ======
offer cycle in the output register before the accept      1
refill cycle in the skid entry                            1
retire port register after the last blend tag             1
retire decode stage, where the slot is freed              1
free list write and pick, before the slot is allocatable  2
total, ``SB_HOLD`` (K)                                    6
========================================================  ======

The table therefore holds ``SB_SLOTS`` = ``SB_ENTRIES`` + 6 = 67 slots at
the chosen size. Tags are 8 bits, which covers every size up to 64 + 6 slots.

Cell count and SB_ENTRIES
~~~~~~~~~~~~~~~~~~~~~~~~~

The plan asked for 48 entries, to be set within 32 to 64 after the first
synthesis so that the block comes nearest to 50,000 cells. We synthesized the
same RTL (commit ``57afd98``) at the slow corner with five sizes:

============  ======  =========
SB_ENTRIES    cells   registers
============  ======  =========
48            42,063  8,644
60            48,683  9,753
61            49,995
62            50,210
63            53,086  10,029
============  ======  =========

``SB_ENTRIES`` = 61 (67 slots) comes nearest and is the design's size. The
scoreboard holds about 70% of the cells at every size (``runs/001-first-synthesis.rst``
gives the counts by unit at 48). The step from 62 to 63 is larger than the
others because the synthesis result varies by a few percent from one size to
the next.

Decision loop
-------------

In every cycle D decides, lane by lane, whether each quad passes or is held,
and checks that it continues the primitive before it. The quad before lane 0
is the walk front, held in the scoreboard's registered walk-front entry (tag,
position, emitted count, walk-done, interlock). The quad before any other lane
is the lane to its left. A lane that starts a primitive must carry the tag of
FIFO entry head+k, where k is the number of starts to its left, so the loop
holds a prefix count over the four lanes and a selection among the four
registered FIFO heads. The FIFO pops 0 to 4 tags a cycle.

The loop runs from the Q lane and walk registers, the walk-front entry, the
FIFO heads and the halt state, through the start flags, prefix count, head
selection and pass bits, back into the walk-front entry and the FIFO heads.
It closes on these registers only and not on a ``SB_SLOTS``-to-1 multiplexer.
The result of the consistency check leaves the loop to the ``ERR_WALK``
counter, because a failing group is passed and updated with the expected
tags.

Four lane pass bits mask the consistency check, the deltas, the output
valids and the walk-front load and selection lane by lane. Each comes from a
flop of its own (``pass_enable_q``) and is kept through synthesis as the net
``lane_pass[i]``, so that the ECO can drive the lanes separately. The FIFO
pops and the start rank are masked by a fifth flop, ``pop_enable_q``, and
never by the pass bits. A lane passed only in a halt never starts a
primitive, and the pop path is the loop's longest.

Loop budget
~~~~~~~~~~~

The loop must close in one cycle at SS, 0.63 V, 100 C, with LVT scan flops.

==================================================================  =====
item                                                                ps
==================================================================  =====
period                                                              1111
setup uncertainty                                                   -35
clock-to-Q (SDFHx1 LVT, 3 fF, 40 to 80 ps clock slew, derated)      -85
setup (SDFH)                                                        -25
skew inside the loop cluster                                        -20
clock-path derate on the unshared part of the tree                  -25
ECO reserve                                                         -120
left for the data path before derate                                801
5% data-path derate (801 - 801 / 1.05)                              -38
left for logic and wire                                             763
==================================================================  =====

763 ps is 21 levels of NAND2xp5 at 35 ps (735 ps) with 28 ps left for wire
inside the cluster. The acceptance figure is a loop slack of at least 120 ps at SS in placed, and
later routed, timing of the base revision.

The ECO's paths start at the tile compare of lane 0 against the walk-front
key and end at registers of the cluster, at the O registers and at the
snapshot clock gate. They do not reach the FIFO pops, so they run beside the
loop's longest path and not in series with it. The table gives their logic
delay after clock-to-Q, from static timing of the synthesized patched RTL at
SS with ideal clocks and wire load by fanout, without the derate.

===========================================================  =====
ECO path, from the Q lane registers and ``front_key_q``      ps
===========================================================  =====
``new_tile[0]``, 20-bit compare                              237
merge into ``lane_pass[i]`` (one OAI31, other terms          34
registered)
to the walk-front entry (last passed lane select)            545
to the recycled credit                                       511
to the O lanes (``lane_send``)                               495
to the snapshot clock-gate enable                            443
to the deltas                                                430
to ``held_q``                                                363
longest (walk-front entry) with the 5% derate                572
loop's own longest (FIFO heads) in the same netlist          674
===========================================================  =====

The longest ECO path leaves about 190 ps of the 763 ps for wire. The 120 ps
reserve stays for the layout ECO, whose cells can land outside the cluster.
On the routed base of run 031 the layout ECO took the loop from +243.6 ps to
+179.8 ps at SS (flow report, routed and extracted), 63.8 ps of the reserve.
Its worst path is not in the loop: the pass nets now reach the dispatch lane
registers from the quad data, through base cells that the base had sized for a
path from the pass flops, and the ECO frees and resizes those cells
(run 029); sign-off gives +72.7 ps of setup at SS on the ECO layout.

The loop registers are about 650 flops. They are placed in one cluster of
about 30 x 35 um and clocked from one branch, so launch and capture share the
tree down to its last levels. SLVT cells may be used on the loop and on port
paths, inside the limit of 35% of cells.

Block states
------------

The states and their codes are given in the interface note. Inside the block
they mean the following:

========  ========================================  ============================
state     work in the block                         leaves for
========  ========================================  ============================
EMPTY     holds nothing, ``rast_halt`` high         RUN on start, RESTORE on
                                                    restore
RUN       issue, pass and count                     HALT on preempt
HALT      issue stopped, held groups credited       DRAIN on ``rast_halt_ack``
          back, snapshot frozen, ``rast_halt``
          raised by the decision
DRAIN     lane stages, retire pipeline and the      SAVE when every allocated
          last delta drain                          slot has shaded and blended
                                                    equal to emitted
SAVE      stream out through the staging FIFO       EMPTY after the last beat
RESTORE   stream in through the staging FIFO, with  RESUME, or EMPTY on a
          checks                                    malformed packet
RESUME    as RUN, restored records re-issued with   RUN after the last restored
          their saved slots, ``rast_halt``          slot is taken, HALT on
          released on entry                         preempt
========  ========================================  ============================

Halt and snapshot
~~~~~~~~~~~~~~~~~

A preempt transferred in cycle p is registered at the south port and sets the
halt state at the end of cycle p+1. The group that arrived in cycle p+1 is
decided in cycle p+2 and is the first one held. ``rast_halt`` and
``rast_prim_valid`` are loaded from the halt decision at the same edge, so the
offer is withdrawn in the cycle ``rast_halt`` rises. The rasterizer then takes
no primitive until start or restore, and it drops every primitive it holds. A
primitive that it accepted before the halt is still an issued primitive that
has not started, and is saved as such.

The snapshot register in ``halt_unit`` is loaded from the Q walk register on
every group whose last passed lane is not ``last``, and freezes after the
last group that passes. In the ECO revision that can be a group decided in
HALT. The save header's partial bit follows the walk front, not the
snapshot register. It holds the walk
position and the three edge-function values of the partial primitive, or a
flag that there is none. On a restore it is returned with the first re-issued
primitive as ``rast_resume_data``, and the rasterizer resumes the walk at the
next quad. The pattern is the interrupt-time loop-state save of HiDSP
("VLSI Design of a Digital Signal Processor for Audio Applications",
section 4.3). There the program address unit saves the current address and
the loop counter when an interrupt is taken and returns to them at the end of
the service routine. Here the walk position plays the loop address and the
edge-function values play the loop counter.

Save stream
~~~~~~~~~~~

A save is one header beat, four beats per queue record, one beat per
scoreboard entry and one snapshot beat. At most 128 records and
``SB_SLOTS`` entries are saved:

  1 + 4 x 128 + 67 + 1 = 581 beats

The staging SRAMs are single-port, so each beat takes one write and one read
cycle, and the stream runs at one beat every two cycles. A full save takes
1,162 cycles, about 1.29 us, and is 9,296 bytes.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 40

   * - use
     - macro
     - count
     - arrangement
   * - primitive queue, 128 x 512 bits
     - ``fakeregfile_128x64`` (8.36 x 33.6 um, one read and one write port)
     - 8
     - SRAM k holds bits 64k to 64k+63 of every record, write mask tied high
   * - staging FIFO, 256 x 128 bits
     - ``fakeram_256x64`` (16.72 x 42.0 um, single port)
     - 2
     - SRAM 0 holds the low half of each beat and SRAM 1 the high half, one
       access a cycle

The kit has no usable simulation models for these macros, so the project
writes behavioural models with the LEF's pins. Their Liberty is typical-only,
so every figure that rests on it is an estimate, and the macros are timed with
a 10% derate (late at SS, early at FF).

Each clock pin is charged 1.345 pJ on each rising and each falling edge. At
900 MHz that is 2 x 1.345 pJ x 0.9 GHz = 2.42 mW per clock pin. Sign-off
adds a flat 4 mW per SRAM on top, which gives, at full clock activity:

=====================  ==========  ============  ===========  ========
SRAM                   clock pins  clock power   sign-off     total
=====================  ==========  ============  ===========  ========
queue (each of 8)      2           4.84 mW       4 mW         8.8 mW
staging (each of 2)    1           2.42 mW       4 mW         6.4 mW
=====================  ==========  ============  ===========  ========

The ten SRAMs draw about 84 mW at full activity. The power grid is sized for
these figures, not for 4 mW per SRAM. The staging clock is gated outside SAVE
and RESTORE, and the queue SRAM clocks stop with their register group when no
record moves.

Reset
-----

Each domain has its own reset. ``core_rst_n`` and ``ring_rst_n`` assert
asynchronously into a ``reset_sync`` of two flops with asynchronous clear,
clocked by the domain's clock, and release after two edges. Behind the
synchronizer every flop is reset synchronously, because the ASAP7 scan flops
have no asynchronous reset. The synchronizer output also forces the ready
outputs, ``rast_credit``, the valids and ``rast_halt`` through one gate each,
so they take their reset values at the assertion without waiting for a clock
edge. The clocks must run while a reset is held.

A core reset alone returns the state to EMPTY and clears pointers, scoreboard,
snapshot, counters and registers. The SRAM contents are not cleared, since the
pointers make them unused. The ring node sees the core reset through a
two-flop synchronizer on ``ring_clk`` (``u_running_sync``), so it sees both
the assertion and the release up to three ``ring_clk`` edges late. While it sees the core in reset it
answers a request with error code 2 and starts no crossing, and an open
access is answered with code 2. For up to three ``ring_clk`` cycles after the
core has left reset the node still answers code 2. The register file starts
no access while the core is in reset, and its response register
(``core_data``, ``core_error``) has no reset, so an acknowledge that reaches
the node before it sees the reset still carries the access's own data.

A ring reset alone clears the ring node. An open access is dropped without a
response. The crossing is a four-phase request and acknowledge with held
data, so the core side sees the request fall, completes its half and returns
to idle. The access word (``ring_write``, ``ring_addr``, ``ring_data``) has no
reset and loads only as an access starts, so the core still samples the
word that was taken, and a write that had reached the core is performed with
its own address and data.

The minimum reset length of eight ``ring_clk`` cycles covers the slower side
of this. After either reset is asserted, the other side needs two
synchronizer edges to see the level fall and one more cycle to drop its own
level. With eight cycles both handshake levels are low before the reset ends,
so no stale acknowledge can complete the first access after the release.

Clocking
--------

============  ========  ========  ==============================================
clock         func      shift     tree
============  ========  ========  ==============================================
``core_clk``  1.111 ns  10 ns     one tree, clock gates near the root of each
                                  register group
``ring_clk``  4.0 ns    10 ns     own small tree for the ring node and the ring
                                  side of the crossing
============  ========  ========  ==============================================

``core_clk`` runs at 900 MHz and ``ring_clk`` at 250 MHz, and both shift scan
at 100 MHz. The two clocks are asynchronous. Only the request and acknowledge
levels of the crossing pass between them, through ``sync_bit``, and the data
is held stable while they cross. There is no divided clock.

The ``core_clk`` register groups are the scoreboard entries, the lane stages,
the queue registers with the queue SRAMs, the sequencer with the staging SRAMs,
and the registers. Each group's gate enable follows valid data, so an idle
block keeps only the trunk and a few control flops toggling. This is what
holds the standard-cell idle power within 15% of full load, against a tree
that toggles on every quad under load. The SRAM clock pins are leaves of the
register tree and have no separate macro tree.

The loop cluster is clocked from one branch. A buffer at the centre of the
loop region drives the loop registers that the root clocks and the two clock
gates that clock only loop registers, and the tree is built below it. Every
loop path therefore shares the clock path down to this buffer. Port registers
on all four edges must be clocked within 30 ps of the mean arrival, which the
tree's balancing targets together with the loop branch.

Scan
----

There are 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), each within one
clock domain. Chains 0 to 14 are on ``core_clk`` and balanced to within one
flop. Chain 15 holds the ``ring_clk`` flops. At the estimate of 9,000 scan
flops a core chain is about 600 flops, or about 6 us of shift at 100 MHz.

- Clock-gate test enables are tied to ``scan_en``, so every group is clocked
  during shift.
- The first stage of every synchronizer and both reset synchronizers are
  non-scan flops and stay out of the chains.
- Resets need no test control during shift. They act through the flops' D
  inputs, which the scan multiplexer bypasses.
- Chain order follows placement.

Floorplan
---------

Size
~~~~

We plan a 3:2 rectangle, wider than tall, at 54% starting utilization (cells
after scan insertion, taps and macros over the core area).

==========================================  ==============
item                                        um2
==========================================  ==============
9,000 scan flops at 0.3645 um2 (SDFHx1)     3,280
41,000 other cells at 0.09 um2              3,690
8 queue SRAMs at 8.36 x 33.6 um             2,247
2 staging SRAMs at 16.72 x 42.0 um          1,404
total                                       about 10,620
core at 54%                                 about 19,700
==========================================  ==============

A 3:2 core of 19,700 um2 is about 172 x 115 um. The first synthesis replaces
this estimate.

Pins
~~~~

Pins are ordered along each edge to match the unit behind them. West and east
pins use the horizontal layers, north and south pins the vertical ones.

=====  =====  =======  ======================================================
edge   pins   layers   order
=====  =====  =======  ======================================================
west   983    M4, M6   from the north: the primitive offer (``rast_prim_*``,
                       ``rast_resume_data``) beside the queue SRAMs, then
                       ``rast_halt``, ``rast_credit``, ``rast_halt_ack``,
                       ``rast_walk_data`` and the four lanes of
                       ``rast_quad_data`` in front of the loop cluster
north  514    M5, M7   ``setup_data`` in bit order over the queue SRAM block,
                       then ``setup_valid`` and ``setup_ready``
east   273    M4, M6   ``disp_quad_data`` on about 13 um above the staging
                       SRAMs, then ``disp_credit`` and the shade and blend
                       retire tags. The edge below has no pins
south  372    M5, M7   from the west: core scan chains and ``scan_en``,
                       ``core_clk`` and ``core_rst_n``, the front end, the
                       ring ports with ``ring_clk``, ``ring_rst_n`` and chain
                       15, then the two hub streams under the staging SRAMs
=====  =====  =======  ======================================================

The west edge is the densest. At two-track spacing (96 nm on M4, 128 nm on M6)
its 115 um hold about 2,100 pin sites, so 983 pins use less than half of them.

Placement
~~~~~~~~~

- NW corner: the queue SRAMs in two rows of four, inset by the setup input
  registers along the north edge and the offer registers and skid along the
  upper west edge. Each pair is mirrored so that its two pin edges face one
  channel of about 14 um. The SRAM pins are on M4 and hold at FF needs two or
  three buffers on each input, which the channel holds.
- Lower west corner: the loop cluster of about 30 x 35 um (lane and walk port
  registers, ``halt_unit``, the walk-front entry and the FIFO heads), directly
  behind the lane pins. The per-entry scoreboard fields lie east of it.
- Centre to east: the shaded and blended counters, fed by ``retire_port`` at
  the east edge.
- East edge above the staging SRAMs: the 200 dispatch lane registers in a
  region of their own behind the dispatch pins. The lane from the loop
  cluster runs east under the queue block and passes north of the staging
  SRAMs, not over them.
- South-east corner: the two staging SRAMs against the core's east edge, with
  their pin edges facing across a channel, and ``save_restore`` over the hub
  pins beneath them.
- South, west of the staging SRAMs: ``ring_node``, ``reg_file`` and the
  crossing, with the front-end port registers, beside their pins.
- The soft blockages of the queue block's channels reach 24 rows below the
  lower row, so that the SRAM wires leave the channels clear of cells.

The floorplan script finds the macros and port groups by query and places
them from the core size, so the positions follow the first synthesis's area.

Power grid
----------

- M1 and M2 rails along the cell rows.
- M5 vertical straps that cross the SRAMs' horizontal M4 supply pins. Every
  queue SRAM (8.36 um wide) is crossed by at least two VDD and two VSS
  straps, which sets a pitch of about 4 um for a VDD and VSS pair over the
  SRAM block.
- M6 horizontal straps.
- M7 straps where M6 has to reach M8.
- An M8 and M9 mesh that carries the block's supply pins.

Signals are routed on M2 to M7. Static IR drop is held within 3% per rail,
21 mV at 0.7 V, with the SRAM power of the table above and the cells' power
from the workload's activity. The drop is measured from ideal sources at the
block's supply pins. The block is flat, so the whole 3% is this level's share
and is not divided further inside. The chip grid's drop down to the block's
pins comes on top of it and is part of the chip's own budget, since drops at
the two levels add.

ECO provisions
--------------

The ECO changes only the halt decision, with about 25 cells and one flop,
under a frozen clock tree, SRAMs and pins. The layout ECO may add or move at
most 300 cells in all. The base revision keeps:

- the interlock bit on every lane through the Q registers into the loop
- four pass flops ``pass_enable_q[3:0]``, each driving its own kept net
  ``lane_pass[i]``
- the FIFO pops and the start rank masked by ``pop_enable_q`` alone
- the walk front's interlock flop ``u_scoreboard.front_interlock_q``, kept
  through synthesis although the base does not read it
- the new-tile bit of lane 0 (``new_tile[0]``), kept through synthesis
- 120 ps of loop slack at SS
- placement density below 60% around ``halt_unit``
- clock leaf nets in the cluster with room for one more sink
- a chain order that can take one more flop in the chain through
  ``halt_unit``

With the ECO, a group can pass in part. For example a group A, A (last), B, B
of an interlocked primitive A must pass lanes 0 and 1 and hold lanes 2 and 3.
The pass bits mask the consistency check, the deltas, the lanes sent to
dispatch and the walk-front load and selection, and through the walk front
the snapshot. A lane passed only in a halt continues the walk front's
primitive and never starts one, so the ECO leaves ``popped``, ``start_rank``
and ``pop_count`` alone. It redrives the four pass nets and adds the held
latch.

The ECO is a script on the routed base database. Its RTL change is a patch
in ``eco/`` that make applies to a copy, and it has its own sign-off
configuration with the same limits and a frozen table for the clock tree,
SRAMs and pins.

ECO revision
~~~~~~~~~~~~

The rule at the ports is in the interface note. In ``halt_unit`` it comes
down to the following logic, written as ``eco/rtl.patch`` against the base
RTL:

- ``front_continues`` is the AND of the walk front's valid, partial and
  interlock bits with the inverse of ``held_q``, and ``tile_open`` adds the
  inverse of ``rast_halt_q``. Both are made from registers only.
- ``halt_lane[i]`` is ``tile_open`` AND the valid bit of lane i AND the
  inverted ``last`` bits of lanes 0 to i-1. It too reads registers only and
  is ready long before the tile compare.
- ``lane_pass[i]`` is ``pass_enable_q[i]`` OR ``halt_lane[i]`` AND NOT
  ``new_tile[0]``. The late compare therefore drives one AO21 per lane, and
  the held latch through the pass bits, and nothing else. In RUN and RESUME
  the bits are as before.
- ``halt_next`` takes ``halt_pending_q & ~front_continues`` in place of
  ``halt_pending_q``. It reads registers only, so ``rast_halt`` and the
  offer withdraw get no new path from the lanes. ``rast_halt_q`` feeds
  ``halt_next`` back, so once risen it stays high until ``run_start``.
- ``held_q`` is the held latch. It is set by a valid lane that is not passed
  while ``rast_halt_q`` is low, and by ``snapshot_load`` in RESTORE. It is
  cleared by a valid group while ``pop_enable_q`` is high, which happens
  only in RUN and RESUME, and by ``clear`` and reset. Set wins.

The new-tile bits of lanes 1 to 3 are not used. A lane above 0 passes in a
halt only if no lane before it is ``last``, so it belongs to the walk
front's primitive, and the rasterizer's group rule puts it in lane 0's tile.
Leaving the three compares out keeps the AND in front of each pass bit to
one late input, and it keeps every partly passed group ending on a ``last``
lane, so the group's walk state is never sampled past a held lane of the
same primitive.

The latch no longer needs the offer transfer, so ``rast_prim_ready`` gets no
new sink and ``rpc_top.sv`` is unchanged. Clearing on the first group after
a restore is safe because the rasterizer sends no group before it has taken
the resume offer, and a restored interlocked partial primitive sits at a
tile boundary. The patch touches ``halt_unit.sv`` only.

Cost
~~~~

The change is about 25 cells and one flop (``u_halt_unit.held_q``) in
``halt_unit``, against the limit of 300 cells added or moved in the layout
ECO. The pass nets, ``front_interlock_q`` and ``new_tile[0]`` are in the
base netlist, so the layout ECO adds no flop beyond ``held_q`` and splits no
net. The layout ECO of run 031 added 47 cells and moved 9 (56 of the 300),
resized 39 and removed 15.

We synthesized the base and the patched RTL once each, with the base
settings and four threads, and ``halt_unit`` alone for both:

==========================================  ==========  ==========  =======
figure                                      base        ECO         change
==========================================  ==========  ==========  =======
cells, ``halt_unit`` synthesized alone      1,184       1,209       +25
registers, ``halt_unit`` alone              136         137         +1
cells, whole block                          51,030      50,667      -363
registers, whole block                      9,994       9,995       +1
==========================================  ==========  ==========  =======

Both netlists hold ``lane_pass[0]`` to ``lane_pass[3]`` as four nets,
``new_tile[0]``, and the flops ``pass_enable_q[3:0]``, ``pop_enable_q`` and
``u_scoreboard.front_interlock_q``. The ECO netlist adds ``held_q`` and
drives each pass net from one OAI31 gate that takes ``new_tile[0]``. The
whole-block cell counts come from two separate syntheses, whose mapping
varies by a few hundred cells, so only the ``halt_unit`` figures measure the
change.

Spare cells and metal changes
-----------------------------

Both grades carry spare gates, spare flops and a revision field that a
change in metal alone can set, so that a functional fix after the base
layers are taped out needs new metal and via masks only.

Abstract
~~~~~~~~

Spares change the netlist, so the outline and pins no longer follow it. Both
grades take release 1.1's die (178.848 x 120.69 um), core (174.528 x 116.37
um) and 2,142 signal pins from ``flow/pin_table.tsv``, which
``flow/pin_table.py`` wrote from release 1.1's 900 MHz floorplan. The pin
placer runs only where no table is named. The floorplan check compares die,
core and every pin's layer and box with the table. The design's own cells,
taps and SRAMs start at 53.9% of the core at 900 MHz and 54.5% at 1 GHz
(target 54%). The spares add 69.3 um2, 0.34% of the core.

Spare set
~~~~~~~~~

The set is sized from what the two interlock ECOs added and resized. By kind:

==============================  ==========  ==========
cells of the interlock ECO      900 MHz     1 GHz
==============================  ==========  ==========
buffers                         9           18
hold cells (HB1)                5           12
inverters                       6           17
NAND and NOR                    8           20
AOI, OAI and O2A1O1I            13          13
AND, OR, AO and OA              5           14
flops                           1           1
added in all                    47          95
resized                         39          78
==============================  ==========  ==========

A change in metal cannot resize a cell, so a resized driver becomes a spare
buffer after the weak cell, and a group carries buffers of two drives. Each
group holds one each of INVx1, INVx2, BUFx2, BUFx4, HB1xp67, NAND2xp5,
NOR2xp33, AOI21xp5, OAI21xp5, AO21x1, AOI22xp5, XOR2xp5, AND2x2 and OR2x2,
with one TIELOx1 that holds every input low. The XOR covers the parity and
compare fixes that the RTL's counters and tags invite. A group takes about
4.2 um of row, placed as three rows of about 2 um.

==================================  ======  =================================
place                               groups  flavour, flops
==================================  ======  =================================
grid of 20 um, clear of SRAM halos  36      LVT, 18 of them with a flop
and pin channels
loop region, two rows of three      6       SLVT, 2 with a flop
halt unit, by its placed cells      2       SLVT, each with a flop
register file                       4       LVT, each with a flop
scoreboard                          4       LVT, each with a flop
==================================  ======  =================================

That gives 52 groups, 728 gates, 52 tie cells and 30 flops. The hold cell is
RVT everywhere, as repair chooses it. Every place is within about 14 um of a
group, and the loop region, where the interlock change went, holds eight
groups. Names follow ``spare_gNN_KIND_LABEL``, with the tie cell
``..._tie``, its net ``..._low`` and the flop ``..._flop``, so that scripts
find a spare of a function by name.

Spare flops are SDFHx1 on the core clock's root net with their data input
on the group's tie. They are placed before the scan stitch, which puts them
into the chains by place (two more flops in each core chain), and the clock
tree gives each a leaf. Flops in the loop region join the loop branch. Spare
gates, tie cells and the revision cells are marked don't-touch, so repair
neither sizes nor removes them; spare flops are left free, because the tree
builder stops on a don't-touch sink.

All spares are created after the first, quick global placement, at fixed
sites, so that the placement that follows places the design around them and
legalization never moves them. We did not add them to the routed base as a
stage of their own. Spare flops must sit on existing clock leaves and in
existing chains, which a routed base could only give by rerouting clock and
scan nets, and spare gates would need free sites that the base's fill has
taken, so that every group would move fill and reroute the nets around it.

Capacity
~~~~~~~~

We measured the set's reach by making the 1 GHz interlock ECO from spares
alone (run 048). The set gave 130 of its 153 added cells by function, and
23 cells of other functions (NAND3, NOR3 and NOR4, OA21, O2A1O1I and a few
more) had none. The spares lay a median of 19.9 um and up to 84.2 um from
where the ECO had put its cells, and none of the 80 resized cells could be
resized, so the loop missed at SS by over a nanosecond in the placement
estimate. The set therefore carries fixes of the metal revision's kind: a
few tens of gates and a flop or two, in logic with slack, anywhere in the
core. A change in the decision loop at 1 GHz needs new base layers.

The metal revision found the register file's four groups too few. Its
counters' event bits take seven to ten OR2 gates, and the groups there hold
four, so the rest came from grid groups up to 35 um away, and the BUFx4
taps near the register file were used up. Read through a tap 56 um from its
driver, one event bit missed setup by 24 ps at 1 GHz (run 050). The stage
now takes BUFx2 and joined AO21 and AND2 gates as taps, and all four metal
layouts meet timing, but a later change in the register file should expect
to reach grid groups.

Revision field
~~~~~~~~~~~~~~

Bits 3:0 of ``ID`` come from ``rtl/metal_revision.sv``. Each bit has a
TIELOx1 and a TIEHIx1 side by side, and the bit's net runs from the low one.
Synthesis keeps all eight cells and the four nets, so the read logic is built
from the nets. A metal revision moves a bit's net from one tie's output to
the other's, which needs M1 and V1 at the two cells only.

Metal change
~~~~~~~~~~~~

The metal revision (``metal/rtl.patch``) changes the four error counters and
bit 0 of ``ID``. No tool computes the patch, so ``flow/metal_patch.tcl``
finds it on the routed database:

- Both netlists are simulated on the same 4,096 random patterns for every
  register output. The held ring address is drawn mostly as one of the
  error counters' addresses, because uniform patterns would reach the
  counters' clear once in 256. In half the patterns error events are rare,
  for the counters' clock gate; in the other half events are frequent and a
  counter stands at 16'hFFFE or 16'hFFFF in every second pattern, so that a
  clear, an event and saturation meet.
- The revision bits take the tie cell that drives them in the new netlist.
- For each register whose next state differs, the stage looks for the net
  in its fan-in cone whose loads, given one new function, make the most of
  its bits equal, where that function is a pool net, a constant or one or
  two spare gates. For the counters this is the shared clear, rebuilt by a
  spare from two nets of the old decode.
- Bits that still differ (the event bit of each counter, which the clear
  must keep) get one or two spares in front of their data input.
- A patch gate reads a net from the copy nearest the spare that it takes
  whose driver keeps 150 ps of setup slack. Where that driver is weak, a
  flop or late and lies more than 5 um from the spare, the net is read
  through the spare BUFx4 or BUFx2 nearest the driver, or an AO21 or AND2
  with its inputs joined where no buffer is near. A tap farther from the
  driver than half the wire would only lengthen it, so the net is then
  read as it stands (run 050).
- Every change is checked on all state inputs, and taken back if another
  input differs. Three sets of patterns are worked through in turn, each
  fixing what the one before missed, and a fourth must find no difference.
  Sign-off's equivalence check against the synthesized metal RTL is the
  proof: after one set of 2,048 patterns it found the event bit of three
  counters wrong, in cases that those patterns had not drawn.

The changed nets are then routed alone: every other net of the routed DEF
becomes special wiring in a scratch DEF, the router routes the changed nets
on M2 to M6 (again with M1 open where that leaves a violation), and their
wiring replaces theirs in the patched DEF (``flow/metal_route.py``). Cells,
placement, fill, pins and every other wire stay as they were, so a metal
revision needs the masks of M1 to M6 and V1 to V5 only.

Speed grades
------------

The block is built in two grades from the same RTL, outline, pins and
abstract: 900 MHz (release 1.0) and 1 GHz. ``make GRADE=1ghz`` builds the
faster one in ``build/1ghz``; ``make`` alone builds 900 MHz in ``build``. The
constraints take the core period from ``constraints/grade.tcl``. The reset
and crossing bounds are one core period and the scan ports' functional
budgets half of one, so they follow it. The other port budgets keep their
absolute values, so the block's own share of each core port path is 111 ps
shorter at 1 GHz. Both grades share their flow settings but one, repair's
price of area, which 900 MHz leaves off (runs 043 and 044).

Closing at 1 GHz
~~~~~~~~~~~~~~~~

Timed at 1 GHz, the released 900 MHz base misses by 27.9 ps on five
scoreboard endpoints and the ECO by 38.3 ps on 21 (run 033). The plan takes
each class of path in turn.

=====================  ==================================  ==================================
class                  cause at 1 GHz                      fix and what it spends
=====================  ==================================  ==================================
retire-tag broadcast   the free-slot count, a sum of the   repair at the 1 GHz grade's area
into the scoreboard    52 slot bits through ``FAx1``       price, by sizing and threshold
                       cells, and the retire decode into   swaps on these cones; SLVT share
                       ``freed_q``: -27.9 ps, 5 endpoints  and area, not the die
queue and staging      typical-only views with 10%         none needed: +68.5 ps at the
SRAMs                  derate                              released layout (an estimate)
dispatch lane          the ECO's interlock and tile logic  base keeps its slack on the lane;
                       in front of ``lane_pass``: -38.3    the ECO's two repair rounds free
                       ps, 16 endpoints (ECO only)         and resize the cells on it
hub ports              none: +50.0 ps                      none
other port paths       ``rast_prim_ready`` into the tag    repair, as for the scoreboard
                       allocation: +15.7 ps
decision loop          none: +149.1 ps, above the 120 ps   none; loop margins of the flow
                       reserve                             kept as at 900 MHz
ring domain            none: +1383 ps on a 4 ns clock      none
=====================  ==================================  ==================================

The layout brought two further causes (runs 034 and 035).

- The flow times ``scan_en`` as a free input so that its tree is built. At
  half a 1000 ps period its paths into the ring registers missed the
  core-to-ring bound, and repair spent its rounds there. No mode times that
  path, since sign-off holds the enable in both, so the 1 GHz grade times
  it from the clock edge.
- The lane and walk-state port buffers were left outside the loop region.
  The walk-state buffers crowded the rows above its north-west corner, where
  the global route overflowed. Each port buffer now joins the region of the
  register that it serves, and the region fills evenly. A density cap of 50%
  under the lower back-to-back queue pair, during global placement only,
  keeps room for the wires that turn out of both channel mouths there.

Levers and their bounds
~~~~~~~~~~~~~~~~~~~~~~~

- SLVT cells: at most 35% of cells. The 900 MHz base uses 6.0%.
- Idle power: at most 15% of full load, 11.8% at 900 MHz. Both scale with
  the clock, so the ratio moves little; the twelve-instance figure rises
  with it.
- Die: fixed by the abstract, 21,585 um2. Only cell area inside it can grow,
  from 59.8% utilization after routing.
- IR drop: 2.59% of the 3% per rail at 900 MHz. The cells' switching power
  grows with the clock, while the 4 mW per SRAM does not.

No RTL change was needed, so the 1 GHz grade carries the released RTL and
its traces.

What the closure spent
~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures of the two base layouts (run 037):

=====================================  ===============  ===============
figure                                 900 MHz          1 GHz
=====================================  ===============  ===============
setup slack at SS                      +83.1 ps         +119.6 ps
decision loop slack at SS (flow)       +243.6 ps        +248.1 ps
SLVT share of cells                    6.0%             7.7%
placed cells                           66,992           65,753
utilization after routing              59.8%            59.9%
idle share of full load                11.8%            12.0%
idle power of twelve instances         21.08 mW         24.32 mW
IR drop per rail                       2.59%            2.70%
=====================================  ===============  ===============

The 1 GHz base ends with more setup slack than the 900 MHz one, for 1.7
points of SLVT share and 0.1 point of utilization, with 1,239 fewer placed
cells. Every bound keeps room: SLVT at 7.7% of 35%, idle at 12.0% of 15%, IR
at 2.70% of 3%.

Verification
------------

The specification and a SystemVerilog reference model come before the RTL.
The reference model predicts every port from the same inputs, group by group,
including the save stream and the registers.

Two Murphi models in ``model/`` check the protocol first, at the smallest size
at which requests collide. The message model covers front-end commands, halt
and acknowledge, credits, retire tags and the stream, and treats a message
that a state does not expect as an error. The pipeline model follows D and
the scoreboard cycle by cycle with the stalls and bypasses stated here. Both
check that no passed quad is missing from the saved state, that no quad is
lost or repeated across a resume, that credits are conserved and that every
preemption ends. ``make model`` runs them outside CI, in about six and a
half minutes for five runs. ``doc/models.rst`` gives their sizes, state
counts, what they leave out and the four faults they found in the rules as
first written, each now settled in ``interface.rst`` and each a testbench case.

The testbench is self-checking, is written from the specification by an
author other than the RTL's, and has twelve runs, which take about 10 s
together in the simulator:

============================  ===============================================
run                           what it drives
============================  ===============================================
``+test=workload``            full groups with exactly ``SB_ENTRIES``
                              primitives between accept and last blend tag,
                              printing the quads and primitives per cycle
                              (4.0 and 1.0), and its activity gives power
``+test=preempt +seed=1``,    preemptions at points placed by randomized event
``+test=preempt +seed=2``     ordering, with stalls, backpressure and ring
                              traffic, then save, restore and resume
``+test=interlock``           interlocked primitives, preempted at each group
                              of a tile, and a preempt in RESUME before the
                              re-offer is taken
``+test=empty``               three times the credit pool of empty
                              primitives, alone and on lane 0 ahead of a
                              covered quad, then a preemption
``+test=starts``              groups with two, three and four primitive
                              starts at full rate, then a deep issue order
                              whose head passes every slot with more than
                              four tags queued
``+test=commands``            every command in every state, a double preempt,
                              a restore against setup traffic, fresh and
                              restored offers withdrawn by a preempt
``+test=reset``               each reset alone in mid-traffic, mid-save,
                              mid-restore and mid-access, with an access in
                              the first cycle after release
``+test=cycles``              save and restore cycles that put the partial
                              entry on every slot and lane
``+test=stream``              long backpressure, a restore packet failing
                              each check, and restored counts with bit 15
                              set, saved back and then walked to the end
``+test=errors``              credit latency, recycled credits, ``ERR_TAG``
                              and ``ERR_WALK``
``+test=ring``                every register, read-only writes, unknown
                              addresses, busy and hop forwarding
============================  ===============================================

Preemption points follow the randomized event ordering of "Design of CISC
Micro Controller and Study on Verification Step", section IV.3. Each seed
draws the cycle of the preempt against groups, ``last`` lanes, setup
transfers, credits and retire tags, and new seeds are added rather than hand
picked orderings, so that rare orderings are reached without the author
choosing them.

The port traces of the first passing RTL are kept reproducibly (its commit
and the runs' seeds) and every later RTL and netlist is compared with them
cycle by cycle. Mutants are run from the first landing whose testbench
passes, and coverage from RTL freeze on.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``bddbc89``. All twelve runs reach 99.8% of the
RTL's lines and 99.3% of its branches on it (``signoff run --only coverage``
at ``af8aae3``), and CI holds coverage from here on.
After the freeze an RTL change needs a reason from a report, a review finding
or a failing test, and must keep the port traces identical.

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

The FIFO window is read from a one-hot head pointer (commit ``2bcffee``). The
routed loop of run 012 kept +87.7 ps at SS against the 120 ps ECO reserve,
and its worst paths ran from ``head_ptr_q`` through the add of LANES+k and
the 67-to-1 window read into ``head_q``.

- ``head_ptr_q`` is one-hot (67 flops). A pop rotates it, and each window
  entry is an AND-OR of the order array with the pointer bits, so no add
  comes before the read.
- The order array stores slot numbers in ``SLOT_W`` bits, since every
  pushed tag is a slot. This takes back the area of the pointer, which
  alone had grown the die past the outline goal of 21,686 um2 (the die is
  21,585 um2).

========================  ==================================================
check                     result (run 020)
========================  ==================================================
port traces               12 of 12 equal to the reference
bench                     pass, 4.0 quads and 1.0 primitive a cycle
coverage                  99.8% of lines and 99.3% of branches
mutants, draw 1           28 of 30 and 18 of 20 caught, the same four
                          survivors (the slot 5 mutant is now number 23)
mutants, draw 2           failed at first, 25 of 30 caught against 26,
                          with new survivors 19 and 22 in the window read;
                          27 of 30 and 19 of 20 once the starts run
                          gained its deep issue-order phase (``cfc9bf6``)
equivalence               netlist at global placement equal to the RTL
cells after synthesis     51,030, 9,994 registers (52,619 and 10,001 without)
loop slack at SS          +147.4 ps placed, +157.7 ps routed
========================  ==================================================

Draw 2 places two mutants in the per-slot window terms, a read of slot
s XOR 4 in place of slot s and a pointer bit stuck at 1 on bit 6. Each
changes a head tag only when more than four tags are queued and a group pops
while the head stands on one particular slot, and no run produces that.
Without the change, draw 2 leaves the four survivors listed below. The
starts run now ends with a phase that keeps twelve or more primitives
waiting while the head goes round all 67 slots thirty times, and its own
covers fail the run unless every slot and window entry was read with more
than four tags queued. Both mutants are then caught, and draw 2 leaves the
four listed survivors again.

The routed figure rests on one build. A build of the same change on the RTL
before the pass-bit split kept +106.3 ps, because repair at global route
traded the pop-count path into ``head_ptr_q`` down towards its 30 ps margin.
The reserve therefore holds in every build only with a repair margin of the
loop group's own.

Known weaknesses
~~~~~~~~~~~~~~~~

The mutant draws leave these survivors, none of which can change an output
as far as we could reason from the RTL. They stand as listed weaknesses of
the testbench.

=====  ====  ==============================================================
draw   no.   why no test reaches it
=====  ====  ==============================================================
1      18,   a slot's ``update`` stuck at 1 (slots 58, 5, 17): the slot
       23,   reloads the values it holds, and an early free needs a slot
       108   that is walk-done and balanced with no update, which the
             free logic never leaves
1      95    slot 29's clock gate held open: the slot reloads its values
2      0     the queue write clock held open: the write enables are
             unchanged
2      15    a staging SRAM read in idle cycles: only ``hub_tx_tdata``
             changes, while ``hub_tx_tvalid`` is low, where the interface
             note leaves it undefined
2      16    queue SRAM 7 written on restore beats 0 to 2 of a record:
             beat 3 writes the same address before any read
2      98    ``push_tag_q`` without reset: it is reloaded in every cycle
             and read only while ``push_valid_q`` is set
=====  ====  ==============================================================

The metal revisions' RTL differs in the register file, so the sign-off
command draws other mutants. All four metal revisions draw the same ones:
4 of 4 in ``reg_file.sv`` are caught, and 3 survive, all in the
scoreboard's slot logic outside the change (run 051). Sign-off names the
logic that each one changes, and each is a mutation that the base's
draw 1 makes too, reasoned above (in the base's draw of run 053 they are
numbers 18, 23 and 95):

=====  ==============================================================
no.    what it changes, and why no test reaches it
=====  ==============================================================
18     ``hit[2]`` stuck at 1 in the logic of slot 58's
       ``position_hit`` (scoreboard.sv:492), which feeds only the
       slot's ``update``: slot 58's ``update`` is stuck at 1; base 18
24     the value after ``if (hit[l])`` stuck at 1 in the logic of slot
       5's ``position_hit``: slot 5's ``update`` is stuck at 1; base 23
96     ``~rst_n | clear`` stuck at 1 in the logic of slot 29's clock
       gate enable (scoreboard.sv:516): the gate is held open; base 95
=====  ==============================================================

Draw 1 is the sign-off command's default draw and draw 2 its ``--seed 2``.
Both meet the bars (28 and 27 of 30 caught, 18 and 19 of 20 in control
logic) on the testbench of commit ``fcbedd9``.

Two one-line faults outside the draws are covered as follows:

- ``front_interlock_q`` (scoreboard.sv) never loaded from the decision.
  No output of the base revision can show it, because only the ECO
  revision's pass decision reads the register. The ECO revision's
  testbench fails on it in the interlock, starts, cycles and eco runs, and
  CI runs that testbench as well (``make eco-bench``).
- The restore's blended count without its bit 15. The stream run restores
  entries whose counts have bit 15 set, saves them back before any offer
  is taken and then walks them to the end. With the fault the restored
  slot never balances, so the preempt after the restore is never answered
  and the run fails.
