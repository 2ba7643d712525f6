Run 052: where the 1 GHz synthesis takes 3,000 more cells
=========================================================

Run 045 found that at 1 GHz synthesis gives 53,447 cells from this RTL and 50,423 from release 1.1's
(``efdd467``), whose RTL differs only in the revision field. Both were synthesized again here from
``git archive`` copies of ``efdd467`` and ``45b448e``, with the synthesis script of each commit, the functional constraints
and three threads (``make`` gives four), at 1 GHz and, for release 1.1's RTL, at 900 MHz. The 1 GHz
counts repeat run 045's, which used four threads.

Synthesis builds the netlist at two effort levels and keeps the one that its own estimate of the
layout rates better; its log names the one kept and how much worse it rated the other:

========================== ============ ============ ============= ================ ==================
RTL, grade                 cells        cell area    build kept    other build      estimated miss
========================== ============ ============ ============= ================ ==================
release 1.1, 1 GHz         50,423       10,035.6     effort 3      1.8% worse       47 ps
this RTL, 1 GHz            53,447       10,152.7     effort 2      3.7% worse       44 ps
release 1.1, 900 MHz       51,030       10,056.7     effort 3      0.8% worse       47 ps
this RTL, 900 MHz          50,608       10,041.8     effort 3      2.2% worse       31 ps
========================== ============ ============ ============= ================ ==================

(The last row is read from the synthesis log of the working build of run 050; areas in um2; the miss is synthesis's
estimate before layout, which the layout's repair then closes.)

So the 3,000 cells are the other effort level's build, chosen at 1 GHz once the revision field's four
kept nets entered the ``ID`` read: the logic is the same, mapped into more, smaller gates. Cell area
rose by 117 um2 (1.2%). Every named unit of the netlist has the same count in both but the register
file (134 to 142 cells, the field's eight tie cells); the difference lies in the flattened rest
(40,322 to 43,338). By cell family, the kept build has 1,497 more OAI21xp33, 1,224 more AOI22xp33,
728 more INVxp33, 484 more AOI21xp33 and 483 more AO32x1, and 1,001 fewer OAI322xp33, 498 fewer
OAI22xp33 and 381 fewer XOR2xp5.

Nothing was changed for this: the 1 GHz layouts were routed and closed from the netlist as it is
(runs 044 to 051). Which source lines the extra gates come from was not traced further.
