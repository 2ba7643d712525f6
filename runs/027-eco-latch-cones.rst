Run 027: ECO layout with the latch's other cones rebuilt, and on the rebuilt base
=================================================================================

Run 026 left ``release_valid_q`` on its old cone, which the equivalence check caught. At ``2a45686``
every state input that depends on the held-lane latch other than through ``lane_pass[3:0]`` is rebuilt,
and ``make eco ECO_BASE=build/eco/newbase/final`` was run again on the same four-flop base and patch.
The whole chain took 368 s and the sign-off run with the same four checks 691 s.

.. code-block:: text

   eco: state inputs that differ: 5
   eco: 8 redriven loads, 249 of 249 state inputs downstream equal after 2 rounds
   eco: 26 cells added, 15 removed
   eco: decision loop slack at SS on the global route after repair 13.4 ps
   eco: decision loop slack at SS 157.7 ps before, 21.6 ps after

   PASS  frozen       6 of 6 items passed, 265 s
   PASS  equiv        6 of 6 items passed, 393 s
   FAIL  electrical   12 of 13 items passed, 683 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rast_prim_ready
   PASS  slack        42 of 42 items passed, 686 s

==================================== ========= =========
figure (sign-off)                    run 026   run 027
==================================== ========= =========
setup slack, func SS (ps)            +16.2     +14.0
hold slack, FF (ps)                  +10.1     +10.4
cells added / removed                66 / 11   60 / 15
cells moved / resized                7 / 20    8 / 21
nets rerouted                        --        195
equivalence with the patched netlist FAIL      PASS
==================================== ========= =========

The routed ECO is now proved equal to the resynthesized patch, keeps the frozen table with the latch's
clock sink as the one change, and meets setup and hold at every corner. Cells added plus moved are
68 against the goal's 300. The decision loop keeps 21.6 ps at SS in the flow's report, well under
the plan's 120 ps reserve, which the ECO has now spent.

The one failure is the base's own missing buffer on ``rast_prim_ready``, as in run 026.

On the rebuilt base
-------------------

The rebuilt base of ``build/flow`` (written at 00:59, the four-flop RTL with the one-hot head pointer,
loop +270.1 ps at SS) was copied to ``build/eco/base2``, and ``make eco ECO_BASE=build/eco/base2/final``
ran at commit ``be56768`` in 254 s, followed by ``make eco-check`` with the same base (697 s).

.. code-block:: text

   eco: new registers: {u_halt_unit.held_q$_SDFFE_PP0P_}
   eco: 9 redriven loads, 249 of 250 state inputs downstream equal after 2 rounds
   eco: check 1, state inputs that differ: 0, in cut mode 0
   eco: decision loop slack at SS on the global route before repair -77.3 ps
   eco: decision loop slack at SS 270.1 ps before, 169.9 ps after

   PASS  frozen       6 of 6 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 368 s
   FAIL  electrical   12 of 13 items passed, 685 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rast_prim_ready
   PASS  slack        42 of 42 items passed, 688 s
   figures: period_ns=1.111 setup_slack_ns=0.035222 hold_slack_ns=0.013668

======================================= ================ ================
figure                                  rebuilt base     ECO
======================================= ================ ================
loop slack at SS, flow report (ps)      +270.1           +169.9
setup slack, func SS, sign-off (ps)     --               +35.2
hold slack, FF, sign-off (ps)           --               +13.7
cells added / moved / resized / removed --               52 / 5 / 20 / 16
nets rerouted (sign-off)                --               232
======================================= ================ ================

The loop keeps 169.9 ps after the ECO, above the 120 ps that the plan reserved for it. Cells added
plus moved are 57. The one state input that the search left unequal was among the five whose cones
were rebuilt, and the final comparison found none that differed. ``rast_prim_ready`` has no port
buffer in the rebuilt base either, so its electrical failure belongs to the base flow, not to the
ECO. Sign-off was not run on the base itself here.

Goals, DRC, LVS, gate-level simulation and the bench were run on neither layout. The ECO script's
fallback for DRT-1231 was never triggered and is untested.
