Run 019: the base layout closed, through GDS and the sign-off timing checks
===========================================================================

This run takes run 012's netlist (the frozen RTL, ``bddbc89``) through the flow of commit ``ed67917``
from the floorplan to the GDS, with four threads: the floorplan and layer reserves of run 015, the
chains of run 016, the loop branch of run 017 and the loop margin of run 018. The flow took about
fifteen minutes on a shared machine. We then ran ``signoff run --only slack,electrical`` on its
``final.def`` and the project's own checks on the same layout.

Result
------

Flow figures are at SS with both corners loaded: estimated wires up to the global route, extracted
wires after detailed routing. Hold is the worst of SS and FF.

=========================== ============= ============= ============= =============
figure                      placement     clock tree    global route  routed, filled
=========================== ============= ============= ============= =============
worst setup slack (ps)      +103.0        +81.6         +50.1         +66.1
loop slack (ps)             +255.2        +218.3        +178.0        +176.4
worst hold slack (ps)       +21.3         +15.0         +15.0         +12.0
overflow (tracks)           not run       not run       0, then 0     --
router violations           not run       not run       not run       0
hold buffers                --            1,818         2,944         2,944
cell area (um2)             11,635 (57%)  11,927 (58%)  12,012 (59%)  12,012 (59%)
=========================== ============= ============= ============= =============

.. code-block:: text

   overflow: route 1 of 2: 0 tracks (M1 0, M2 0, M3 0, M4 0, M5 0, M6 0, M7 0)
   overflow: route 2 of 2: 0 tracks (M1 0, M2 0, M3 0, M4 0, M5 0, M6 0, M7 0)
   overflow: pass
   loop branch loop_clock_branch: arrival 138.8 to 158.0 ps at SS, least CRPR of a loop path 19.2 ps
   PASS  electrical   13 of 13 items passed, 772 s
   PASS  slack        42 of 42 items passed, 773 s
   figures: period_ns=1.111 setup_slack_ns=0.081968 hold_slack_ns=0.010314

=================================== ================ ================ ==========
figure                              run 012          run 019          bound
=================================== ================ ================ ==========
die (um)                            179.28 x 120.96  179.28 x 120.96  21,686 um2
starting utilization                53.9%            53.9%            54%
setup slack, func SS, sign-off      +105.2 ps        +82.0 ps         0
hold slack, FF, sign-off            +11.1 ps         +10.3 ps         0
loop slack at SS, routed (flow)     +87.7 ps         +176.4 ps        120 ps
port register skew, SS and FF       14.8 ps          15.0 ps          30 ps
global-route overflow, both routes  0 and 0, with    0 and 0          0
                                    cut reserves
router violations                   0                0                0
hold buffers                        7,318            2,944            --
SLVT share of cells                 4.5%             3.2%             35%
utilization after routing           60.4%            59%              --
=================================== ================ ================ ==========

Sign-off's worst setup path is ``u_scoreboard.delta_tag_q[2][7]`` into ``freed_q[17]`` (+82.0 ps), a
retire path outside the loop, and its worst hold path the queue SRAM 7 write data from
``u_prim_queue.in_data_q[454]`` (+10.3 ps at FF). The starting utilization is 53.89% against run
012's 53.93%, because the rows beside the staging pair hold a few taps less (106 um2 of taps against
114).

Own checks
----------

All were run on this run's layout or its stages:

======================================= ====================================================
check                                   result
======================================= ====================================================
``make ci-flow``                        passed, on a fresh build to global placement in
                                        ``build/closure/ci``. No unconstrained endpoint, 10
                                        SRAMs fixed, 546 and 200 registers in the regions
``make check-floorplan``                0 misses at the floorplan and at global placement of
                                        the same build
``make scan-check``                     16 of 16 chains of ``final.def`` shift their length
                                        (659 or 660 flops, 92 on the ring chain)
``make slvt-check``                     3.2% of 64,665 standard cells, pass
``make equivalence-check``              the same build's netlist against the frozen RTL
                                        (copied from ``bddbc89``, since ``main`` now holds
                                        run 020's), equivalent
floorplan check on run 012's layout     4 misses: the pair away from the east edge, a hub
                                        pin outside it, the dispatch pins, no dispatch
                                        region
======================================= ====================================================

Not run
-------

- The whole sign-off: clocks (slew at TT, port skew at every corner), routing, DRC, LVS, drop,
  power and the function checks. The staging SRAMs moved, so the grid check and the static drop
  need a run as well.
- The port traces, and the power and unknown-output checks.
- The loop slack with sign-off's own extraction, which its slack check does not give by group. Its
  worst path over the whole design is +82.0 ps.
- The RTL of run 020 through routing. See below.

The RTL of run 020
------------------

The one-hot head pointer of run 020 (``2bcffee``) reached ``main`` during this run. We synthesized it
(51,030 cells, a die of 178.85 x 120.69 um from its smaller area) and ran the same flow on it. Its
global route stage fails the check:

.. code-block:: text

   overflow: route 1 of 2: 34 tracks (M1 0, M2 3, M3 16, M4 1, M5 8, M6 0, M7 6)
   overflow: route 2 of 2: 15 tracks (M1 0, M2 0, M3 9, M4 0, M5 1, M6 0, M7 5)

Nearly all of it is vertical, along the top of the loop region west of x 20 um. There the wires of
``rast_walk_data`` and ``rast_resume_data`` meet the loop region, which holds 611 registers with this
RTL, and the 14 um band beside the queue block. We tried two changes on both netlists, up to the
global route:

=========================================================== ============ ============
change (tracks on the first route, then after repair)       run 019 RTL  run 020 RTL
=========================================================== ============ ============
none, the flow as committed                                 0, 0         34, 15
``rast_resume_data`` in the offer group, the plan's order   0, 6         1, 1
the same, with a west band 2.16 um wider                    0, 1         8, 8
=========================================================== ============ ============

Neither holds zero on both netlists, and the margin is a few tracks either way, so the flow stays as
committed. On ``main``'s RTL the global route stage will stop at its check until the floorplan gains
room at that corner.
