Run 036: the 1 GHz base and ECO on release 1.0's outline and pins
===================================================================

Run 035's settings went into the 1 GHz grade at ``07b3b7a``, and ``make GRADE=1ghz gds eco`` routed both
revisions with +83.8 ps of flow setup slack at SS. The first hand-off of that layout (``make
GRADE=1ghz handoff-grade``, 40 of 40 checks on each revision) then failed the comparison of its LEF
with the 900 MHz one:

.. code-block:: text

   build/handoff/base/rpc_top.lef build/1ghz/handoff/base/rpc_top.lef differ: byte 212, line 12
   <   SIZE 178.848 BY 120.69 ;
   >   SIZE 178.416 BY 120.42 ;

Cause and fix
-------------

Two things in the floorplan followed the netlist, and the 1 GHz netlist is not the 900 MHz one.

- The core is sized for 54% starting utilization of the netlist's own cells. The 1 GHz synthesis has
  607 fewer cells, so its core came out 174.10 x 116.10 um in place of 174.53 x 116.37 um. The 1 GHz
  grade now sets release 1.0's core (``core_size`` in ``flow/settings.tcl``), which starts it at
  53.9% utilization.
- The pin placer keeps each run of eight pins in its stretch of the edge, but which pin of a run takes
  which track and layer is the placer's choice. In that layout 2,166 lines of the PINS section
  differed from the 900 MHz floorplan's, ``core_clk`` among them (x = 118.956 um against 115.116 um),
  partly from the smaller die. Rather than rely on the placer giving the same answer, the 1 GHz grade
  copies every signal pin's layer, shape and place from the 900 MHz floorplan DEF (``PINS_FROM``),
  which its make brings up to date first.

The 900 MHz floorplan DEF rebuilt with these scripts is byte for byte run 031's
(``3360f5d5``), and the 1 GHz floorplan's PINS section and die area equal it.

With release 1.0's core and the placer's pins, both routes overflowed by one track on M2 near
(50.7, 32) um; with the copied pins both routes were clear. The cells under the lower
back pair stood at 24.6% there, so the overflow was wires, not cells. This layout is ``e88a052``.

Results
-------

Flow reports at SS with the functional constraints; the loop figure is its worst path, routed and
extracted.

=================== ========= ========= ========= ========= ===============================
stage               WNS (ps)  hold (ps) loop (ps) SLVT      area, utilization
=================== ========= ========= ========= ========= ===============================
floorplan           --        --        --        --        53.9% at the start (check)
detailed placement  0         +17.0     +286.6    7.1%      11,703 um2, 58%
clock tree          0         +15.0     +252.4    6.3%      11,960 um2, 59%
global route        0         +15.0     +251.5    7.8%      12,159 um2, 60%
routed, extracted   +125.6    +4.4      +248.1    7.8%      12,159 um2, 60%
=================== ========= ========= ========= ========= ===============================

.. code-block:: text

   overflow: route 1 of 2: 0 tracks (M1 0, M2 0, M3 0, M4 0, M5 0, M6 0, M7 0)
   overflow: route 2 of 2: 0 tracks (M1 0, M2 0, M3 0, M4 0, M5 0, M6 0, M7 0)
   [INFO DRT-0199]   Number of violations = 0.
   port registers core_clk slow: 2818, mean arrival 262.3 ps, worst +19.2 ps at u_quad_port.data_q[3][17]$_DFF_P_, 0 beyond 30 ps
   eco: decision loop slack at SS 248.1 ps before, 156.6 ps after
   eco: 95 cells added, 9 moved, 78 resized, 13 removed, 321 nets rerouted
   eco: worst setup slack at SS 67.8 ps, worst hold slack at FF 4.3 ps

The ECO of ``eco/rtl.patch``, with the same script, added 95 cells and moved 9 (104 of 300); the new
flop ``u_halt_unit.held_q`` hangs on the loop branch's leaf ``clknet_leaf_8_loop_clock`` and in chain
2. It spends 91.5 ps of the loop's 248.1 ps, against 63.8 ps at 900 MHz. The hold figure of 4.4 ps is
the flow's, which times ``scan_en`` as free, on the scan input paths at FF.

The 1 GHz flow of a clean checkout of ``867fed4`` gave the same ``final.def`` (md5 ``5ae8eb1b``).
