Run 028: hand-off views of the base revision
============================================

``make handoff-base`` (commit ``2b8e9c6``) wrote the chip's views of the base revision from the routed
database in ``build/flow``, the layout that run 013 signed off (``final.def`` of 19:48 UTC). The ECO
revision has no routed database yet, so ``make handoff-eco`` and ``make handoff`` stop at the missing
``build/eco/flow/final.gds`` and were not run further. From empty folders the target took 86 s of
wall time with 4 threads and at most 1.2 GB: two sessions for the constraints, abstract and netlist,
one session for each corner's timing model, the copies and the check (about 9 s).

Views
-----

All are in ``build/handoff/base``.

===================== ============ =====================================================
file                  bytes        written by
===================== ============ =====================================================
``rpc_top.gds``       111,718,218  copy of ``build/flow/final.gds``
``rpc_top.lef``       348,935      abstract of the routed database
``rpc_top.v``         18,793,637   netlist of the routed database
``rpc_top_ss.lib``    5,817,456    timing model, SS session
``rpc_top_tt.lib``    5,750,810    timing model, TT session
``rpc_top_ff.lib``    5,871,700    timing model, FF session
``rpc_top_ss.spef``   97,176,239   copy of ``build/flow/final.spef``
``rpc_top_tt.spef``   97,176,239   the same
``rpc_top_ff.spef``   97,176,239   the same
``rpc_top_func.sdc``  1,062,552    functional constraints, written flat
``rpc_top_shift.sdc`` 1,064,625    scan shift constraints, written flat
===================== ============ =====================================================

The check at the end of the target passed 40 of 40 items. The abstract has the die of the DEF and the
same pins:

.. code-block:: text

   ok    DEF: die 179.28 x 120.96 um, 2144 pins
   ok    LEF: SIZE 179.28 BY 120.96 against the DEF's die
   ok    LEF: 2144 pins against the DEF's 2144, same names
   ok    netlist: module rpc_top with 2142 port bits against the DEF's 2142 signal pins
   ok    SDC func: core_clk at 1111 ps, ring_clk at 4000 ps, scan_en held at 0, no file sourced
   ok    SDC shift: core_clk at 10000 ps, ring_clk at 10000 ps, scan_en held at 1, no file sourced
   ok    Liberty ss: 0.63 V, 100.0 C
   ok    Liberty ss read back: cell rpc_top, 2142 pins in 20 buses and single ports, same names as the DEF's signal pins

The two supply pins are the VDD and VSS straps on M9, and the obstruction covers the whole die on M1
to M9, so the chip joins the block at its pins only. Each Liberty file was read back by OpenSTA
(``sta``), which found the cell and the same 2,142 signal pins at every corner. Each model has 1,101
setup and 1,099 hold arcs (every input but the two clocks and ``scan_en``, which the mode holds at 0;
the resets have no hold relation) and a clock-to-output arc at each of the 1,038 outputs. The clock
pins carry the tree's insertion delay at an ideal clock edge:

====== ================================ ================================ ==========================
corner ``core_clk`` min / max (ps)      ``ring_clk`` min / max (ps)      ``core_clk`` min period
====== ================================ ================================ ==========================
SS     211.8 / 256.3                    56.2 / 60.7                      1023.7 ps
TT     154.9 / 189.1                    41.7 / 44.8                      718.3 ps
FF     121.2 / 151.0                    33.3 / 35.7                      585.6 ps
====== ================================ ================================ ==========================

Arcs against the routed timing
------------------------------

The clock-to-output arc was taken at the worst output of the flow's routed report
(``build/flow/reports/final_max.txt``, group ``outputs``). That report's input group holds only
``scan_en``, which is not timed in the functional mode, so the setup and hold arcs were taken at the
worst data input of the functional session, ``rast_prim_ready``. Each model session reported the same
paths without driving cells, and the check reads the arc from the Liberty table at an ideal clock and
data edge, and at the load of the routed output net (10.45 fF) for the clock-to-output arc. The
functional session loads SS and FF, so its setup paths are set against the SS model and its hold
path against the FF model:

.. code-block:: text

   arc                    port                 corner  routed   model  as timed  difference  routed timing from
   setup (fall)           rast_prim_ready      ss       250.33  250.34    250.34      +0.01   this session, no driving cells
   setup (fall)           rast_prim_ready      ss       255.21  250.34    250.34      -4.87   functional SDC, SS and FF loaded
   hold (rise)            rast_prim_ready      ss       154.65  154.65    154.65      +0.00   this session, no driving cells
   clock to output (fall) disp_quad_data[165]  ss       622.39  593.09    622.74      +0.35   this session, no driving cells
   clock to output (fall) disp_quad_data[165]  ss       636.90  593.09    622.74     -14.16   functional SDC, SS and FF loaded
   clock to output (fall) disp_quad_data[165]  ss       636.90  593.09    622.74     -14.16   flow report final_max.txt
   setup (fall)           rast_prim_ready      tt       167.59  167.60    167.60      +0.01   this session, no driving cells
   hold (fall)            rast_prim_ready      tt       116.35  116.35    116.35      -0.00   this session, no driving cells
   clock to output (fall) disp_quad_data[165]  tt       439.30  418.64    439.57      +0.27   this session, no driving cells
   setup (rise)           rast_prim_ready      ff       125.38  125.38    125.38      -0.00   this session, no driving cells
   hold (rise)            rast_prim_ready      ff        96.05   96.06     96.06      +0.01   this session, no driving cells
   hold (rise)            rast_prim_ready      ff        95.86   96.06     96.06      +0.20   functional SDC, SS and FF loaded
   clock to output (fall) disp_quad_data[165]  ff       333.53  317.97    333.86      +0.33   this session, no driving cells

