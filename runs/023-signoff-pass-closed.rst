Run 023: SIGNOFF PASS of the closed base layout, rebuilt from an empty build folder
===================================================================================

The base revision was rebuilt from an empty build folder on a new machine, at ``27feb98`` (the flow
and RTL of ``949ecc7``): ``make gds`` from synthesis to GDS took under six minutes with eight threads.
Then ``make signoff`` ran the whole sign-off of ``signoff/rpc.toml`` with ``--record`` (33 minutes,
``-j 8``). The ECO part of that target was stopped before its sign-off, because the ECO layout had
missed setup in its own report (run 029); the base's trace comparison, floorplan check and own checks
were then run by hand with the commands of ``signoff-base``.

.. code-block:: text

   overflow: route 1 of 2: 0 tracks (M1 0, M2 0, M3 0, M4 0, M5 0, M6 0, M7 0)
   overflow: route 2 of 2: 0 tracks (M1 0, M2 0, M3 0, M4 0, M5 0, M6 0, M7 0)
   overflow: pass
   loop path u_quad_port.data_q[0][0]$_DFF_P_ -> u_scoreboard.head_ptr_q[54]$_SDFF_PP0_: slack 243.6 ps,
     clock paths 6 and 6 deep share 3 (loop_clock_branch), CRPR 21.8 ps

   PASS  electrical   13 of 13 items passed, 546 s
   PASS  slack        42 of 42 items passed, 548 s
   PASS  drc          3 of 3 items passed, 1003 s
   PASS  ir           2 of 2 items passed, 1013 s
   PASS  mutants      2 of 2 items passed, 1178 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rast_prim_ready`` keeps its port buffer (``949ecc7``), so the electrical check that stopped run 022
passes. ``runs/signoff.csv`` holds this run's figures.

Figures
-------

=================================== ================================= =====================
figure                              run 023                           source
=================================== ================================= =====================
setup slack, func SS / TT / FF      +83.1 / +249.4 / +313.6 ps        sign-off slack
setup slack, shift SS               +325.6 ps                         sign-off slack
hold slack, worst (func and shift)  +14.0 ps at FF                    sign-off slack
port register skew                  17.3 ps (limit 30)                sign-off
clock latency, skew, slew at SS     260.4 ps, 35.2 ps, 28.8 ps        sign-off
static IR drop                      2.59% (18.2 mV)                   sign-off ir
DRC, router violations              0, 0                              sign-off drc, routing
cells after synthesis               51,020 (9,994 registers)          sign-off size
placed cells, cell area             66,992, 8,389.5 um2               sign-off
utilization after routing           59.8%                             sign-off
die, core                           178.85 x 120.69 um (21,585 um2),  sign-off goals
                                    174.53 x 116.37 um
decision loop slack at SS           +243.6 ps                         flow report, routed
global-route overflow               0 and 0 tracks                    flow check
hold buffers                        3,058 (10, 2,928, 120)            flow logs, CTS and
                                                                      global route
lines, branches                     99.8%, 99.3%                      sign-off coverage
mutants                             28 of 30, 18 of 20 in control     sign-off mutants
=================================== ================================= =====================

Own checks
----------

.. code-block:: text

   test-workload ... test-ring: 12 of 12 traces equal to the first passing RTL's
   check: 0 misses                       (floorplan check at global placement)
   scan: 16 chains, 9984 flops, 2028 shifts, 0 chains failed
   xprop: 73 samples of 13 control outputs, 0 unknown
   slvt: 6.0% of 66992 standard cells, limit 35%: pass
   power: idle 1.757 mW over full load 14.934 mW is 11.8%, limit 15%: pass
   power: idle of 12 instances 21.08 mW

The idle and full-load figures are standard cells only. The ten SRAMs add 1.289 mW idle and
40.8 mW at full load on their typical-only Liberty, which makes the SRAM parts estimates.

Against the closure targets
---------------------------

- Global-route overflow is 0 on both routes, with the layer reserves of run 015 (M2 and M3 0.25, M4,
  M5 and M7 0.15, M6 0.10).
- The decision loop keeps +243.6 ps at SS in the routed, extracted flow report, against the 120 ps
  that the plan reserves for the ECO; its 611 registers share their clock path down to
  ``loop_clock_branch`` (level 3 of 6), worth 21.8 ps of CRPR at SS.
- Setup and hold pass at every corner in both modes in sign-off, and the die is 21,585 um2 against the
  outline goal of 21,686 um2.
- ``signoff/pending`` is empty.
