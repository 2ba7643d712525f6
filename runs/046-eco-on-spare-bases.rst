Run 046: the ECO revision made again on the bases with spares
=============================================================

``make eco`` and ``make GRADE=1ghz eco`` made the interlock ECO on the bases of run 044 (four threads
each), with the scripts of release 1.1: the patch's fan-in cones copied into the routed base, repair, and
the touched nets routed again.

.. code-block:: text

   1 GHz  eco: 153 cells added, 18 moved, 80 resized, 11 removed, 404 nets rerouted
          eco: decision loop slack at SS 193.3 ps before, 155.0 ps after
          eco: worst setup slack at SS 55.8 ps, worst hold slack at FF 13.8 ps
   900    eco: 59 cells added, 9 moved, 51 resized, 13 removed, 191 nets rerouted
          eco: decision loop slack at SS 226.4 ps before, 99.0 ps after
          eco: worst setup slack at SS 13.3 ps, worst hold slack at FF 13.7 ps

======================================== ================== ================== ================== ==================
figure                                   900 MHz, 1.1       900 MHz, spares    1 GHz, 1.1         1 GHz, spares
======================================== ================== ================== ================== ==================
cells added and moved (limit 300)        47 and 9           59 and 9           95 and 9           153 and 18
cells resized                            39                 51                 78                 80
loop slack at SS after the ECO (flow)    +179.8 ps          +99.0 ps           +156.6 ps          +155.0 ps
======================================== ================== ================== ================== ==================

The ECO grew at 1 GHz by 58 cells and at 900 MHz by 12, and at 900 MHz it spent 127 ps of the loop's
reserve against 64 before. The spare groups stand fixed in the loop region (six groups) and beside the
halt unit (two), where the ECO's new cells go, so its cells sit further from the loop registers than in
release 1.1. The 900 MHz ECO keeps +99.0 ps in the loop; the plan's 120 ps reserve is a target of the
base, which keeps +226.4 ps.

The 1 GHz ECO layout was signed off whole (eight jobs, no ``--record``):

.. code-block:: text

   SIGNOFF FAIL rpc_eco_1ghz (not signed off): 29 passed; failed: record; not applicable: antenna,
       rebuilt, levels, faults

Every check but ``record`` passed, frozen included (ports, clock tree, pins, pin order and outline
unchanged; 171 cells added or moved). Setup at SS +78.5 ps, hold at FF +13.1 ps, port skew 19.1 ps, IR
drop 2.70%. Own checks on it: the scan shift passed on 16 chains of 10,015 flops, no control output was
unknown, SLVT 8.3%, idle 12.4% of full load (25.26 mW for twelve instances).

The 900 MHz ECO failed sign-off
-------------------------------

The whole sign-off of the first 900 MHz ECO layout failed three checks besides ``record``:

.. code-block:: text

   FAIL  equiv   fail registers: 2 of 10012 registers' next states differ from the synthesised netlist:
                 u_prim_queue.read_valid_q, u_prim_queue.skid_valid_q
   FAIL  rtl     (the same two registers against the RTL)
   FAIL  gatesim final/test=preempt,seed=1: BENCH FAIL preempt: core cycle 67, ...: offered record
                 63866a2600000008..., expected the next record 6943580400000009...

The ECO rewires the data inputs of the offer's two valid registers, since the ECO's halt timing reaches
the offer's withdrawal. Its matching, on 2,048 patterns, had built them from nets that matched the new
netlist on every pattern and differ where the patterns never went. The metal stage's pattern engine saw
no difference either, on 4,096 patterns. ``flow/eco.tcl`` now simulates 8,192 patterns a net. The ECO
made again with it added 72 cells and moved 15 (87 of the 300), kept +100.0 ps in the loop, and
sign-off's equivalence check passed (``--only equiv``). The 1 GHz ECO of this run passed with 2,048
patterns and stands; the release makes it again with the new setting.