The SS lines in the Liberty file behind these figures (first row, ideal clock edge):

.. code-block:: text

   pin("rast_prim_ready")      setup_rising  fall_constraint  250.34,251.58,252.93,255.6,260.15,...
   pin("disp_quad_data[165]")  rising_edge   cell_fall        539.66,546.35,569.33,598.51,656.56
                               (loads 0.4492, 1.44, 5.76, 11.52, 23.04 fF)

A setup arc is the data delay from the port, less the capture clock's latency, plus the register's
setup time, and a hold arc the latency less the data delay plus the hold time. Both carry the
constraints' derates (1.05 on late and 0.95 on early delays). The clock-to-output arcs are written
without the derate, and the chip's timing puts it back when it applies its own ``set_timing_derate
-late 1.05`` to the block, so the check compares the arc times 1.05 ("as timed"). Under the same
constraints the arcs are within 0.35 ps of the routed paths at all three corners, and the check holds
them to 2 ps.

Against the flow's own timing, which drives every input by a ``BUFx4_ASAP7_75t_R``, the model is
14.2 ps faster on the clock-to-output path and 4.9 ps looser on the setup. The drivers account for
both. The clock port's driver adds 14.5 ps to the launch latency (271.62 against 257.11 ps) and
12.3 ps to the capture latency (223.50 against 211.20 ps), and the data port's driver adds 17.2 ps to
the setup path (462.79 against 445.61 ps). At the top the chip's own clock tree and logic drive these
pins, so the block's arcs leave the drivers out, as sign-off's closing notes ask. At FF the hold arc is
0.2 ps from the driven path, since the two drivers' delays nearly cancel there.

The SS minimum period of ``core_clk`` in the model, 1023.7 ps, is within 0.3 ps of the period less
the flow report's worst ``core_clk`` slack (1111 less 87.6 ps).

Parasitics
----------

The three SPEF files are one extraction, byte for byte the flow's ``final.spef``. The platform has a
single rules file (``rcx_patterns.rules``, one density model), so there is no RC corner to extract,
and the corners differ only in the cell libraries that the timing models were written with. The
check compares each copy with the flow's file.

The check failing
-----------------

The check was run on a copy of the views with four faults, in two runs, and failed both times with
exit status 1. A LEF whose SIZE was 1 um narrower and a SS model whose setup value for
``rast_prim_ready`` was 10 ps larger gave:

.. code-block:: text

   FAIL  LEF: SIZE 178.28 BY 120.96 against the DEF's die
   setup (fall)           rast_prim_ready      ss       250.33  260.34    260.34     +10.01   this session, no driving cells
   FAIL  ss setup arc of rast_prim_ready within 2.0 ps of the routed path without driving cells
   handoff check: 38 passed, 2 failed

A LEF without the pin ``core_rst_n`` and a TT model cut off at 3 MB gave:

.. code-block:: text

   FAIL  LEF: 2143 pins against the DEF's 2144, same names
   Error: 1866 build/handoff-work/bad/views/rpc_top_tt.lib line 85642, unterminated string constant

Not checked
-----------

- The ECO revision: no routed database exists yet.
- The early clock-to-output tables were not compared with routed paths, nor was any arc other than
  the three above at each corner. Only the ideal-edge point of each table was compared, and the
  driven comparison at SS and FF only shows the difference, with no bound.
- The models leave out path exceptions given with ``-to``, which are the max-delay bounds between
  ``core_clk`` and ``ring_clk``. No arc of any of the three models relates a port to the other
  clock's pin, but a port whose path crossed the two clocks would get too tight an arc.
- The SRAM views are typical only, so every corner's model uses the typical SRAM timing with the 10%
  derate of the constraints, as the flow and sign-off do.
- The netlist was not simulated or proved against the RTL, and the abstract was not placed in a chip
  or checked for DRC against a top's wires. The GDS is the flow's file unchanged.
- The written SDC files were not timed as part of the target. One trial outside it read the netlist,
  the SS SPEF and ``rpc_top_func.sdc`` into OpenSTA (65 s) and repeated both arrival times within
  0.1 ps (636.83 and 1130.63 ps). Its required time for ``disp_quad_data[165]`` was 34 ps later than
  the layout tool's, because the two tools take a different clock latency at the ``-reference_pin``
  register (267.79 against 228.33 ps). That difference was not looked into, and sign-off's timing
  decides.
- The netlist holds the taps and fillers and no supply connections.
