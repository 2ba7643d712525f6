Run 006: trial global route of the placed design
================================================

Routing is not part of this flow yet. To see whether the placement of run 005 can be routed, we ran
the global router on a copy of ``4_detail.odb`` with signals on M2 to M7, clocks on M4 to M7 and a
layer adjustment of 0.25, and timed the result on the global routes.

Result
------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4              458055        220056           48.04%             2 /  0 / 95
   M6              333330        184709           55.41%             1 /  0 / 93
   [INFO GRT-0018] Total wirelength: 732771 um

After the router's last pass, 210 gcell edges were 214 tracks over the adjusted capacity, every one
of them with tracks still free before the adjustment. The tightest spot, at (52.4, 18.2) to
(54.7, 20.5) um, needs 106% of what detailed routing can fill, and 1.1% of the die is above 100%.

Setup still met on the global routes (no negative slack), and the worst hold slack was +21.2 ps with
ideal clocks. The overflow is small and lies within the 0.25 adjustment, so detailed routing should
absorb it, but it shows where the die is short of horizontal tracks.

Diagnosis
---------

The overflowing edges are horizontal (M4 and M6) and gather in one strip: 126 of the 177 in the
router's congestion report lie at x 50 to 70 um and y 10 to 50 um, that is under and beside the lower row of queue SRAMs, just east of the
loop region. Over an SRAM only M6 is left for horizontal wires, since the SRAMs block M1 to M4. Of the
300 nets that cross these edges most often, 113 end at scoreboard registers and 130 join only inner logic,
most of it the scoreboard's; the rest belong to the queue, the lane ports and dispatch. This is the
broadcast that the requirements warn of: the loop's registered deltas and the twelve retire tags go to
every one of the 64 slots, whose fields lie east of the loop region.

Nothing was changed for this run. If detailed routing leaves violations in that strip, the first
remedies are a lower placement density along the east side of the loop region and a wider gap under
the queue block, not a larger die.

Not run: detailed routing, DRC, and a tree-aware hold check.
