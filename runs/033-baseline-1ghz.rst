Run 033: the released layouts timed at 1 GHz
=============================================

The routed layouts of run 031 (release 1.0, ``c5c38d6``: base ``final.def`` md5 ``bb23cbe8``, ECO
``ada04dba``) were timed against the 1 GHz limits of ``signoff/rpc_1ghz.limits.toml``, with the grade-aware
constraints of ``7d4e8d4`` (``RPC_GRADE=1ghz``, so ``core_clk`` at 1000 ps, the reset and crossing
bounds at 1000 ps and the scan ports at 500 ps in ``func``):

.. code-block:: text

   signoff run signoff/rpc_1ghz.toml --only timing -D flow=RUN031/flow -j 8 --out build/1ghz/signoff/baseline-031
   signoff run signoff/rpc_eco_1ghz.toml --only timing -D flow=RUN031/eco/flow -D base=RUN031/flow/final \
       -j 4 --out build/1ghz/signoff/baseline-031-eco

Both fail only on setup at SS in ``func``. Every other timing check passed: parasitics, electrical,
corners, clocks (port register skew 17.3 ps), sdc, constrained and exceptions.

.. code-block:: text

   base  fail setup/func/SS: -0.027919 ns (at least 0), u_scoreboard.allocated_q[17]$_SDFF_PP0_/QN to
         u_scoreboard.free_count_q[5]$_SDFF_PP0_/D; 5 of 20859 endpoints miss, by 0.07667 ns in all
   ECO   fail setup/func/SS: -0.038253 ns (at least 0), u_quad_port.data_q[0][16]$_DFF_P_/QN to
         u_dispatch_port.lanes_q[51]$_SDFF_PP0_/D; 21 of 20861 endpoints miss, by 0.3018 ns in all

================================ ========================= =========================
slack (ps)                       base                      ECO
================================ ========================= =========================
setup, func SS / TT / FF         -27.9 / +142.5 / +202.6   -38.3 / +142.4 / +202.6
setup, shift SS                  +214.6                    +215.4
hold, worst (FF)                 +14.0                     +14.0
================================ ========================= =========================

Failing endpoints by class
--------------------------

``flow/slack_classes.py`` sorts every setup endpoint of ``timing/func/SS/sta.tsv`` into the classes of
the plan. The loop class counts paths whose start and end are both loop registers.

========================================= ========= ========= ======= ======== ========= ======= ========
class                                     endpoints base (ps) failing TNS (ps) ECO (ps)  failing TNS (ps)
========================================= ========= ========= ======= ======== ========= ======= ========
retire-tag broadcast into the scoreboard  12,608    -27.9     5       -76.7    -28.7     5       -77.6
queue and staging SRAM reads and writes   917       +68.5     0       0        +68.5     0       0
dispatch lane                             609       +44.6     0       0        -38.3     16      -224.2
hub ports                                 522       +50.0     0       0        +50.2     0       0
other port paths                          2,883     +15.7     0       0        +11.8     0       0
decision loop                             714       +149.1    0       0        +37.5     0       0
ring domain                               196       +1383.3   0       0        +1383.3   0       0
crossings between the clocks              143       +214.6    0       0        +215.4    0       0
other internal paths                      3,420     +23.6     0       0        +20.7     0       0
========================================= ========= ========= ======= ======== ========= ======= ========

The endpoint counts are the base's; the slack columns give the worst path of each class.

The worst paths of the two failing classes:

.. code-block:: text

   scoreboard  -27.9  u_scoreboard.allocated_q[17] -> u_scoreboard.free_count_q[5]
   scoreboard  -25.6  u_scoreboard.allocated_q[17] -> u_scoreboard.free_count_q[4]
   scoreboard  -14.1  u_scoreboard.allocated_q[17] -> u_scoreboard.free_count_q[3]
   scoreboard   -7.4  u_scoreboard.delta_tag_q[2][2] -> u_scoreboard.freed_q[43]
   scoreboard   -1.6  u_scoreboard.delta_tag_q[2][1] -> u_scoreboard.freed_q[49]
   dispatch    -38.3  u_quad_port.data_q[0][16] -> u_dispatch_port.lanes_q[51]   (ECO)
   dispatch    -31.3  u_quad_port.data_q[0][16] -> u_dispatch_port.lanes_q[127]  (ECO)

Reading
-------

The 900 MHz base already nearly meets 1 GHz: 111 ps of period cost all but 28 ps of its 83 ps of
slack on one path, the free-slot count. That count is the sum of the 52 slot bits of ``allocated_q``,
an adder tree of full adders (``FAx1``, one size only) that synthesis built for 1111 ps. The second
path is the retire-tag decode into ``freed_q``, the worst path at 900 MHz. The SRAM paths keep 68 ps
on their typical-only views with the 10% derate (an estimate), the hub and dispatch ports 45 to 50 ps,
and the loop 149 ps, above the ECO's reserve of 120 ps.

The ECO adds 16 dispatch-lane misses: the interlock and tile logic that it put in front of
``lane_pass`` lies on the path from the lane registers to ``u_dispatch_port.lanes_q``, as in run 029,
and its loop slack falls to 37.5 ps. A 1 GHz ECO therefore needs a 1 GHz base with margin on that
path, not the 900 MHz one.

Not run here: the other sign-off checks and the own checks.
