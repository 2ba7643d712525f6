Run 029: ECO repair on the base logic of failing paths
======================================================

The ECO was laid out again on the base layout of run 023 (``build/flow/final``, the RTL of
``949ecc7``), as ``make signoff`` does at ``27feb98``, with the patched netlist of
``build/eco/synth`` (8 threads). The stage finished, but its own routed report missed setup at SS:

.. code-block:: text

   eco: decision loop slack at SS on the global route before repair -370.1 ps
   eco: decision loop slack at SS on the global route after repair 132.5 ps
   eco: 47 cells added, 6 moved, 20 resized, 15 removed, 118 nets rerouted
   max_delay/setup group core_clk
   u_dispatch_port.lanes_q[28]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1279.7 1321.6  -42.0 (VIOLATED)
   u_dispatch_port.lanes_q[26]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1274.5 1299.4  -24.9 (VIOLATED)
   u_dispatch_port.lanes_q[11]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1276.9 1294.7  -17.7 (VIOLATED)

The SS timing model that ``make handoff-eco`` wrote from this layout gave the same miss as a minimum
period of 1153.0 ps for ``core_clk``, against 1048.7 ps for the base.

Cause
-----

In the base, ``lane_pass[3:0]`` comes straight from the four pass flops, so the logic from there to
the dispatch lane registers had slack to spare, and the base flow sized it small: a ``NOR2xp33`` and
two ``INVx1`` repeaters on the long wire east to ``u_dispatch_port.lanes_q``. The ECO drives
``lane_pass`` from the quad data through the interlock and tile logic, so those cells now sit at the
end of a path that starts at ``u_quad_port.data_q``. The worst path (-42.0 ps) spends 313 ps in the
three cells after the ``BUFx5`` that fans the lane out. The ECO's repair could change only the new
cells and the cells on the nets that the ECO touched; every other cell was ``dont_touch``, so it
stopped at -37.8 ps on the global route and left those three cells as they were.

Change
------

``flow/eco.tcl`` (``f45c828``) now runs a second repair round. After the first one it frees the
logic cells of every path that still fails at SS (not the base's kept port buffers, registers or
cells on a clock net) with their output nets, and repairs again with a setup margin of 15 ps for the
detailed route (``eco_free_rounds`` and ``eco_setup_margin`` in ``flow/settings.tcl``). The stage now
also fails if its routed report misses setup at SS or hold at FF.

The check failing
-----------------

With ``ECO_FREE_ROUNDS=0`` the script repairs as before, and the stage failed on the same layout
(4 threads, ``build/eco-dev0``):

.. code-block:: text

   eco: worst setup slack at SS -42.0 ps, worst hold slack at FF 13.8 ps
   eco: the routed ECO misses timing          (error; the stage exits with status 1)

With the second round (4 threads, ``build/eco-dev1``):

.. code-block:: text

   eco: repair round 1 frees 20 cells of failing paths
   eco: decision loop slack at SS on the global route after repair 173.0 ps
   eco: 47 cells added, 9 moved, 39 resized, 15 removed, 151 nets rerouted
   eco: decision loop slack at SS 243.6 ps before, 179.8 ps after
   eco: worst setup slack at SS 49.1 ps, worst hold slack at FF 13.8 ps

One round freed all it needed. Thread counts of 4 and 8 gave the same first-round figures.

================================== ============== ==============
figure (flow report, routed)       one round      two rounds
================================== ============== ==============
cells added / moved                47 / 6         47 / 9
cells resized / removed            20 / 15        39 / 15
nets rerouted                      118            151
worst setup slack at SS            -42.0 ps       +49.1 ps
worst hold slack at FF             +13.8 ps       +13.8 ps
decision loop slack at SS          +149.9 ps      +179.8 ps
================================== ============== ==============

The base's own flow report gives +62.3 ps on ``core_clk`` and +243.6 ps on the loop. Cells added
plus moved are 56, against the goal's 300.

ECO's worst paths
-----------------

The worst paths through the new cells, by group, from ``reports/eco_paths_max.txt`` and
``eco_paths_min.txt`` of the second layout:

.. code-block:: text

   setup core_clk  +49.1 ps  u_quad_port.data_q[0][16] -> u_dispatch_port.lanes_q[51]
   setup loop     +184.8 ps  u_quad_port.data_q[0][16] -> u_scoreboard.front_key_q[17]
   setup inputs   +210.1 ps  rast_prim_ready -> u_prim_queue.offer_valid_q
   hold  loop      +28.6 ps  u_scoreboard.front_tag_q[7] -> u_halt_unit.held_q (scan shift path)
   hold  inputs    +49.3 ps  scan_en -> u_halt_unit.held_q

Sign-off, in part
-----------------

Sign-off judged this layout in part, in a trial configuration outside the repository that differs
from ``signoff/rpc_eco.toml`` only in pointing ``[files]`` at ``build/eco-dev1``:
``signoff run ... --only frozen,equiv,slack,electrical,goals -j 4``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  electrical   13 of 13 items passed, 408 s
   PASS  slack        42 of 42 items passed, 409 s
   ERROR goals        1 of 4 items passed, 0 s
   figures: period_ns=1.111 setup_slack_ns=0.072747 hold_slack_ns=0.014006 eco_cells_added_or_moved=56

The goals check could judge only the ECO's own goal (56 against 300): the bench and size figures that
the other three goals need come from checks that ``--only`` left out. The whole sign-off of the ECO
runs on the layout that ``make signoff`` rebuilds from a clean checkout.
