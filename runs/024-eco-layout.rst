Run 024: first ECO layout on the routed base of run 012
========================================================

``make eco`` was run for the first time on the routed base of run 012 (``build/flow/final.odb``, RTL
``bddbc89``), copied aside so that the base rework could go on in ``build/flow``. The ECO RTL was the
first ``eco/rtl.patch`` (commit ``ee9a319``) applied to that RTL: the tile-boundary halt with the
held-lane latch, driving ``lane_pass[3:0]`` from the pass flop, the new-tile bits and the walk-front
interlock. It was synthesized with ``tools/synth.tcl`` at the base's settings to 52,313 cells (51,082
in the base). The sources were exported from ``ee9a319`` by hand, because the working tree then held
other uncommitted RTL changes that ``make eco-sources`` would have copied. The layout step ran as
``make -o build/eco/synth/rpc_top.v build/eco/flow/final.gds ECO_BASE=build/eco/base/final`` at
commit ``e8ef279``, and the judgement as ``signoff run signoff/rpc_eco.toml --only
frozen,equiv,slack,electrical -j 4 -D base=build/eco/base/final``.

Method
------

The script compares the two netlists by function. Both are simulated on the same 2,048 random
patterns, where every register output, macro output and input port gets a pattern made from its name,
and a net of the new netlist is taken to be the database net with the same pattern and support. Nets
that depend on a register the base lacks are never matched this way, since their difference from an
old net can be too rare for random patterns to show.

The kept nets that the patch redrives (``lane_pass[3:0]``) are cut points. Their old loads in the
database are the pins on nets with the old function, and each load is given the lane and polarity that
makes every state input downstream equal to the new netlist's, with the four kept nets as free inputs.
The new logic behind the kept nets, the two flops and the cones of the state inputs that still differ
are copied from the new netlist. The edited database is then compared again on every state input, with
and without the cut, before loadless gates are swept.

.. code-block:: text

   eco: redriven kept nets: {u_halt_unit.lane_pass[0]} {u_halt_unit.lane_pass[1]} {u_halt_unit.lane_pass[2]} {u_halt_unit.lane_pass[3]}
   eco: new registers: {u_halt_unit.held_q$_SDFFE_PP0P_} {u_scoreboard.front_interlock_q$_SDFFE_PP0P_}
   eco: state inputs that differ: 5
   eco: 12 redriven loads, 320 of 320 state inputs downstream equal after 4 rounds
   eco: check 1, state inputs that differ: 0, in cut mode 0
   eco: u_halt_unit.held_q$_SDFFE_PP0P_ clocked from clknet_leaf_46_core_clk, in the chain after u_scoreboard.front_tag_q\[0\]$_SDFFE_PP0P_

The base synthesis had dropped ``front_interlock_q``, which nothing read, so this patch needs two new
flops on this base. Both are scan flops in the loop region, on the clock leaf of the nearest flop and
after it in its chain. Repair was limited to the new cells and the touched nets, and sized, buffered
and added hold buffers there only.

Result
------

The layout step took 169 s and the sign-off run 678 s. The routed netlist was proved equal to the
resynthesized one.

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 256 s
           fail clock_tree: 1 changes: u_scoreboard.front_interlock_q$_SDFFE_PP0P_ (added)
   PASS  equiv        6 of 6 items passed, 379 s
   FAIL  electrical   12 of 13 items passed, 665 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rast_prim_ready
   FAIL  slack        41 of 42 items passed, 667 s
           fail setup/func/SS: -0.40327 ns (at least 0), u_quad_port.data_q[0][28]$_DFF_P_/QN to u_scoreboard.head_ptr_q[5]$_SDFF_PP0_/D; 262 of 20867 endpoints miss, by 39.93 ns in all

================================== ============== ==================
figure                             base (run 012) ECO (this run)
================================== ============== ==================
loop slack at SS, flow report (ps) +87.7          -433.0
setup slack, func SS, sign-off     +105.2         -403.3
hold slack, FF, sign-off (ps)      +11.1          +10.7
cells added / removed              --             92 / 10
cells moved / resized              --             0 / 0
nets rerouted (sign-off)           --             254
router violations                  0              0
================================== ============== ==================

Of the 92 new cells, 49 came from the new netlist (two flops, the pass logic, the new halt term and the
cones of ``rast_halt_q`` and four queue and scoreboard valid flops) and 43 from repair. Cells added
plus moved are 92, within the 300 of the goal.

The setup miss is the patch's, not the placement's. The tile compare of lane 1 runs from the Q lane
register through six gates into the new pass logic, and from there through the old FIFO head
selection into ``head_ptr_q``. The old pass loads are reached about 520 ps later than from the base's
pass flop, which is the whole change in loop slack. The global route gave -717 ps before repair and
-421 ps after it.

Open
----

- The electrical failure was the script's: a new gate read ``rast_prim_ready`` ahead of its port
  buffer, because the name match for kept nets also caught ports. Fixed in ``e573fc9`` and not yet
  judged.
- The frozen failure comes from the second new flop on this base. The rebuilt base keeps
  ``front_interlock_q``, so only the latch is new there.
- The setup miss needs the ECO path off the pop path, which the regenerated patch (``9b35c4b``) does
  on the rebuilt base.
- The goals check, DRC, LVS, gate-level simulation and the bench were not run on this layout.

During development the script's own final comparison found 113 state inputs that differed in cut mode
after the edits. The cause was a stale load override left from the assignment search, and the
comparison is what caught it.
