Run 044: the 900 MHz grade's settings one at a time
====================================================

Each 900 MHz trial set one setting back to its release 1.1 value and was built to global route in a
folder of its own (four threads, M2 and M3 at 0.22), against the shared values of run 043. The trial of
the density limit ran last, after the area price had been taken off at 900 MHz.

======================================== ============================ ===============================
setting at its release 1.1 value          first route / after repair   kept
======================================== ============================ ===============================
none (run 043)                            1 / 0 tracks                 --
scan enable timed at half the period      2 / 0 tracks                 shared value (edge, 0 ps)
repair without an area price              0 / 0 tracks                 900 MHz keeps it
port buffers outside the regions          not run on its own           shared value, from run 042
no density limit under the queue pair     0 / 0 tracks                 shared value
======================================== ============================ ===============================

At 900 MHz the area price of 10 had repair spend area that the loose period did not need, and the
staging SRAM's west edge filled. Without it the route was clean, so ``repair_area_price`` is now 10 at
1 GHz only, with this run as its reason. The port buffers were not tried alone: run 042 showed their
place matters at 900 MHz as it did at 1 GHz, at the same corner of the loop region. Without the density
limit under the lower queue pair the 900 MHz route is clean as well, so the limit is not needed there;
it stays shared, since it serves both grades and a difference would need a reason.

The 900 MHz base was then built from its floorplan with the committed settings and eight threads:
0 / 0 tracks of overflow, no routing violation, loop +226.4 ps at SS in the flow's timing. The 1 GHz
base, built the same way: 0 / 0 tracks, no violation, loop +193.3 ps.

Both bases were built a second time from their floorplans in folders of their own, with eight threads,
and every stage's DEF came out byte for byte the same (``final.def`` md5 ``913b4164`` at 900 MHz and
``6bd1924f`` at 1 GHz). An earlier make with four threads had rebuilt the first three stages of both
after a change of ``flow/settings.tcl``; those too were the same as the eight-thread stages.
