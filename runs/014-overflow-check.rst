Run 014: global-route overflow, measured and checked
====================================================

Runs 010 and 012 report about 57 tracks of overflow after repair at the west edge of staging SRAM 0,
with the reserves above M3 cut to 0.05 to 0.10. Before changing the floorplan we rebuilt run 012's
layout from its netlist in a folder of our own, with four threads, and had both routes of the global
route stage print the router's final congestion table (``global_route -verbose``). The rebuild gives
run 012's figures to the picosecond (routed loop slack +87.7 ps, worst setup slack +87.6 ps).

What the 57 tracks are
----------------------

The stage routes twice: once on the clock tree's placement, and once more, incrementally, after
timing repair. The 57 tracks are the count that the incremental route prints before its passes that
reroute the nets around the congestion. After those passes the stage ends with no overflow, and so
does the first route:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4              526050        228849           43.50%             0 /  0 /  0
   M6              440440        193727           43.98%             0 /  0 /  0
   Total          3072816       1038697           33.80%             0 /  0 /  0

The congestion report of run 012 (``6_groute_congestion.rpt``) was left over from an earlier run of
that folder. The router writes the report only where a route leaves overflow, and at the end of an
incremental route without overflow it writes the report of the earlier route again. The stages now
delete old reports before they route, and the map below takes the table's total as the truth.

Run 012's layout therefore routes globally only because its reserves are cut. With the platform's
reserve of a quarter on every layer, the same placement (``5_cts.odb``) overflows:

================= ====== ====== ====== ====== ====== ====== =====
overflow (tracks) M2     M3     M4     M5     M6     M7     total
================= ====== ====== ====== ====== ====== ====== =====
first route       23     1      42     0      121    0      187
after repair      25     0      25     0      62     0      112
================= ====== ====== ====== ====== ====== ====== =====

Every overflowing edge is horizontal. They lie along the west edge of staging SRAM 0 and over it,
along the east edge of the loop region, and in a column under the lower-right corner of queue
SRAM 6:

.. image:: 014-congestion-run012.png

The check
---------

``flow/route_overflow.py`` reads every final congestion table of a stage log. The global route stage
must print two (the first route and the route after repair), and the detailed route stage one (the
route that detailed routing starts from). The check fails on a nonzero total, on a table whose layer
rows do not add up to its total, and on a log with another number of tables. It runs inside the make
rules of both stages, so a stage that leaves overflow fails and its database is deleted.
``make overflow-check OVERFLOW_LOG=...`` runs it on any log.

====================================================== ===================================== ======
input                                                  output                                result
====================================================== ===================================== ======
run 012's layout, platform reserve                     187 tracks, then 112                  FAIL
run 012's layout, its own reserves                     0 and 0                               pass
that log through ``tests/cases/groute_overflow.sed``   5 tracks on M6 in both tables         FAIL
that log cut after its first table                     1 congestion table, 2 expected        FAIL
====================================================== ===================================== ======

.. code-block:: text

   $ make overflow-check OVERFLOW_LOG=build/closure/base/try_stock_repair.log
   overflow: route 1 of 2: 187 tracks (M1 0, M2 23, M3 1, M4 42, M5 0, M6 121, M7 0)
   overflow: route 2 of 2: 112 tracks (M1 0, M2 25, M3 0, M4 25, M5 0, M6 62, M7 0)
   overflow: FAIL
   $ sed -f tests/cases/groute_overflow.sed build/closure/base/probe.log > build/closure/base/bad.log
   $ make overflow-check OVERFLOW_LOG=build/closure/base/bad.log
   overflow: route 1 of 2: 5 tracks (M1 0, M2 0, M3 0, M4 0, M5 0, M6 5, M7 0)
   overflow: route 2 of 2: 5 tracks (M1 0, M2 0, M3 0, M4 0, M5 0, M6 5, M7 0)
   overflow: FAIL

Not checked: whether the tables agree with the router's own view gcell by gcell. The map compares
the report's edges with the table's total and stops if they differ.
