Run 030: hand-off views of both revisions
=========================================

``make handoff`` wrote the views of both revisions from the routed databases that ``make signoff``
had just rebuilt from a clean checkout of ``c5c38d6`` (run 031): ``build/flow`` for the base and
``build/eco/flow`` for the ECO. With 4 threads, beside the running sign-off, it took under four
minutes for both. The views are built, not committed; ``doc/integration.rst`` says which is which.
The method and the check are those of run 028.

Views
-----

===================== ============= ============= ==========================================
file                  base (bytes)  ECO (bytes)   written by
===================== ============= ============= ==========================================
``rpc_top.gds``       107,542,092   107,682,446   copy of the revision's ``final.gds``
``rpc_top.lef``       349,515       349,515       abstract of the routed database
``rpc_top.v``         18,674,777    18,674,681    netlist of the routed database
``rpc_top_ss.lib``    5,838,836     5,841,998     timing model, SS session
``rpc_top_tt.lib``    5,742,037     5,741,123     timing model, TT session
``rpc_top_ff.lib``    6,003,083     6,005,513     timing model, FF session
``rpc_top_*.spef``    96,878,905    96,994,244    copy of ``final.spef``, one for each corner
``rpc_top_func.sdc``  1,045,728     1,041,590     functional constraints, written flat
``rpc_top_shift.sdc`` 1,047,801     1,043,663     scan shift constraints, written flat
===================== ============= ============= ==========================================

The check passed 40 of 40 items for each revision. The two abstracts are byte for byte the same file,
as the frozen outline and pins require:

.. code-block:: text

   ok    DEF: die 178.848 x 120.69 um, 2144 pins
   ok    LEF: SIZE 178.848 BY 120.69 against the DEF's die
   ok    LEF: 2144 pins against the DEF's 2144, same names
   ok    netlist: module rpc_top with 2142 port bits against the DEF's 2142 signal pins
   handoff check: 40 passed, 0 failed

Arcs against the routed timing, at SS
-------------------------------------

Each Liberty model was written in a session of its own with that corner's libraries only, from the
functional constraints without their driving cells (``signoff help closing``). The check compares a
setup and a hold arc at the worst data input and a clock-to-output arc at the worst output of the
flow's routed report with the same paths timed in that session, within 2 ps:

.. code-block:: text

   base  arc                    port             corner  routed   model  as timed  difference
         setup (rise)           rast_prim_ready  ss       299.27  299.27    299.27      -0.00
         hold (rise)            rast_prim_ready  ss        95.91   95.91     95.91      +0.00
         clock to output (rise) scan_out[6]      ss       665.51  634.32    666.04      +0.53
   ECO   setup (fall)           rast_prim_ready  ss       301.88  301.87    301.87      -0.01
         hold (rise)            rast_prim_ready  ss        74.73   74.73     74.73      -0.00
         clock to output (rise) scan_out[6]      ss       666.26  635.03    666.79      +0.53

The clock-to-output arc is written without the constraints' late derate of 1.05, which the chip puts
back ("as timed"). Against the flow's own report, which drives the clock port by a buffer, the arc is
30 ps faster for both revisions, which that driver accounts for as in run 028.

The clock pins carry the tree's insertion at an ideal edge, and the models' minimum period of
``core_clk`` is the period less the flow's worst ``core_clk`` slack (+62.3 ps base, +49.1 ps ECO):

====== ======================== ======================== ================== ==================
corner ``core_clk`` min / max   ``ring_clk`` min / max   ``core_clk`` min   ``core_clk`` min
       (ps, both revisions)     (ps, both revisions)     period, base (ps)  period, ECO (ps)
====== ======================== ======================== ================== ==================
SS     201.3 / 254.2            56.8 / 61.7              1048.7             1061.9
TT     149.5 / 190.2            42.2 / 45.9              723.2              742.1
FF     118.2 / 154.0            33.9 / 36.8              560.3              567.9
====== ======================== ======================== ================== ==================

The ECO's maximum ``core_clk`` insertion is 0.02 ps above the base's, from the new flop's load on
its clock leaf.

The ECO layout that ``make handoff-eco`` first wrote, before run 029's repair, gave a ``core_clk``
minimum period of 1153.0 ps at SS, which showed the ECO's setup miss in the views too.

The other corners
-----------------

The same check compared the TT and FF models with their own sessions, within 2 ps at every arc. The
fast model carries the fast corner's clock-to-output, about half the slow one's:

========================== ======= ======= ======= ====== ====== ======
model arc (ps)             base SS base TT base FF ECO SS ECO TT ECO FF
========================== ======= ======= ======= ====== ====== ======
setup, ``rast_prim_ready`` 299.27  200.46  145.74  301.87 202.42 147.13
hold, ``rast_prim_ready``  95.91   77.26   67.90   74.73  64.37  60.87
clock to ``scan_out[6]``   634.32  440.54  329.23  635.03 441.01 329.55
========================== ======= ======= ======= ====== ====== ======

Not checked
-----------

As in run 028: only the three arcs above were compared with routed paths at each corner; the models
leave out the ``-to`` exceptions between ``core_clk`` and ``ring_clk``; the SRAM timing is typical at
every corner; the netlists were not simulated or proved against the RTL here (sign-off's ``equiv``
and ``gatesim`` checks do that on the same databases); and the three SPEF files of a revision are
one extraction.
