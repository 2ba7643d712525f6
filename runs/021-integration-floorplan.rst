Run 021: the closed flow on the present RTL, and two floorplan fixes
====================================================================

Run 019 closed the flow on the frozen RTL's netlist. Since then the RTL has gained the one-hot FIFO head
pointer (run 020) and the ECO provisions of ``447b1b4`` (four pass flops, a pop flop and the kept
walk-front interlock flop), and the floorplan caps the core at the outline goal (``7c7df5c``). We ran
the whole flow of ``7c7df5c`` on that RTL, with eight threads, into a folder of its own, and then twice
more with the two fixes below, which were committed as ``1409501``.

Synthesis gave 51,030 cells. The core came out at 174.53 x 116.37 um (die 178.85 x 120.69 um,
21,585 um2), under the cap, at 54% starting utilization.

First build: overflow at the loop region
----------------------------------------

The global route stage failed its overflow check:

.. code-block:: text

   overflow: route 1 of 2: 34 tracks (M1 0, M2 3, M3 16, M4 1, M5 8, M6 0, M7 6)
   overflow: route 2 of 2: 15 tracks (M1 0, M2 0, M3 9, M4 0, M5 1, M6 0, M7 5)
   overflow: FAIL

The congestion map put all 13 overflowing gcell edges on one row at y = 34.8 um, from x = 0.6 to 6 um:
the top edge of the loop region, next to the west pins. The congestion report names the nets. Most
are ``rast_resume_data``, with ``rast_walk_data`` and ``rast_quad_data`` bits. The resume walk state
is an output that the restore logic drives from the middle of the die, and its 128 pins sat at the
top of the lane pin group, beside the loop region. Its wires came down the west edge over the region's
top, where the lane and walk wires into the region already take the vertical tracks.

The resume pins now leave with the primitive offer, above the loop region beside the queue SRAMs,
where the offer registers sit (``flow/pins.tcl``).

Second build: one track at staging SRAM 0
-----------------------------------------

.. code-block:: text

   overflow: route 1 of 2: 1 tracks (M1 0, M2 0, M3 0, M4 0, M5 0, M6 1, M7 0)
   overflow: route 2 of 2: 0 tracks (M1 0, M2 0, M3 0, M4 0, M5 0, M6 0, M7 0)

The loop region was clear. The one track left was on M6 at the west edge of staging SRAM 0
(x = 128.8 um, y = 33 um), where run 015 found the old overflow. We counted the nets of the global
route's guides that cross the middle of SRAM 0 on M6: 289, of which 81 reach a staging SRAM pin and
most of the rest are the nets between the SRAMs' logic and their hold buffers in the channel. With the
pins of both SRAMs facing the shared channel, every wire of both SRAMs crossed SRAM 0, where M6 is
the only horizontal layer.

Both staging SRAMs now stand at R0 (``flow/macros.tcl``): SRAM 0's pins face the logic to the west,
and SRAM 1's face the channel behind SRAM 0, so that only SRAM 1's wires cross SRAM 0. The floorplan
check accepts either a logic-facing pin edge with no SRAM within 20 um or a channel behind a staging
SRAM, and counts that channel's blockage (``flow/check_floorplan.tcl``).

Third build
-----------

.. code-block:: text

   overflow: route 1 of 2: 0 tracks (M1 0, M2 0, M3 0, M4 0, M5 0, M6 0, M7 0)
   overflow: route 2 of 2: 0 tracks (M1 0, M2 0, M3 0, M4 0, M5 0, M6 0, M7 0)
   overflow: pass
   loop branch loop_clock_branch: arrival 185.1 to 210.5 ps at SS, least CRPR of a loop path 25.4 ps
   loop path u_quad_port.data_q[0][0]$_DFF_P_ -> u_scoreboard.total_q[5]$_SDFF_PP0_: slack 270.1 ps,
     clock paths 7 and 7 deep share 4 (loop_clock_branch), CRPR 25.4 ps
   check: 0 misses   (floorplan check at 1_floorplan and 3_global)

=========================== ============= =============
figure (flow, SS)           run 019       run 021
=========================== ============= =============
RTL                         ``bddbc89``   ``c8156f9``
cells after synthesis       51,082        51,030
overflow, both routes       0 and 0       0 and 0
worst setup slack, routed   +66.1 ps      +74.7 ps
loop slack, routed          +176.4 ps     +270.1 ps
worst hold slack, routed    +12.0 ps      +13.6 ps
router violations           0             0
utilization after routing   59%           60%
=========================== ============= =============

This layout went to the whole sign-off as run 022.
