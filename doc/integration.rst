Utrecht-RPC integration notes
=============================

Utrecht-RPC is delivered as a flat hard block, one for each raster engine,
twelve on the chip. Setup connects on the north edge, the rasterizer on the
west, shader dispatch and the shade and blend retire tags on the east, and
the memory hub, front end, register ring, clocks, resets and scan on the
south. What the block does at its ports is specified in
``doc/interface.rst``. These notes give what the chip and the block's link
partners must provide around it.

Revisions
---------

The block comes in two revisions with the same ports, pins, outline, clock
tree and SRAMs. They differ only in the halt decision.

- The base revision halts every primitive at the next quad boundary after a
  preempt. Its layout is the one that ``make`` builds from the RTL in
  ``rtl/``.
- The ECO revision lets a primitive whose record carries the interlock bit
  run on to the end of its 8x8 tile before ``rast_halt`` rises, and halts
  every other primitive as the base does. It is the base layout with the ECO
  of ``eco/rtl.patch`` added by ``make eco``: on the layouts with spares, 72
  cells added and 15 moved at 900 MHz and 153 and 18 at 1 GHz, with one new
  flop on an existing clock leaf and scan chain.

A chip picks the ECO revision when its rasterizer implements rasterizer
ordered views and relies on the interlock bit, and the base revision
otherwise. The ECO revision asks one more rule of the rasterizer: for
interlocked primitives, the lanes of one primitive in a group never span two
tiles. With no interlock bit set on any lane the two revisions behave the
same at every port.

``make eco-traces`` runs the base testbench runs on both revisions and
compares their port traces (``doc/eco_traces.rst``, generated). Ten of the
twelve runs are identical, and the interlock and cycles runs first differ in
cycle p+3 of a preempt with a partial interlocked primitive at the walk
front, where the ECO revision keeps ``rast_halt`` low and passes the next
group by the interlock rule. The ECO revision's own testbench (``eco/tb.patch``)
checks it against a reference model with the ECO rule.

Spare cells and the metal revision
----------------------------------

