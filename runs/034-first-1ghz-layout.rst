Run 034: first 1 GHz synthesis and layout, with the 900 MHz settings
====================================================================

The released RTL was synthesized and laid out at 1 GHz (``make GRADE=1ghz groute``, ``7d4e8d4``, 4
threads) with every flow setting as at 900 MHz. Synthesis read the same constraints with the 1000 ps
period; the 900 MHz netlist, rebuilt beside it from the same commit, was byte for byte run 031's.

============================== ==================== ====================
figure                         900 MHz (031)        1 GHz
============================== ==================== ====================
cells after synthesis          51,030               50,423
registers                      9,994                9,994
synthesis area (um2)           10,056.7             10,035.6
estimate of the layout         missed by 47 ps      missed by 47 ps
RVT / LVT / SLVT               68.5 / 30.1 / 1.4%   66.2 / 31.4 / 2.5%
============================== ==================== ====================

The layout met setup with its margins after placement and ran to the global route:

====================== ================ ========= ============ =========================
stage                  WNS (ps)         TNS (ps)  loop (ps)    cells, SLVT
====================== ================ ========= ============ =========================
detailed placement     0 (75 ps margin) 0         +187.1       62,301, 10.7%
clock tree             -7.1             -159.1    +140.4       66,058, 9.2%
global route           -14.2            -920.7    +186.9       70,465, 12.0%
====================== ================ ========= ============ =========================

.. code-block:: text

   overflow: route 1 of 2: 2 tracks (M1 0, M2 0, M3 1, M4 1, M5 0, M6 0, M7 0)
   overflow: route 2 of 2: 3 tracks (M1 0, M2 1, M3 2, M4 0, M5 0, M6 0, M7 0)
   overflow: FAIL
   u_ring_node.ring_out_data[8]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)  958.1  972.3  -14.2 (VIOLATED)
   u_scoreboard.free_count_q[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1207.4 1198.4    9.0 (MET)

Reading
-------

Every miss at the global route is on ``scan_en``. The flow times the enable as a free input on
``core_clk`` with half a period of outside delay, so that its tree is built and shift paths get hold
repair. Into the ring registers that path crosses to ``ring_clk`` under the one-period crossing bound,
so at 1 GHz the enable tree had 465 ps in place of the 521 ps that it had at 900 MHz. Sign-off never
times this path: ``scan_en`` is held by case analysis in both modes. The worst path that sign-off
does time, the free-slot count, kept +9.0 ps.

The three overflowing gcells lie on the north and east edges of the loop region, on the nets from the
lane and walk-state pins. The region's south-west quarter held no cell at all: the port buffers and
the lane registers sat 30 to 38 um from their pins, against the region's far edges (``input316``, the
buffer of ``rast_quad_data[7]``, at x = 38.3 um, as in the 900 MHz layout). The trials of run 035
take both findings up.
