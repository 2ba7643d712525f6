Run 007: staging SRAM straps, and how far placement moves the loop
==================================================================

The floorplan log of run 005 held 110 warnings of one kind, all on the staging SRAMs:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between M4 and M5 at (110.3760, 9.0240) - (110.4160, 9.1200) on VDD

The last M5 strap of each staging SRAM (pitch 5.4 um, offset 0.3 um) ended over the last 0.04 um of
the SRAM's M4 supply pins, where no via fits, so that strap met none of the 55 pin shapes it crossed.
With an offset of 1.0 um every strap lies over the full pin width, and the floorplan log has no
PDN-0110 left. The queue SRAMs were not affected (two VDD and two VSS straps each, as before).

Nothing else changed, netlist included, yet the placed timing moved:

=============================== =============== ===============
figure                          offset 0.3 um   offset 1.0 um
=============================== =============== ===============
loop slack (ps)                 +143.1          +72.2
worst setup slack (ps)          +76.6           +57.5
worst hold slack (ps)           +21.4           +22.2
SLVT share of cells             5.7%            5.3%
cell area with taps and SRAMs   11,504 um2      11,507 um2
=============================== =============== ===============

We ran both settings from the same synthesized netlist in separate folders, and ran the second setting
twice: each run repeats to the picosecond, so the difference is the placer's answer to a small change
of the supply wiring (which its routing estimate counts), not noise between runs. The loop's worst path
now runs from the FIFO count ``u_scoreboard.total_q[4]`` through about 20 gates to the FIFO head pointer
``u_scoreboard.head_ptr_q[1]``, almost all of it logic: the number of heads that may pop (0 to 4) is
worked out from the registered count in the same cycle.

The loop's slack at placement thus spans some 70 ps with changes that have nothing to do with it, and
at its low end it only just keeps the 70 ps that the plan reserves for the ECO. We keep the corrected
straps, and ask the RTL for a shallower FIFO pop (see the request below) rather than tune the placer.

On this placed layout, ``signoff run signoff/rpc.toml -D layout=4_detail --only
placement,macros,grid,crossings,structure`` passed all five checks (SIGNOFF PARTIAL), so the taps, the
SRAMs' views and models, the supply connections, the crossing entries and the netlist's structure hold
before the clock tree. Not run here: the clock tree and routing.

Request to the RTL
------------------

Keep registered flags of "at least k tags queued" for k = 1 to 4 beside ``total_q``, updated with it,
so that the pop count of the decision loop no longer compares the count in the same cycle.
