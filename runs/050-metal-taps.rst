Run 050: the metal revisions with taps judged at the spare a gate takes
=======================================================================

The machine was replaced before this run, so every layout was built again from committed files on
``3c373c1``. Both bases came out byte for byte equal to run 044's (``final.def`` md5 ``913b4164`` at
900 MHz and ``6bd1924f`` at 1 GHz), and ``make eco`` remade both ECO layouts on them (md5
``ad888c3a`` and ``0a9e8d4a``). ``make metal`` and ``make eco-metal`` then ran on all four, with the
rule of ``3c373c1`` that reads a weak driver's, a flop's or a late driver's net through a spare BUFx4
beside the driver. Each version below was built on all four layouts, and each was judged by the flow's
timing at SS and FF and, from the second version on, by the final stage's list of pins over the slew
and load limits at SS. The slew figures are the flow's own, which read 30 ps above sign-off's on the
one layout that both timed.

First version: a tap wherever a weak driver is far
--------------------------------------------------

``signoff run signoff/rpc_metal.toml --only slack,electrical`` on the 900 MHz metal layout:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 657 s
           fail slew/func/SS: 7 pins over; worst spare_g09_grid_buf4/A 0.328 ns (at most 0.32), _075665_/B 0.3278 ns
   PASS  slack        42 of 42 items passed, 659 s
   figures: period_ns=1.111 setup_slack_ns=0.025004 hold_slack_ns=0.013324

The stage took the spare buffer nearest the driver wherever it lay. On the 1 GHz ECO layout the event
bit ``u_reg_file.err_walk_q[0]`` missed setup by 24.3 ps: its AOI221xp5 driver beside the register
file drove a BUFx4 56 um away (``spare_g02_grid_buf4``, 12.0 fF, 544 ps of slew), because the buffers
of the four register file groups and the nearer grid groups had gone to earlier taps, and that buffer
drove back to an OR2 35 um from the driver. The 900 MHz ECO layout missed by 9.7 ps on the same bit.

Second version: no tap beyond half the wire
-------------------------------------------

A tap was taken only within half the wire's length of the driver, with an AO21 or AND2 whose inputs are
joined standing in where no BUFx4 was near. Setup and hold were met on all four layouts, but a weak
driver read as it stood then drove a far spare: 486.7 ps of slew at ``spare_g09_grid_nor2/A`` on the
900 MHz base (499.2 ps on its ECO) and 377.8 ps at ``spare_g10_grid_or2/B`` on the 1 GHz base (324.0
ps on its ECO). On the 1 GHz base the driver, an OAI321xp33, stood 25.7 um from that OR2, but the
stage had judged the tap against the point at which it looked for the gate, within 5 um of the
driver, and the nearest free OR2 lay further off.

Third version (``7f927ba``)
---------------------------

A gate's inputs are now read and tapped against the place of the spare that the gate takes, and the
group's BUFx2 serves as a tap as well. The nested gates of a patch are looked for beside the gate
that they feed.

============================== ============== ============== ============== ==============
figure, flow timing            900 base       900 ECO        1 GHz base     1 GHz ECO
============================== ============== ============== ============== ==============
state inputs changed           65             65             65             65
spares used                    33             33             37             37
nets routed again              79             79             79             79
routing violations left        0              0              0              0
setup at SS                    met            met            met            met
hold at FF                     +14.10 ps      +14.11 ps      +13.78 ps      +13.41 ps
loop slack at SS               +226.4 ps      +100.0 ps      +193.3 ps      +155.0 ps
pins over the slew limit       0              7, by 0.41 ps  2 (the base's) 2 (the base's)
SLVT share                     2.6%           2.7%           8.2%           8.4%
============================== ============== ============== ============== ==============

Spares used at 900 MHz: 11 AND2, 7 OR2, 6 inverters, 3 AO21, 2 NOR2, 2 BUFx4 and 2 BUFx2; at 1 GHz:
10 OR2, 8 AND2, 6 inverters, 5 BUFx4, 3 BUFx2, 2 AO21, 2 NOR2 and a NAND2. The buffers are all taps,
and at 900 MHz some AND2 and AO21 gates with joined inputs are taps too. The two pins on the 1 GHz
layouts are the base's hold cells ``hold38993`` and ``hold38994``, which the flow reads at 327.6 and
321.6 ps and sign-off passed on the base (run 045). On the 900 MHz ECO layout seven pins on one net,
which feeds ``spare_g44_reg_file_ao21``, read 320.41 ps in the flow, within its 30 ps of pessimism.
The loop slack equals the start's on every layout.
In the final DEF of each of the four layouts the changed nets' wiring lies on M1 to M6, with the vias
VIA12 to VIA56 (V1 to V5) and none other.

Sign-off on the third version
-----------------------------

``signoff run signoff/rpc_eco_metal.toml --only slack,electrical`` and the same on
``signoff/rpc_eco_metal_1ghz.toml``, on the layouts of ``7f927ba``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 619 s                     (rpc_eco_metal)
   PASS  slack        42 of 42 items passed, 622 s
   figures: period_ns=1.111 setup_slack_ns=0.032504 hold_slack_ns=0.013328
   PASS  slack        42 of 42 items passed, 633 s                     (rpc_eco_metal_1ghz)
   figures: period_ns=1 setup_slack_ns=0.079079 hold_slack_ns=0.013141

The pins that the flow had read at 320.41 ps on the 900 MHz ECO layout pass sign-off's limit.

Hand-off
--------

``make handoff`` then built the views of all eight layouts and failed on the metal revisions:
``metal: the LEF is not release 1.1's``. The abstract lists the pins in the order of the database,
and the metal layouts' database, read from the spliced DEF, held the supply pins ahead of the signal
pins, where the base's holds them after. ``ed2b21f`` reads the DEF with the supply pins moved to the
end of its pins; the DEF itself, which sign-off reads, is unchanged. With it the four metal databases
were written again, the flow's timing of each was as before, and every check of the hand-off passed
on all eight layouts, with ``the LEF of both grades is release 1.1's`` for each revision.

Left alone
----------

- The register file's four groups carry four OR2 gates, and the counters' event bits need seven to
  ten, so about half of them come from grid groups 20 to 35 um away (``doc/plan.rst``, Capacity).
- The stage does not estimate slew itself; it is read after routing, in the final stage and in
  sign-off's electrical check.
