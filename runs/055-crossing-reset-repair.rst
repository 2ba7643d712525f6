Run 055: the ring crossing under a reset of one domain, and the drain's idle test
=================================================================================

Three defects of release 1.2 sat in the RTL of every layout:

- A core reset during a ring access cleared the register file's acknowledge, read data and error flag at
  its first core edge, while the ring node saw the reset through its own synchronizer up to three ring
  cycles later. When the core had answered just before the reset, the node took the acknowledge while it
  still saw the core running and formed a kind-2 answer from the cleared register (32'h800A_0000 for a
  write of 16'h1005 to SCRATCH).
- A ring reset cleared the access word (``ring_write``, ``ring_addr``, ``ring_data``) together with the
  request, while the core domain could still be sampling it: with the request's path near its bound of
  one core period, the core's access edge falls after the ring's first edge in reset, and a write was
  performed as a read of address 00.
- ``quad_port`` reported activity from the valid bits of lanes 1 to 3 in cycles without a group, so
  those bits held the block in DRAIN.

RTL
---

``89eafa6`` took the response register and the access word out of their domain's reset and made
``busy`` lane 0's valid bit alone. ``226bd25`` then moved the core reset from the access condition to
the response register's clock gate, for the metal revision (below). An access in reset loads nothing:
the response register's gate is closed and the counters and SCRATCH are held by their own reset. The
crossing declarations of all eight sign-off configurations now give these reasons (``f100d2f``), and
the interface note says which response an access gets when a core reset meets it (``4666820``).

All twelve recorded port traces stay equal with both versions of the RTL (``make traces``).

Tests
-----

Each test failed on the RTL of release 1.2 (``a3d0ca5``) and passes on ``226bd25``:

- ``test_reset``, a core reset 4 to 10 ns after the take in 16 steps, for five accesses;
- ``test_reset``, a ring reset 1.3 ns after the take with ``core_clk`` at a 2.0 ns period;
- ``test_cycles``, lanes 1 to 3 valid in cycles without a group after the acknowledge;
- ``make crossing-check``, the request 1.05 ns late and a ring reset 1.3 ns after the take, at 24
  phases of ``core_clk``.

.. code-block:: text

   BENCH FAIL reset: ... ring response 800a0000 to 400a1005 with a core reset 4.000 ns after the take,
       expected 800a1005 or code 2
   ring response 800a0ff0 to request 000a0000, expected kind 2, address 0a, data 5aa5
   BENCH FAIL cycles: ... no save 40 cycles after the acknowledge and the last retire tag, lanes 1 to 3
       held, model drained
   CROSSING FAIL try 2: SCRATCH read 800a1002 after a ring reset, expected 800a5aa5 (access edge 4.360
       ns after the take)

The crossing bench forces a delayed copy of the request onto the core synchronizer's input, which the
sign-off bench may not do (it stays outside the design and runs on netlists too), so it is a check of
its own and runs in CI. On the repaired RTL 8 of its 24 tries put the core's access edge after the
ring's first edge in reset. The twelve bench runs take 6.1 s together (4.9 s before).

Layout
------

With ``89eafa6`` the 900 MHz first global route left one M4 edge a track over its reserve, in the
scoreboard's slot logic at (99.2, 51.3) um (capacity 10, usage 11), and the route after repair none. The
stage's check needs both at zero. The router ended its rounds at the seventh, reporting that the edge had
free tracks above the reserve; with all 50 rounds asked for it ended the same way. Trials from the same
stitched placement, four threads each:

======================================= ====================== ==================================
global placement                        overflow, first/repair loop slack into the loop registers
======================================= ====================== ==================================
as released                             1 / 0 tracks           +220.5 ps
routability-driven in full              1 / 0 tracks           +220.5 ps
target density 0.60                     0 / 0 tracks           +225.1 ps
routes' demand aimed at 90% of capacity 0 / 0 tracks           +238.9 ps
======================================= ====================== ==================================

The 90% aim (``629a242``) touches global placement alone and serves both grades, which both route with
0 / 0 tracks since.

Two later failures needed changes before all eight layouts were built:

- With the reset in the access condition, synthesis built the error counters' next-state cones
  differently, and the metal patch stopped: ``no one or two spares give
  u_reg_file.err_walk_q[0]$_SDFFE_PP0P_/D from its cone``. ``226bd25`` keeps the access condition as
  released.
- On the 900 MHz base of ``226bd25``, the ECO's second repair round removed four base buffers that it had
  freed, and the stage stopped on a destroyed object when it released the cells that it held
  (``dbInst_setDoNotTouch: the object was destroyed``). ``9b3b20a`` finds them again by name.

The layout of ``629a242`` at 900 MHz also failed sign-off's electrical check on one pin
(``hold21104/Y 0.3281 ns (at most 0.32)``), a hold buffer on a long wire; slack passed. The layout
of ``226bd25`` has no pin over (13 of 13 items). No change was made for it, and the flow still has no
repair after detailed routing, so a new placement can bring such a pin back.

The eight layouts of ``9b3b20a`` (seven threads, in a clean clone):

=============== ========== =========================================== =====================
layout          final.def  flow figures                                metal patch
=============== ========== =========================================== =====================
900 base        dad4d2f2   loop +251.1 ps at SS, 0 / 0 tracks          --
900 ECO         ada2d2da   50 added, 46 moved; loop +194.9 ps          --
900 metal       ba59a8ed   --                                          65 inputs, 92 nets
900 ECO metal   b2bccab0   --                                          65 inputs
1 GHz base      5d63361a   loop +293.6 ps at SS, 0 / 0 tracks          --
1 GHz ECO       265453cf   131 added, 7 moved; loop +124.4 ps          --
1 GHz metal     cf5ccaf7   --                                          65 inputs
1 GHz ECO metal 6fd5591b   --                                          65 inputs
=============== ========== =========================================== =====================

Their sign-offs are run 056.
