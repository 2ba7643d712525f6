Run 015: a floorplan for the global route, and the layer reserves
=================================================================

Run 014 showed that run 012's layout routes globally only with the reserves above M3 cut to 0.05 to
0.10, and that with the platform's quarter it overflows by 187 tracks on the first route. Two flows
cross the staging pair there. The 200-bit dispatch lane ran from the loop region to output registers
beside SRAM 0 and on to pins on the lower east edge, and the hub wires ran from pins under the pair
to logic west of it. Over the pair only M6 is left for horizontal wires.

We judged each floorplan idea by routing the detailed placement globally at the platform's reserve,
with the congestion report drawn over the placement (``make congestion-map``), and took the better
ones through the clock tree and the global route stage. Every build used the netlist of run 012 and
four threads.

Floorplan trials
----------------

=== ================================================================== ================
no. change                                                              overflow (tracks)
=== ================================================================== ================
--  run 012's floorplan                                                 144
1   staging pair to the south-east corner with the hub pins beneath    150
    it, lane pins on 13 um just above the pair and lane registers in
    a region behind them
2   as 1, with lane pins and region half a channel (7 um) higher        78
3   as 2, with the loop region halved to 600 um2                        157
4   pair in the south centre raised by 17 um, lane pins on the lower    121
    east edge and the lane under the pair
5   as 2, with the logic between loop registers and the FIFO body       763
    in the loop region
6   as 2, with the gates that feed the lane registers in their region   83
7   as 2, with the staging beat registers over the pair's channel       177
8   as 2, with the queue block 2.16 um higher                           353
9   as 2, with the queue channels' blockages 24 rows below the block    81
10  as 2, with cells held to 50% between the loop region and the        125
    queue block's east end
11  as 2, with the eight queue SRAMs in one row                         1,768
12  as 2, with 8.64 um between the queue rows                           79
=== ================================================================== ================

Trial 1 took the dispatch lane off the staging pair, but the overflow moved to the pair's upper
left corner, where the lane and the wires into the pair's channel turned the same corner. Half a
channel's width between the pair and the lane pins (trial 2) halved it. The loop region keeps other
cells out, so a smaller region (3) or one holding the loop's logic (5) built a wall of registers and
wires along its east edge. Trials 6 to 12 moved the remaining overflow about rather than removing
it. Over several trials the rest sat at the same places: the edges of the SRAMs, where M6 alone
crosses, and a band under the queue block east of the loop region, through which every horizontal
wire of the west third passes.

The floorplan keeps trial 2 and the channel blockages of trial 9. With the loop changes of runs 017
and 018 in place, the blockages took the overflow away from under queue SRAM 6's pin corner (121
tracks on the first route at the platform's quarter without them, 56 with them). Detailed placement
now ends with ``improve_placement``, which shortened the wires by 2.3%. Through the clock tree and the
global route stage, at the platform's quarter:

======================================================= =========== ============
layout                                                  first route after repair
======================================================= =========== ============
run 012                                                 187         112
lane pins and region over the pair, pair left in place  188         133
trial 1                                                 198         108
trial 2                                                 82          53
final floorplan                                         60          not run
======================================================= =========== ============

.. image:: 015-congestion-platform-reserve.png

Trial 2 with the loop changes was also routed in detail at the platform's quarter. Its global route
before detailed routing left 114 tracks, and detailed routing still ended with no violations, so the
platform's reserve is generous for this kit. That layout counts the vias that land on each layer:

======================== ====== ====== ====== ====== ====== ======
layer                    M2     M3     M4     M5     M6     M7
======================== ====== ====== ====== ====== ====== ======
vias landing (thousands) 527    407    169    86     42     14
share of the tracks      7.9%   5.2%   3.8%   1.9%   1.7%   0.5%
======================== ====== ====== ====== ====== ====== ======

The share takes two track pitches for each landing, over the core's track length.

Reserves
--------

M2 and M3 keep the platform's quarter, since every cell pin is on M1 and is reached through them. We
first gave M4 to M7 0.15, enough for their vias several times over and for the SRAM pins on M4. With
the final floorplan that left 13 tracks on the first route and 2 after repair. Eleven of the first
route's lay on M6 over the edge of an SRAM (capacity 7, demand 8), the rest on M2. M6 is the only horizontal layer over the
SRAMs, and nothing lands on it there, so it was given 0.10. This last step followed the overflow.

======================================== ============ ============
reserves (M2, M3, M4, M5, M6, M7)        first route  after repair
======================================== ============ ============
0.25, 0.25, 0.15, 0.15, 0.15, 0.15       13           2
0.25, 0.25, 0.15, 0.15, 0.10, 0.15       0            0
======================================== ============ ============

Against run 012 every layer keeps at least as much: M3 0.05 more, M4 0.05, M5 0.05, M6 0.05 and M7
0.05. The overflow check of run 014 passed on both routes of the stage. Detailed routing now follows
the guides of the route after repair (``write_guides`` and ``read_guides``), so it starts from the
route that the check passed and no longer routes globally again.

Not checked
-----------

- The figures are from one netlist. A few tracks come and go with small changes of the placement
  (trials 2, 6 and 9 differ by 5 tracks at placement), so another netlist can leave a track or two,
  which the check will report.
- Region reserves over the SRAMs alone were tried and dropped: the router's region adjustment took
  almost all of M6's capacity over the SRAMs at a share of 0.
