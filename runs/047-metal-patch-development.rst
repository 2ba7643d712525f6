Run 047: the metal patch on the 1 GHz base, step by step
========================================================

The metal stage was developed on a copy of the routed 1 GHz base of run 043 (two spare groups at the
register file, ``final.def`` ``a91ded93``), with a netlist of the metal RTL, until the change routed
clean and met timing in the flow's own timing. Each row below is one try of ``flow/metal_patch.tcl``,
``flow/metal_route.py`` and ``flow/metal_route.tcl``, timed by ``flow/metal_final.tcl`` (SS setup, FF
hold, with the routed parasitics).

============================================== ======= ======== ======= ===================================
try                                            spares  nets     WNS ps  what limited it
============================================== ======= ======== ======= ===================================
a gate per pattern match, nearest spare        25      61       -1.0    a patch gate loaded the core reset
                                                                        synchronizer's own output, 20 um
                                                                        away
inputs from the nearest copy of a net          23      64       -168.7  copies behind hold cells: an
                                                                        HB1xp67 drove 21.5 fF with a
                                                                        495 ps slew
copies with 150 ps of slack, no hold cells     23      63       -10.5   an INVxp33 copy drove 12 fF
no copy below unit drive, four register file   20      53       -13.6   a NAND2xp5 took a long wire to
groups                                                                  the register file
a spare BUFx4 beside a weak or late driver     24      57       0       --
routes on M2 to M4, nets above them untouched  --      --       --      no way in: the counters' shared
                                                                        clear runs up to M6
routes on M2 to M6                             24      57       0       --
============================================== ======= ======== ======= ===================================

The patch the last try made: the revision bit's net moves to its high tie cell; one spare (an OR2 at
the register file) rebuilds the counters' shared clear from two nets of the old decode, which fixes 15,
16, 12 and 15 of the counters' 16 bits; the bits that must keep the clearing cycle's events (bits 0 to 3
of ``ERR_TAG``, bit 0 of the others) get one or two spares each in front of their data inputs; and the
counters' clock-gate enable gets an OR2 fed by an inverter. In all 24 spares: 7 OR2, 7 AND2, 2 AO21,
1 NOR2, 3 inverters and 4 BUFx4 taps, from the register file's four groups and the grid groups within
20 um. A second set of 2,048 patterns found no differing state input. Setup met at SS
and hold at FF stayed at +13.43 ps, the loop at +287.1 ps, as in that base.

Routing the 57 changed nets with every other net held took under 10 s. Cells, placement, fill, special
nets and pins of the DEF are byte for byte the start's. Without the metal layers limited, the changed
nets' wiring spans M1 to M6 and V1 to V5.

Found by review after this run and taken in: clock nets are held a track wider in the routing session
(so the router keeps changed nets off the next track), and the patch never changes or loads a net that
runs above the metal layers. With the wider clock wires the scratch session reports tens of thousands of
shorts and spacing faults between those wider shapes and other held wires, which are not in the
layout; two of them touch changed nets, where a changed net reaches a pin next to a clock leaf.
