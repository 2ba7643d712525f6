Run 012: the frozen RTL through layout and the whole sign-off
==============================================================

``make signoff`` rebuilt the layout from the frozen RTL (commit ``bddbc89``, tree at ``854fc4a``):
synthesis, floorplan, scan, placement, clock tree, routing, fill and GDS, then the whole sign-off run
in both modes at SS, TT and FF, the port traces, the floorplan checks and the own checks. The flow
took about five minutes and the sign-off run 44 minutes.

Result
------

Every sign-off check passed but two, and both failed only because the pending list still named items
of run 010 under which nothing fails any more:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 929 s
           fail pending/registers: nothing fails under the pending row rpc:rtl:registers: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row rpc:record: remove the row
           note: 18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rpc (not signed off): 27 passed; failed: rtl, record; not applicable: frozen, antenna, rebuilt, levels, faults

The two rows were removed and the figures committed in ``runs/signoff.csv``. All twelve port traces
were equal, the floorplan checks found no miss at either stage, and the own checks passed: 16 chains
shift through 9,986 flops, no control output is unknown after reset, SLVT is 4.5% of the standard
cells, and idle standard-cell power is 1.753 mW against 14.791 mW at full load (11.9%, 21.0 mW for
twelve instances).

=============================== ============ ===================================
figure (sign-off)               value        bound
=============================== ============ ===================================
setup slack, func SS (ps)       +105.2       0
hold slack, func and shift FF   +11.1        0
clock latency (ps)              247          none
clock skew (ps)                 30.3         none
port register skew (ps)         14.8         30
clock slew at registers (ps)    28.6         60
static drop (%)                 2.59         3.0
router violations, DRC judged   0, 0         0
cells after synthesis           51,072       none
cells placed, fill and taps     69,463       none
utilization (%)                 60.4         none (54 at the start)
power at TT, workload (mW)      82.1         none (70.4 of it in the SRAMs)
=============================== ============ ===================================

Open
----

The flow's routed report gives the decision loop +87.7 ps at SS (``u_scoreboard.head_q``), short of
the 120 ps that the plan keeps for the ECO. Repair stops once every path holds 75 ps, so the loop
ends near that margin. The global route still leaves about 57 tracks over the adjusted capacity at
the west edge of staging SRAM 0 after repair, which detailed routing takes with no violation. The loop
registers share the clock tree only below its root. All three stand in ``signoff/pending``.
