Run 002: first floorplan and placement
======================================

The netlist of run 001 went through ``make place``: floorplan, scan swap, a first global placement,
chain stitching, timing-driven global placement, port buffers, detailed placement and one setup repair.
Timing is at SS with ideal clocks, scan flops and clock gates in place, 5% derates (10% on the SRAMs)
and 35 ps of setup uncertainty.

Floorplan
---------

The core came out at 164.59 x 109.62 um (1.501 wide over high), against the plan's 172 x 115 um,
from 5,971 um2 of cells after the scan swap, 107 um2 of taps and 3,652 um2 of SRAMs at 53.9%.
8,634 flops became scan flops; the four reset-synchronizer flops (asynchronous reset) and the six
flops of the three ``sync_bit`` instances stayed plain. The 16 chains hold 569 or 570 core flops
each and 92 ring flops in chain 15.

The plan puts the staging SRAMs at the south centre, but at this height they cannot lie under the
queue block: the lower queue row starts at y = 30.2 um, while the staging SRAMs reach up to
y = 50.6 um. Centred, the pair would start at x = 60.7 um, under the queue block's east edge at 79.8 um.
``macros.tcl`` therefore moves the pair east until a 14 um channel of rows separates them. The pair's
centre lies at 0.70 of the core width, and the hub pins follow it. The queue block was left as planned.

Timing
------

.. code-block:: text

   max_delay/setup group inputs     u_scoreboard.free_count_q[4]$_SDFF_PP1_/D  1051.7  1023.3   28.4 (MET)
   max_delay/setup group loop       u_scoreboard.total_q[5]$_SDFF_PP0_/D       1039.4   919.8  119.6 (MET)
   max_delay/setup group outputs    disp_quad_data[106] (output)               526.0   428.8   97.2 (MET)
   max_delay/setup group sram_in    u_prim_queue.g_ram[4]...u_ram/wdata_in[18] 1026.0   873.0  153.0 (MET)
   max_delay/setup group sram_out   u_save_restore.beat_data_q[10]$_SDFFE_PP0P_/D 1044.4 738.8 305.6 (MET)
   max_delay/setup group core_clk   u_scoreboard.free_count_q[4]$_SDFF_PP1_/D  1046.1   940.9  105.2 (MET)

============================= ================= ==================
figure                        global placement  detailed placement
============================= ================= ==================
WNS (ps)                      -119.3            +28.4
TNS (ps)                      -703.2            0
worst hold slack (ps)         not reported      +22.0
utilization                   57.4%             57.4%
SLVT share of cells           not reported      11.6%
============================= ================= ==================

- The decision loop meets with 119.6 ps to spare, more than the 70 ps kept for the ECO. Its worst
  path runs from ``u_quad_port.valid_q[1]`` through a chain of full adders to the issue-order FIFO
  count ``total_q``. Its 540 registers lie, 90% of them, within 54 x 28 um at the
  lower west edge, larger than the plan's 30 x 35 um cluster.
- The worst path of the block is ``rast_prim_ready``, which is not registered at the port: 400 ps of
  outside delay, then 620 ps of issue logic into the scoreboard's free count. It meets by 28 ps
  before the clock tree. The plan registers every data port; see the request at the end.
- Setup repair swapped many cells to another threshold, and SLVT rose from 2.3% to 11.6% of the
  cells, still far under the 35% limit.
- The placer's routing estimate puts the top 5% of the die at 1.03 of the horizontal capacity, so
  a few spots are crowded. Global routing was not run.

Not run: clock tree, routing, the fast corner, and hold with a real tree. The SRAM figures rest on
typical-only Liberty and are estimates.

Requests to the RTL
-------------------

- Register ``rast_prim_ready`` at the west port, as the plan does for every data port, so that its
  timing does not depend on the issue logic.
- Gate only the lane valid bits of ``disp_quad_data`` with the reset synchronizer's output.
