Run 026: ECO layout of the regenerated patch on a four-flop base
================================================================

The base revision now has four pass flops driving ``lane_pass[3:0]``, a pop-enable flop of its own and a
kept ``front_interlock_q`` (``447b1b4``), and ``eco/rtl.patch`` was regenerated for it (``9b35c4b``).
The rebuilt base of ``build/flow`` was not there yet, so we laid out a base of our own from a clean
export of commit ``d24bcd7``, with the flow's make rules and ``FLOW_DIR`` and ``SYNTH_DIR`` in
``build/eco/newbase`` (4 threads, 515 s). Its flow report gives the decision loop +157.7 ps at SS.

``make eco ECO_BASE=build/eco/newbase/final`` then ran the whole chain at commit ``5490b5e``: sources
and patches, synthesis (50,667 cells), the layout edit and the GDS, in 213 s. It was judged with
``signoff run signoff/rpc_eco.toml --only frozen,equiv,slack,electrical -j 4 -D
base=build/eco/newbase/final`` (636 s).

.. code-block:: text

   eco: new registers: {u_halt_unit.held_q$_SDFFE_PP0P_}
   eco: state inputs that differ: 4
   eco: 8 redriven loads, 249 of 249 state inputs downstream equal after 2 rounds
   eco: decision loop slack at SS on the global route before repair -515.0 ps
   eco: decision loop slack at SS on the global route after repair 3.9 ps
   eco: 66 cells added, 7 moved, 20 resized, 11 removed, 138 nets rerouted

   PASS  frozen       6 of 6 items passed, 226 s
   FAIL  equiv        5 of 6 items passed, 435 s
           fail registers: 1 of 9998 registers' next states differ from the synthesised netlist: u_scoreboard.release_valid_q
   FAIL  electrical   12 of 13 items passed, 624 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rast_prim_ready
   PASS  slack        42 of 42 items passed, 626 s

======================================= ============ ============
figure                                  base         ECO
======================================= ============ ============
loop slack at SS, flow report (ps)      +157.7       +12.8
setup slack, func SS, sign-off (ps)     --           +16.2
hold slack, FF, sign-off (ps)           --           +10.1
cells added / moved / resized / removed --           66 / 7 / 20 / 11
======================================= ============ ============

With one new flop the frozen table holds, and the timing closes at SS with 16 ps to spare. The four
pass flops give each lane's old loads a net of their own, so only eight loads move, and the pop path
no longer runs through the tile compare.

The equivalence failure is the script's. ``release_valid_q`` depends on the new latch through the halt
decision, but the difference shows only on patterns that the 2,048 random words never reached, so its
input looked unchanged and kept the old cone. A state input that depends on a new register other than
through the redriven kept nets now counts as changed whatever its word, and its cone is copied. That
fix is judged in run 027.

The electrical failure belongs to this base: ``rast_prim_ready`` has no port buffer in
``build/eco/newbase/final.def`` either, before any ECO edit. Goals, DRC, LVS, gate-level simulation
and the bench were not run.
