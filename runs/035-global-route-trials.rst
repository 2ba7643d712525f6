Run 035: trials at the global route for 1 GHz
==============================================

Each trial started from run 034's scan-stitched database (``2_scan``) in a folder of its own and ran
to the global route with 4 threads, with its settings in a trial file (``FLOW_TRIAL``). Trials were
judged on the overflow check and on the flow's slack by path group after repair. None was routed in
detail but e5, to see how far the routed slack moves from the global route's.

=====  =================================================  ========  ==========  ==========  =========
trial  change against run 034                             overflow  group (ps)  timed (ps)  loop (ps)
=====  =================================================  ========  ==========  ==========  =========
e1     global placement driven by routability as well     as e2     as e2       as e2       as e2
e2     enable delay 444 ps, the 556 ps of 900 MHz         4, 35     +53.5       +49.7       +183.6
e3     e2, port buffers held at their pins while placing  199, 192  not read    not read    not read
e4     e2, port buffers join their register's region      1, 0      -40.2       -9.9        +168.5
e5     e4, enable from the clock edge, repair price 10    1, 0      +111.6      +111.6      +267.5
e6     e4, enable from the clock edge                     1, 1      +60.0       +60.0       +191.3
e7     e5, density cap of 50% under the back pair         0, 0      +80.1       +80.1       +213.2
=====  =================================================  ========  ==========  ==========  =========

The overflow pair is the first route and the route after repair; the flow's check needs both at 0.
"Group" is the flow's worst path group, "timed" the worst group that sign-off times (all
but the enable paths). These trials ran on the core that 54% of the 1 GHz netlist gives, before run
036 set release 1.0's.

What each trial showed
----------------------

- e1: ``-routability_driven`` gave the same placement as e2, byte for byte. The placer's own congestion
  estimate found nothing to swell; the crowding comes later, from repair.
- e2: the enable passed, but the overflow rose to 35 tracks along y = 34.2 to 35.3 um, from x = 0 to 16
  um, on the nets of 102 ``rast_walk_data`` pins (``035-congestion-scan-enable.png``). All 128
  walk-state port buffers stood just above the loop region (y = 35.9 to 38.9 um), in the rows under
  the lower-left queue SRAM, with the lane registers held inside the region below them.
- e3: holding every port buffer at its pin put the 512 primitive-output buffers into the strip between
  the west edge and the lower-left queue SRAM, which overflowed by 192 tracks along its length.
- e4: with each buffer in the region of the register it serves (329 buffers joined the loop region),
  the region filled evenly at 20 to 35% and the overflow fell to one track, then none. The enable
  tree missed by 40 ps and the free-slot count by 9.9 ps; repair gave up, as not worth the area,
  with 6,940 um2 free.
- e5: timing the enable from the clock edge took its paths out of repair, and the repair price of 10
  (more area for each share of the period, with the longer rounds) met every group by +111.6 ps at the
  global route. Routed and extracted without the overflow check, its worst group kept +119.0 ps, the
  loop +280.5 ps, hold +3.8 ps, with 0 router violations. One track still overflowed on M4 in the
  first route at (50.2, 34.2) um.
- e6: without the repair price the groups kept +60.0 ps and the overflow stayed at one track after
  repair, at (56.4, 35.3) um on M2.
- e7: both overflows of e5 and e6 lie in the rows under the lower back-to-back queue pair, where the
  wires out of both channel mouths turn east and west under SRAMs that block M1 to M4. A density cap
  of 50% there during global placement took the cell density from 40 to 52% down to 28 to 33% and
  left both routes without overflow.

e7's settings became the 1 GHz grade's (``07b3b7a``, ``flow/settings.tcl``). The 900 MHz grade keeps
its own, so its layouts do not change.