Every base layout carries 52 groups of spare gates (728 gates, each group
with a tie cell that holds its inputs low) and 30 spare flops, two in each
core scan chain, for fixes in metal after the base layers are taped out. The
ECO revision keeps them. They cost 69.3 um2, 0.34% of the core. The spare
flops are clocked on leaves of the core tree and shift with their chains,
and their data inputs are tied low, so they hold 0 in functional mode and
their scan output feeds only the next flop's scan input. A test program
that loads and unloads the chains must count them (the chains' lengths are
in the scan check's report).

Bits 3:0 of ``ID`` are a metal revision field: 0 in the base and the ECO
revision, 1 in the metal revision. Software reads ``ID`` to learn the
counter rule:

- revision 0 (``ID`` 16'h5250): a write of any value clears an error
  counter, and a read leaves it;
- revision 1 (``ID`` 16'h5251): a read or a write clears the counter in the
  core cycle in which the access reaches the core domain, and the events of
  that cycle stay counted. Software that sums successive reads counts every
  error once, apart from those that a write clears or whose read response
  the ring drops. Software written for revision 0 that writes after reading
  still works, and loses only the errors between its read and its write.

The metal revision is made on both the base and the ECO revision, at both
grades, by ``make metal`` and ``make eco-metal``. It rewires spares and
reroutes the changed nets on M1 to M6, and keeps every cell, every placement,
the fill, the pins, the clock tree and every shape on M7 and above. A chip
that has taped out the base layers of a layout therefore needs new masks of
M1 to M6 and V1 to V5 alone to move to its metal revision. The metal
revisions' port traces equal their starts' in every cycle of the twelve
bench runs but for the responses to reads of ``ID`` and of the error
counters (``make metal-traces``).

A chip picks the metal revision of the revision that it would otherwise
use, when its software wants errors counted without loss, and the layout
without it otherwise. All eight layouts share one abstract.

Speed grades
------------

Each revision is built in two speed grades, 900 MHz and 1 GHz. Both grades
have the same RTL, ports, outline, pin shapes and pin order, so their
abstracts (``rpc_top.lef``) are the same file and a chip floorplan takes
either grade without change. ``make`` builds the 900 MHz grade in ``build``
and ``make GRADE=1ghz`` the 1 GHz grade in ``build/1ghz``.

What differs between the grades:

- the ``core_clk`` period in the SDC files (1.111 ns and 1.0 ns), and with it
  the reset and crossing bounds and the scan ports' functional delays;
- the Liberty views: the arcs come from each grade's own layout, which keeps
  the outline but places, sizes and routes the cells anew;
- the netlist, the GDS and the SPEF, for the same reason;
- the idle power of twelve instances, since the clock trunk toggles faster.

What does not differ: the port budgets outside the block (the block's own
share of each core port path is 111 ps shorter at 1 GHz), the ring and scan
clocks, the reset and link rules below, the register map and the port
traces.

Clocks
------

=============  ==========  ==========  ======================================
clock          functional  scan shift  notes
=============  ==========  ==========  ======================================
``core_clk``   1.111 ns,   10 ns       all ports except the ring and scan;
               1.0 ns at               the period is the grade's
               1 GHz
``ring_clk``   4.0 ns      10 ns       ring ports, asynchronous to
                                       ``core_clk``
=============  ==========  ==========  ======================================

In scan shift mode ``scan_en`` is 1 and both clocks run at 10 ns. The 16
chains are ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are clocked by
``core_clk`` and chain 15 by ``ring_clk``. In functional mode ``scan_en`` must
be 0.

The block's port registers are clocked within 30 ps of the block's mean
insertion delay, which the Liberty view gives for each corner.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each may be asserted
asynchronously and alone, and is released through a synchronizer inside the
block. Each reset must be held for at least eight ``ring_clk`` cycles (32 ns)
with both clocks running, because the flops behind the synchronizers are
reset synchronously.

The block's own link state is cleared by a core reset, but credits, tags,
primitives and stream beats that are outside the block at that moment are
not. The chip must therefore apply the following rule. When ``core_rst_n`` is
asserted, and before the block leaves reset:

- shader dispatch resets its credit pool to full, and the rasterizer resets
  its credit count to zero
- the rasterizer discards every primitive and its walk state
- the shade and blend paths drop every retire tag in flight
- the memory hub aborts both streams

Tags from before the reset would otherwise be counted on slots that the new
context has allocated, and a stale primitive would be drawn in it. A partial
save packet is not a context and is discarded, and an aborted restore starts
again from its header under a new restore command.

The block is in reset until the second rising ``core_clk`` edge after
``core_rst_n`` rises, and ``disp_credit`` pulses up to then are ignored.
Dispatch therefore hands out its pool after that edge. A front-end command
that is open when the core reset is asserted gets no response, and the front
end must treat it as ended.

Credit round trip
-----------------

The block holds no quad buffer and no credit count. It adds exactly two cycles
from ``disp_credit`` to ``rast_credit``, and two cycles from
``rast_quad_data`` to ``disp_quad_data``. Let a credit on ``rast_credit`` in
cycle c be spent at the earliest by a group on ``rast_quad_data`` in cycle
c + Lr, and let a group on ``disp_quad_data`` in cycle g free its slot with a
``disp_credit`` pulse in cycle g + Ld. A credit then returns to dispatch
4 + Lr + Ld cycles after it was granted, and dispatch's credit pool must hold
at least

  4 + Lr + Ld

group credits for one group a cycle to flow. The block also returns a credit
of its own, two cycles after the group, for every group of which no lane
reaches dispatch, so ``rast_credit`` can be 0, 1 or 2 in one cycle. The
rasterizer must count both.

Link partners
-------------

Rasterizer
~~~~~~~~~~

In normal operation the rasterizer takes primitives in the order offered,
walks them as the interface note describes, copies each record's
rasterizer-ordered-view bit into the lanes' ``interlock`` field, sends the
walk state with every group and spends one credit for each group.

On ``rast_halt`` it must:

- stop its walk and send no group after its last one
- drop every primitive that it holds, including those it accepted but has not
  started (the block saves them and offers them again)
- raise ``rast_halt_ack`` for one cycle, in the cycle of its last group or
  later
- take no primitive while ``rast_halt`` is high

In the ECO revision ``rast_halt`` rises only when the halt point is reached,
and an interlocked primitive's tile may still be passed after the preempt, so
the rasterizer keeps walking until ``rast_halt`` rises.

When an offered primitive carries ``rast_prim_resume``, the rasterizer starts
its walk at the quad and with the edge-function values in
``rast_resume_data``, not at the primitive's first quad, and uses the tag
offered with it.

Shader dispatch, shade and blend
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dispatch sizes its credit pool from the round trip above and grants one
``disp_credit`` pulse for every group slot that it frees. Every quad that
reaches dispatch must return exactly one shade tag and one blend tag, even a
quad whose pixels are all discarded in shading, because a preemption waits
until every slot's shaded and blended counts equal its emitted count. A
quad's blend tag must not come back before its shade tag (the same cycle is
allowed), because a slot is freed on its blended count.

Memory hub
~~~~~~~~~~

- The hub takes one save packet for each preemption, up to 581 beats
  (9,296 bytes) ending with ``hub_tx_tlast``, and keeps it as one context.
  It may hold ``hub_tx_tready`` low at any time.
- It returns the packet unchanged on the restore stream. ``hub_rx_tready`` is
  high only while the block is restoring, so the hub may offer the first beat
  before the restore command.
- A malformed packet is taken up to its ``hub_rx_tlast`` and refused with
  status 2, so the hub must always end a restore packet with
  ``hub_rx_tlast``.
- The block saves and restores at one beat every two cycles, 7.2 GB/s for one
  instance and 86 GB/s when all twelve are preempted together.

Front end
~~~~~~~~~

The front end issues one command at a time, since ``fe_cmd_ready`` stays low
until the cycle after the response. A preempt is answered after the save's
last beat, so its latency includes the time that shading and blending need
to finish the quads already passed.

Register ring
-------------

A ring request carries a hop count, the number of nodes it must still pass
before its target. Every node forwards a request with the hop count less one
and takes it at zero, so the ring controller addresses a node by its position
downstream, counting the first node as 0. Each node adds one ``ring_clk``
cycle to every word.

- The block's node handles one access at a time. A request while one is open
  is answered with error code 1, and one during a core reset with code 2.
- An access crosses to ``core_clk`` and back through a two-flop
  synchronizer each way. Its response is sent in the first cycle in which
  the node forwards no word, from the fifth ``ring_clk`` cycle after the
  node took the request on, or from the sixth when the crossing's path
  delays are long. The controller must therefore leave empty cycles on the
  ring.
- A response carries the register address but not the node. All twelve
  instances have the same register map, so the controller keeps only one
  access open on the ring at a time.
- An access that is open when the ring is reset gets no response.

Port budgets
------------

The external delays below are the specification's limits, relative to the
port's clock. The block's share is the period less 35 ps of uncertainty and
the external delay, and it includes the block's clock insertion, clock-to-Q
and setup. The minimum external delay is 0 on every port, with 8 ps of hold
uncertainty. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output
drives 10 fF.

==================  =====  ===========  ============  =============
interface           edge   external in  external out  block's share
==================  =====  ===========  ============  =============
setup               north  400 ps       400 ps        676 ps
rasterizer          west   400 ps       450 ps        676 ps in,
                                                      626 ps out
shader dispatch     east   550 ps       550 ps        526 ps
retire tags         east   600 ps                     476 ps
memory hub          south  500 ps       500 ps        576 ps
front end           south  550 ps       550 ps        526 ps
register ring       south  1.6 ns       1.6 ns        2.365 ns
scan (shift mode)   south  4.0 ns       4.0 ns        5.965 ns
==================  =====  ===========  ============  =============

At 1 GHz the external delays are the same and the block's share of every core
port path is 111 ps shorter (for example 565 ps for setup and 415 ps for the
dispatch outputs). In functional mode the scan ports may be held or gated,
and where they are timed their external delay is half a core period: 555 ps
at 900 MHz and 500 ps at 1 GHz.

Power
-----

The requirements hold static IR drop within 3% per rail (21 mV at 0.7 V) from the chip's supply to
the cells, with 4 mW for each SRAM, and the drops of the chip's grid and of the block's own grid add.
Sign-off measures the block's own share from ideal sources on its eight M9 pin shapes of each rail:
2.59% (18.2 mV) in the 900 MHz base revision and 2.70% (18.9 mV) in the 1 GHz one, whose cells switch
faster (run 037). The chip's grid therefore has 0.41% (2.8 mV) of the budget left for its drop down to
the block's M9 pins at each 900 MHz instance and 0.30% (2.1 mV) at each 1 GHz instance, which it must
show in its own analysis. The ECO revision adds 47 cells to the same grid at 900 MHz and 95 at 1 GHz.

The static-screen budget takes the idle power of all twelve instances, so each instance's idle power
(clock running, no traffic) counts twelve times. In an idle block every register group and SRAM clock
is gated off, which leaves the clock trunk, a few control flops and leakage. The project's idle check
(``make power-check``) simulates an idle and a full-load run on the routed netlist with its
parasitics, at the typical corner:

================ ============== =============== ========= ==================== ========
revision         idle, cells    full load,      idle      twelve instances,    run
                                cells           share     idle cells
================ ============== =============== ========= ==================== ========
base, 900 MHz    1.757 mW       14.934 mW       11.8%     21.08 mW             037
ECO, 900 MHz     1.759 mW       14.938 mW       11.8%     21.11 mW             037
base, 1 GHz      2.027 mW       16.825 mW       12.0%     24.32 mW             037
ECO, 1 GHz       2.030 mW       16.860 mW       12.0%     24.36 mW             037
================ ============== =============== ========= ==================== ========

Each grade's runs are simulated at its own core period.

The limit is 15% of full load. These are standard cells only. The ten SRAMs of one instance add
1.289 mW of idle power (128.9 uW of leakage each in their Liberty, 15.5 mW for twelve instances) and
40.8 mW at full load; the SRAM models are typical-only, so those figures are estimates. At full clock
activity sign-off counts each SRAM at its Liberty power plus the flat 4 mW that the requirements set.

Hand-off views
--------------

Each revision of the block is handed off at each grade as one folder of
views, written from that revision's routed database. ``make handoff-base``
builds the base revision's views from ``build/flow`` and ``make handoff-eco``
the ECO revision's from ``build/eco/flow`` (the make variables
``HANDOFF_DB_base`` and ``HANDOFF_DB_eco``); with ``GRADE=1ghz`` they read
``build/1ghz/flow`` and ``build/1ghz/eco/flow``. ``make handoff-metal`` and
``make handoff-eco-metal`` build the metal revisions' views from
``build/metal/flow`` and ``build/eco-metal/flow``. ``make handoff`` builds all
eight and then compares the LEF of each revision at both grades, which must be
the same file, and with release 1.1's LEF, whose md5 is kept in
``flow/release_lef.md5``. The target takes the databases as they stand and never reruns
the layout. The views are written to ``build/handoff/<revision>`` and
``build/1ghz/handoff/<revision>`` and are not kept in the repository.

=====================  ====================================================
file                   content
=====================  ====================================================
``rpc_top.gds``        the routed block, the flow's ``final.gds``. The kit
                       has no layout for the two SRAM macros, so they
                       appear as empty cells under their LEF names and the
                       chip merges its memory layout in their place.
``rpc_top.lef``        abstract with the signal pins on M4 and M6 (west,
                       east) and M5 and M7 (north, south), the supply pins
                       on the M9 straps, and an obstruction over the whole
                       die on M1 to M9
``rpc_top_ss.lib``     timing model at SS (0.63 V, 100 C)
``rpc_top_tt.lib``     timing model at TT (0.7 V, 25 C)
``rpc_top_ff.lib``     timing model at FF (0.77 V, 0 C)
``rpc_top.v``          Verilog of the routed design after scan insertion,
                       with the SRAM instances, taps and fillers
``rpc_top_ss.spef``    extracted parasitics for SS
``rpc_top_tt.spef``    extracted parasitics for TT
``rpc_top_ff.spef``    extracted parasitics for FF
``rpc_top_func.sdc``   functional constraints
``rpc_top_shift.sdc``  scan shift constraints
=====================  ====================================================

Every port is registered, so the models hold setup and hold arcs at the
inputs and clock-to-output arcs at the outputs, and each clock pin gives the
tree's insertion delay. Each model is written in a session of its own, with
that corner's libraries only, from the functional constraints without their
driving cells, so that the chip's own clock tree and logic drive the pins.
The setup and hold arcs already carry the constraints' derates. The delay
arcs do not, and the chip must apply its own ``set_timing_derate`` to the
block (late 1.05, early 0.95) as it does to any cell. The SRAMs' timing is
typical at every corner.

The platform has a single set of extraction rules, so the three SPEF files
are the same extraction and the corners differ only in the cell libraries.
The SDC files are the modes' constraints written out flat. Their port delays
are tied to one register's clock pin (``-reference_pin``), and they need no
script of the sign-off's.

The target ends with a check of the views against the routed design: the
LEF's size and pins against the DEF, the netlist's ports, both modes'
clocks and ``scan_en``, each Liberty file read back by OpenSTA, and a
setup, a hold and a clock-to-output arc at each corner against the routed
path, within 2 ps. Its report is ``build/handoff-work/<revision>/check.log``.
For both revisions the whole target takes about two minutes with four threads.
