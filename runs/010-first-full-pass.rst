Run 010: first pass through clock tree, routing and sign-off
============================================================

This run takes the placement of run 008 (netlist and ``4_detail.odb`` of commit ``8a6c5d9``) through
the new stages: clock tree, global route, detailed route, fill and GDS, and then through the whole
sign-off run in both modes at SS, TT and FF. The RTL commits that followed (``a232978``, ``99f803e``,
``d57c0a8``) are not in this netlist. Every stage ran once with the settings now in ``flow/settings.tcl``.

Clock tree
----------

The SRAM clock pins are taken off their gated nets before the tree is built. Once the register tree
stands, each SRAM gate gets a small tree of its own and its clock pin is moved up the core tree one
buffer at a time until the SRAMs are clocked with the registers.

.. code-block:: text

   core_clk  Latency 246.9 - 272.2 ps, skew 25.2 ps, largest slew at a register 58.3 ps, wire 23532 um
   ring_clk  Latency 81.2 - 81.9 ps, skew 0.7 ps, largest slew at a register 24.1 ps, wire 134 um
   SRAM clock u_prim_queue.u_write_gate.u_icg (_010642_): 260.1 ps against a mean of 253.9
   SRAM clock u_prim_queue.u_read_gate.u_icg (_010643_): 259.3 ps against a mean of 253.9
   SRAM clock u_save_restore.u_stage_gate.u_icg (_010638_): 244.3 ps against a mean of 253.9

In a first try without the move, the same small trees clocked the SRAMs at 432 ps, 170 ps after the
registers. The
port registers (2,308 on core_clk, 61 on ring_clk) stay within 18.3 ps of the mean arrival at SS and
FF on the routed design, against the 30 ps allowed.

The 542 loop registers share the core tree down to its second level (``clkbuf_2_1__f_core_clk``) of
five or six. That is one quarter of the tree, not the single low branch that the plan asks for.

Global route
------------

Run 006 saw its overflow in the strip east of the loop region. After the tree and 4,300 hold buffers
that strip is clear, and the overflow has moved to the west edge of staging SRAM 0, at x 93 to 96 um
from the die's bottom edge up to y 70 um. A trial with the stock reserve of 0.25 on every layer gave
940 tracks there; padding the cells of the old strip made it worse (1,348).

The cause is the floorplan. The dispatch lane registers stand beside the loop region, their 200 output
pins on the lower east edge (y 4 to 58 um), and the hub pins lie under the staging SRAMs. These wires
cross the staging pair, where M2 and M4 are blocked and only M6 is left, or the 6.5 um
band beneath it. We cut the reserves above M3, where no cell pin needs them. M6 keeps least, since it
is the only horizontal layer over the SRAMs.

============================================== ==================
layer adjustments (M2, M3, M4, M5, M6, M7)     overflow (tracks)
============================================== ==================
0.25 on every layer                            940
0.25, 0.25, 0.15, 0.15, 0.10, 0.15             89
0.25, 0.20, 0.10, 0.10, 0.05, 0.10 (kept)      76, 62 after repair
0.15, 0.15, 0.05, 0.10, 0.00, 0.10             42
============================================== ==================

The first two trials ended after the router's first pass, the others after its 50 rounds. The global
route did not converge to zero overflow. Detailed routing was started on the 62 tracks
left, every one of them with free tracks before the adjustment. The router finished in one minute with
no violations.

Results
-------

Timing is from the flow: estimated wires at the clock tree and global route, extracted wires after
detailed route, both corners loaded. Hold is the worst of SS and FF.

=========================== =============== =============== ===============
figure                      clock tree      global route    routed and filled
=========================== =============== =============== ===============
worst setup slack (ps)      +76.2           +52.0           +94.9
loop slack (ps)             +118.5          +125.5          +126.2
worst hold slack (ps)       +15.0           +15.0           +11.3
overflow (tracks)           not run         62              62
router violations           not run         not run         0
cell area (um2)             11,991 (60%)    12,100 (60%)    12,100 (60%)
=========================== =============== =============== ===============

Sign-off
--------

``make signoff`` ran the whole sign-off on ``final.def`` and ``final.gds`` in 51 minutes, then the
port-trace comparison (12 of 12 traces equal) and the floorplan checks (no misses at either stage).
The own checks of run 009 then passed on the same ``final.def``: 16 chains shifted clean, no unknown
control output, SLVT at 9.2%. Timing, clocks, electrical, routing, DRC, LVS, grid and drop all passed. Two checks failed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 560 s
   PASS  routing      5 of 5 items passed, 1326 s
   PASS  drc          3 of 3 items passed, 1780 s
           note: 34703 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  rtl          5 of 6 items passed, 1782 s
           fail registers: 218 of 9995 registers' next states differ from the RTL: u_prim_queue.offer_tag_q[0], ...
           note: 4 registers of the RTL have no partner: head_queued[2], head_queued[1], head_queued[0], head_queued[3]
   PASS  clocks       16 of 16 items passed, 2882 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rpc: run once with --record, and commit it
   SIGNOFF FAIL rpc (not signed off): 27 passed; failed: rtl, record

The rtl failure is the netlist's age: the registers that differ belong to the RTL commits that came
after the netlist. The record needs a run with ``--record``, which ``make signoff`` now passes. Both
stand in ``signoff/pending``, with the global-route overflow and the loop's clock branch.

=============================== ========== =========================
figure (sign-off)               value      bound
=============================== ========== =========================
setup slack, func SS (ps)       +150.6     0
hold slack, func FF (ps)        +10.5      0
clock latency, SS / FF (ps)     252 / 143
clock skew (ps)                 36.8
port register skew (ps)         18.6       30
clock slew at registers (ps)    33.0       60
static drop (%)                 2.58       3.0
DRC markers judged              0          0
utilization (%)                 60.2
=============================== ========== =========================

Rebuild on the current RTL
--------------------------

After the sign-off run we synthesized the RTL of ``bddbc89`` (51,082 cells) and ran the whole flow
again into ``build/flow/next``, with the same settings, in about ten minutes. Sign-off was not run on it.

=========================== =============== =============== ===============
figure                      clock tree      global route    routed and filled
=========================== =============== =============== ===============
worst setup slack (ps)      +79.9           +58.1           +87.6
loop slack (ps)             +88.0           +71.2           +87.7
worst hold slack (ps)       +14.2           +15.0           +13.1
overflow (tracks)           not run         0               0
router violations           not run         not run         0
cell area (um2)             12,235 (60%)    12,326 (60%)    12,326 (60%)
=========================== =============== =============== ===============

This placement routed globally with no overflow, so the wall at staging SRAM 0 rests on the placement
as much as on the floorplan. The loop registers now share only the root's first level, and the loop
keeps 87.7 ps of the 70 ps that the ECO needs. Port registers stay within 13.6 ps of the mean.

Next
----

- Run ``make signoff`` on the current RTL, as the rebuild above, to close rtl and record.
- Clear the overflow at its cause: raise the staging pair off the south edge, or give the dispatch lane
  registers a region at the east edge so that their wires cross above the staging SRAMs.
- Give the loop registers one branch of the tree: a buffer of their own at the region's centre, built
  before the core tree with its nets listed for the tree builder.
- The clock tree added 4,300 hold buffers at a 15 ps margin, most on scan paths between neighbouring
  flops. A smaller margin on shift paths alone would save area in the crowded band.
