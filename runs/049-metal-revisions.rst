Run 049: the metal revision on the four layouts
===============================================

``make metal`` and ``make eco-metal`` made the metal revision on the 900 MHz and 1 GHz bases (run 044)
and ECO layouts (run 046), each from a netlist synthesized from the patched RTL of its revision. The
change then went through three versions, each after a check had failed.

First version: sign-off's equivalence failed
--------------------------------------------

With one set of 2,048 patterns, the 1 GHz metal layout passed the stage's own checks and its frozen
table, and failed equivalence (``signoff run ... --only frozen,equiv,slack``):

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 112 s
   FAIL  equiv        fail registers: 3 of 10009 registers' next states differ from the synthesised
                      netlist: u_reg_file.err_cmd_q[0], u_reg_file.err_stream_q[0], u_reg_file.err_walk_q[0]

The three event bits had been built from nets that matched on every pattern. The patch stage now
draws 4,096 patterns in two halves (events rare in one, frequent in the other, with counters near
16'hFFFF and a finished restore in RESTORE in one pattern of four), works three sets through in turn
and requires a fourth to find nothing, and takes no rewire whose new word fewer than 100 patterns
constrain. With the rare events alone one set missed the stream counter's event bit, which a second
set found; with the restore drawn often the first set found every difference, and sets 2 to 4 found
none on all four layouts.

Second version: clock wires held wider
--------------------------------------

The routing session held every clock net a track wider on each side (review row M11). The scratch
session then reported 56,000 to 58,000 violations between those wider shapes and other held wires,
which the layout does not have; the router could not clear them, and on the two 900 MHz layouts it left
changed nets touching other nets (``4 faults of the layout; no parasitics are kept`` at extraction).
The widening was taken out.

Third version
-------------

===================================== ============== ============== ============== ==============
figure                                900 base       900 ECO        1 GHz base     1 GHz ECO
===================================== ============== ============== ============== ==============
state inputs changed                  65             65             65             65
spares used                           31             31             29             29
nets routed again                     72             72             70             70
routing violations left               1 (short)      3              0              0
setup at SS, flow timing              --             -64.1 ps       met            met
hold at FF, flow timing               --             +14.1 ps       +13.81 ps      +13.40 ps
loop slack at SS, flow timing         --             +100.0 ps      +193.3 ps      +155.0 ps
===================================== ============== ============== ============== ==============

Spares used at 1 GHz: 9 OR2, 8 AND2, 4 inverters, 3 BUFx4 taps, 2 NOR2, 2 AO21 and a NAND2; at 900 MHz:
10 AND2, 9 OR2, 8 inverters, 2 NOR2 and 2 BUFx4 taps. On both 1 GHz layouts the cells, places, fill,
special nets and pins of the DEF are byte for byte the start's, and the changed wiring spans M1 to M6
and V1 to V5 (M7, V6 and the supply layers unchanged).

At 900 MHz two faults stand. On the base, the router left a short between two changed nets beside the
spare group at (92, 32) um, where both took pins of the same group, so the layout could not be
extracted. On the ECO layout, three end-of-line faults stand at the same group, and the dispatch lane's
path ``u_quad_port.data_q[0][12]`` to ``u_dispatch_port.lanes_q[166]`` misses by 64.1 ps in the flow's
timing, although none of its nets changed: the same DEF timed before the change meets, so the new
wires beside that path's long nets are the likely cause (coupling), which we have not traced further.
Both 900 MHz metal revisions are open.

Checks
------

- Equivalence, with the third version's patterns: ``rpc_eco_metal_1ghz`` passed ``equiv`` (6 of 6) and
  ``frozen`` (12 of 12) before the clock widening was taken out; the whole sign-offs of the 1 GHz
  metal layouts follow below as they end.
- Port traces (``make metal-traces``): the base's twelve runs reproduced their recorded traces, and the
  metal revision differed from them only in responses to reads of ``ID`` and of the error counters in
  five runs, identical in seven; the ECO revision's twelve runs (with its testbench) likewise, in four
  runs, identical in eight. A comparison of the base with a copy of the metal RTL whose ``PARAM`` read
  was changed failed with an unexplained difference at cycle 125 of the ring run.
