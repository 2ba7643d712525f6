Run 005: a region for the decision loop
=======================================

The RTL had grown to 61 scoreboard entries (commit ``a56dbbd``, with the edits to ``scoreboard.sv``
and ``save_restore.sv`` then in the work tree): 50,606 cells and 9,992 registers after synthesis, and
a core of 173.66 x 115.83 um at 54%, close to the plan's 172 x 115 um. 9,982 flops became scan flops,
in 15 core chains of 659 or 660 and a ring chain of 92.

Cause
-----

Placement met timing, but it had spread the loop's registers over the whole width of the die:

.. code-block:: text

   u_quad_port.walk_q*       128  x    3.4    6.0   10.3  (10th, 50th, 90th percentile, um)
   u_halt_unit.*             132  x    8.7   11.6   13.8
   u_scoreboard.head_q*       32  x  146.2  148.9  150.8
   u_scoreboard.total_q*       8  x  142.4  143.9  144.4

The issue-order FIFO heads sat 130 um east of the port registers, next to the FIFO body and the retire
logic that feeds it. With ideal clocks this costs little, but the plan budgets the loop on one clock
branch, so that launch and capture share the tree and the clock-path derate stays small. Spread over
the die, the two ends of the loop get different branches (run 004 measured 29 ps of skew over the whole
tree and 71 ps on gated port branches).

Fix
---

``floorplan.tcl`` now makes an inclusive region at the lower west corner, behind the lane and walk
pins and under the queue SRAMs' halo, sized for 1,200 um2 (35.86 x 33.48 um), and puts the loop's
registers in its group: the port registers, the halt state, the walk-front entry and the FIFO heads,
542 flops. Other cells may still use the region. The first try lost the region for every flop, since
the scan swap builds each flop anew; ``scan_swap`` now puts the new flop into the old one's group.

Result
------

Both runs are of the same netlist; "before" is the try in which the swap had dropped the flops from
the region.

=============================== ================== ==================
figure                          before             after
=============================== ================== ==================
loop registers, 90% within (um) 143 x 48           33 x 31
loop slack (ps)                 +133.9             +143.1
worst setup slack (ps)          +54.8 (core_clk)   +76.6 (core_clk)
inputs / outputs (ps)           +171.5 / +130.6    +147.1 / +145.7
SRAM in / out (ps)              +219.2 / +392.9    +193.7 / +323.1
worst hold slack (ps)           +21.6              +21.4
SLVT share of cells             7.2%               5.7%
cell area with taps and SRAMs   11,490 um2 (57%)   11,504 um2 (57%)
=============================== ================== ==================

The loop's worst path now ends at ``u_scoreboard.head_q[3][0]``. The block's worst path is a
register-to-register path into ``u_scoreboard.freed_q[61]``. The density around ``halt_unit`` is
30.8% at global placement, well under the 60% kept for the ECO. ``make check-floorplan`` passes on
both stages, ``make ci-flow`` passes, ``make equivalence-check`` proves the CI netlist equal to the RTL, and
``make early`` gives SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc
passed.

Not run: the clock tree and routing. Whether the region keeps its gain behind a real tree is for the
clock-tree stage to show.
