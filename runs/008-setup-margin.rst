Run 008: placement repair with a setup margin
=============================================

Run 007 showed that the loop's slack at placement moves by some 70 ps with changes that do not touch
it, and that at its low end it only just keeps the 70 ps that the plan reserves for the ECO. Setup
repair after detailed placement aimed at zero slack, so it stopped as soon as each path met.

We gave ``repair_timing`` a setup margin of 75 ps, a little over the ECO's reserve, on the same
``3_global.odb`` as run 007, and changed nothing else. It is one setting with a reason, tried once.

Result
------

.. code-block:: text

   max_delay/setup group loop       u_scoreboard.head_q[2][4]$_SDFF_PP0_/D    1049.9  917.8  132.1 (MET)
   max_delay/setup group core_clk   u_scoreboard.freed_q[12]$_SDFF_PP0_/D     1029.7  916.9  112.9 (MET)
   max_delay/setup group inputs     u_scoreboard.g_slot[35].emitted_q[11]$_SDFF_PP0_/SE  1016.2 882.5 133.7 (MET)
   max_delay/setup group outputs    scan_out[12] (output)                     521.0  391.9  129.1 (MET)

=============================== =============== ===============
figure                          no margin (007) 75 ps margin
=============================== =============== ===============
loop slack (ps)                 +72.2           +132.1
worst setup slack (ps)          +57.5           +112.9
worst hold slack (ps)           +22.2           +22.2
SLVT share of cells             5.3%            7.1%
cell area with taps and SRAMs   11,507 um2      11,496 um2
=============================== =============== ===============

Repair reached 92.9 ps by its own count and left every group above 112 ps. It cost no area; it
traded some RVT cells for LVT and SLVT ones, and SLVT stays far under the 35% limit. The flow keeps
the margin. The request for a shallower FIFO pop in run 007 stands, since the loop's slack should
not rest on repair alone.

Not run: the clock tree and routing, so the margin's worth behind a real tree is still to be seen.
