Run 031: make signoff of both revisions from a clean checkout
=============================================================

``make signoff`` ran on a clean checkout of ``c5c38d6`` in a folder of its own, with an empty build
folder, from 04:00 to 05:08 UTC (68 minutes, 8 threads for the layout, ``-j 8`` for sign-off). It
synthesized and laid out the base to GDS, made the ECO on the base's routed database, and ran in turn
the whole sign-off of ``signoff/rpc.toml`` with ``--record``, the base's port traces, floorplan check
and own checks, the whole sign-off of ``signoff/rpc_eco.toml`` with ``--record``, the trace
comparison of both revisions and the own checks on the ECO layout. Every step passed and the target
exited 0.

A first clean run of ``7dafd5e`` (the same design, flow and scripts) gave the same base figures and
SIGNOFF PASS at level ``rpc``, but its top-level make was stopped by a signal sent to another build
before the ECO's sign-off began, so it is not counted. The base's ``final.def`` was byte for byte the same in both clean runs and in
run 023's build, and the ECO's in both clean runs and in run 029's second trial.

.. code-block:: text

   overflow: route 1 of 2: 0 tracks (M1 0, M2 0, M3 0, M4 0, M5 0, M6 0, M7 0)
   overflow: route 2 of 2: 0 tracks (M1 0, M2 0, M3 0, M4 0, M5 0, M6 0, M7 0)
   SIGNOFF PASS rpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   eco: repair round 1 frees 20 cells of failing paths
   eco: decision loop slack at SS 243.6 ps before, 179.8 ps after
   eco: 47 cells added, 9 moved, 39 resized, 15 removed, 151 nets rerouted
   eco: worst setup slack at SS 49.1 ps, worst hold slack at FF 13.8 ps
   PASS  frozen       6 of 6 items passed, 156 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS rpc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures of both configurations from this run.

Figures
-------

===================================== ========================= =========================
figure                                base (``rpc``)            ECO (``rpc_eco``)
===================================== ========================= =========================
setup slack, func SS / TT / FF (ps)   +83.1 / +249.4 / +313.6   +72.7 / +248.9 / +313.6
setup slack, shift SS (ps)            +325.6                    +326.4
hold slack, worst (ps)                +14.0 (FF)                +14.0 (FF)
port register skew (ps, limit 30)     17.3                      17.3
clock latency / skew at SS (ps)       260.4 / 35.2              260.5 / 35.2
static IR drop (limit 3%)             2.59% (18.2 mV)           2.59% (18.2 mV)
DRC, router violations                0, 0                      0, 0
cells after synthesis                 51,020                    50,657
registers                             9,994                     9,995
placed cells, cell area               66,992, 8,389.5 um2       67,024, 8,392.9 um2
utilization after routing             59.8%                     59.8%
die (goal 21,686 um2)                 21,585 um2                21,585 um2
decision loop slack at SS (flow)      +243.6 ps                 +179.8 ps
cells added / moved (goal 300)        --                        47 / 9, 56 in all
cells resized / removed               --                        39 / 15
nets rerouted (sign-off's count)      --                        193
lines, branches                       99.8%, 99.3%              99.8%, 99.3%
mutants, all / control                28 of 30, 18 of 20        28 of 30, 18 of 20
bench quads / primitives a cycle      4.000 / 1.000             4.000 / 1.000
===================================== ========================= =========================

The ECO netlist has fewer cells after synthesis than the base because it is synthesized on its own;
the layout keeps the base's cells and adds 47. The frozen table passed: ports, clock tree, pins, pin
order and outline are the base's, with the new flop's clock pin as the one exception.

Own checks
----------

.. code-block:: text

   base  test-workload ... test-ring: 12 of 12 traces equal to the first passing RTL's
   base  check: 0 misses                (floorplan and scan check)
   base  scan: 16 chains, 9984 flops, 2028 shifts, 0 chains failed
   base  xprop: 73 samples of 13 control outputs, 0 unknown
   base  slvt: 6.0% of 66992 standard cells, limit 35%: pass
   base  power: idle 1.757 mW over full load 14.934 mW is 11.8%, limit 15%: pass
   base  power: idle of 12 instances 21.08 mW

   ECO   ECO TRACES PASS: 12 runs   (10 identical; interlock and cycles explained at cycles 61 and 269)
   ECO   scan: 16 chains, 9985 flops, 2031 shifts, 0 chains failed   (chain 2: 661 flops)
   ECO   xprop: 73 samples of 13 control outputs, 0 unknown
   ECO   slvt: 6.1% of 67024 standard cells, limit 35%: pass
   ECO   power: idle 1.759 mW over full load 14.938 mW is 11.8%, limit 15%: pass
   ECO   power: idle of 12 instances 21.11 mW

The trace comparison regenerated ``doc/eco_traces.rst``, which now names the RTL of ``c5c38d6``
(the RTL is that of ``949ecc7``). The idle and full-load figures are standard cells only; the SRAMs
add 1.289 mW idle and 40.8 mW at full load on their typical-only Liberty.

The release bars were run next, on the same build folder (run 032).
