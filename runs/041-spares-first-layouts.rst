Run 041: spare cells in the base layouts, first layouts of both grades
======================================================================

The first layouts with spares, the pin table and the revision field, built at both grades to global
route and then to GDS on seven layout threads, each step with the fix that the one before called for.

What failed and what followed
-----------------------------

- The CI checks failed on the first try: the spares' supply pins were not connected
  (``FAIL supply pin spare_g00_grid_tie/VDD is not connected``). The spare stage now ends with
  ``global_connect``.
- Spare flops spliced into the stitched chains after global placement sat up to 103 um from their
  chain neighbours, because each chain could take only two of them and the nearest chains filled
  first; the 1 GHz route overflowed by five tracks where one such wire crossed the scoreboard. The
  spares are now placed before the stitch, which puts the flops into the chains by place.
- Spare gates placed at a point and left to legalization were moved by the detailed placer towards
  nothing in particular, and flops towards their chain neighbours. All spares are now placed FIRM on
  free sites, in blocks of rows 2 um wide. The first try failed ``check_placement`` (``Placed in rows
  check failed (453)``), since the cells took the rows' orientation only after that fix.
- With the spares fixed, global routing stopped one to two tracks over capacity in single gcells:

============================================= =========== ===========
overflow, first route / after repair (tracks) 900 MHz     1 GHz
============================================= =========== ===========
spares placed fixed                           2 / 2       1 / 0
router rounds given as a number (100)         2 / 2       1 / 0
routability-driven global placement           2 / 2       1 / 0
cells swell to 0.95 of the tracks             --          1 / 1
============================================= =========== ===========

The overflowing gcells lay in the scoreboard's slot logic (AOI221, OAI32 and AOI22 cells at 24 of 23
tracks, and one at 9 of 8 where the clock root passes) and, at 900 MHz, at the west edge of staging
SRAM 0 on M6. Giving the router's rounds as a number did not change the route: it still stopped after
13 to 16 rounds. ``-routability_driven`` gave the same placement, since the placer already swells cells
by the route estimate. Aiming the swelling at 0.95 of capacity moved the 1 GHz overflow to M4. None of
the three was kept; runs 042 to 044 followed.

Spare figures (``2_scan.log``, both grades): 52 groups (36 on the grid, 6 in the loop region, 10 by
unit), 780 gates and tie cells and 30 flops, 69.3 um2 with the flops, 0.34% of the core.
