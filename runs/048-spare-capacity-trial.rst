Run 048: the interlock change from spares alone, on the 1 GHz base
==================================================================

To measure what the spare set can carry, the interlock ECO of the 1 GHz grade (run 046: 153 cells added,
80 resized, 12 removed) was made again on the routed 1 GHz base from spares alone, as a change in metal
would have to. ``runs/trials/048-interlock-patch.py`` listed the cells that the ECO added, with their
places and nets, and the base pins that it moved; ``runs/trials/048-spare-trial.tcl`` took for each added
cell the nearest unused spare of its function (an XNOR2 as an XOR2 and an inverter), moved the pins, and
added the cells of functions that the set does not have as new cells at the ECO's places. Resized cells
kept their base sizes, since metal cannot resize a cell. The changed nets were then routed by the metal
stage's routing session, with every other net held. ``LAYOUT`` below is the layout tool that
``tools/README.rst`` names.

.. code-block:: text

   $ python3 runs/trials/048-interlock-patch.py build/1ghz/flow/final.def build/1ghz/eco/flow/final.def PATCH
   $ TRIAL_START=build/1ghz/flow/final TRIAL_PATCH=PATCH FLOW_DIR=TRIAL RPC_GRADE=1ghz \
       LAYOUT -exit runs/trials/048-spare-trial.tcl

   trial: from spares 130 cells: nor2 7 inv1 19 nand2 10 oai21 4 aoi21 5 hold 19 buf2 11 buf4 6 inv2 24
          or2 3 and2 3 ao21 8 xnor2 6 aoi22 2 xor2 2 flop 1
   trial: spare distance from the ECO's place: median 19.9 um, largest 84.2 um
   trial: cells that no spare gives, added as new cells: 23: AND4x2 1 NAND3x1 1 NOR4xp25 1 O2A1O1Ixp33 4
          OAI22xp33 1 NOR3xp33 2 OA21x2 3 OA211x2 1 NAND3xp33 4 OAI31xp33 1 AND3x1 1 AO211x2 1
          O2A1O1Ixp5 1 NAND3x2 1
   trial: nets changed: 271

================================================ =========================================
figure                                            result
================================================ =========================================
added cells of the ECO                            153
  of them given by a spare of their function      130 (the one new flop included)
  of other functions (not in the set)             23
spare's distance from the ECO's place             median 19.9 um, largest 84.2 um
resized cells, which metal cannot resize          80
routing of the 271 changed nets                   7 violations left; 5 nets touch another
setup at SS, placement estimate of the wires      -1243.8 ps (loop -1153.9 ps)
hold at FF, placement estimate                    -47.0 ps
================================================ =========================================

The routed result could not be extracted (``5 faults of the layout; no parasitics are kept``), so the
timing above is the placement estimate of the wires, which overstates a routed delay, but not by a
factor that closes a loop short by over a nanosecond.

What the set can carry
----------------------

By function the set covered 85% of the interlock ECO, but not where the change needs it. The decision
loop's 1 GHz paths leave no room for spares 20 um away: the ECO's own repair had placed and sized its
cells beside the loop registers, and resized 80 cells, neither of which metal can do. The spare set is
therefore sized for fixes of the kind and size of the metal revision (24 spares, within 20 um, off the
loop) and for slack-rich logic anywhere in the core: a few tens of gates, a flop per region, and buffers
for nets with room. A change inside the decision loop at 1 GHz takes a respin of the base layers. The
plan says so, and the spare groups in the loop region serve changes that leave the loop's path alone.
The trial's layout is not kept.
