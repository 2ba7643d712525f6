Run 004: trial clock tree on the placed design
==============================================

The clock tree is not part of this flow yet. To see what the placed design of run 002 asks of it, we
built a plain tree on a copy of ``4_detail.odb`` (BUFx4 to BUFx12, no repair afterwards), set
``::clock_tree_built``, read ``rpc_func.sdc`` again and timed it as before. The port delays then count
from the register nearest the mean clock arrival, so this run also shows that the constraints work
after the tree.

Result
------

The core tree got 607 buffers in six levels, with 305 to 334 ps of latency and 29 ps of skew; the
ring tree got 5 buffers and 82 ps.

.. code-block:: text

   max_delay/setup group inputs   u_prim_queue.u_skid_gate.u_icg/ENA   1090.2  1291.8  -201.6 (VIOLATED)
   max_delay/setup group loop     u_scoreboard.total_q[6]$_SDFF_PP0_/D 1371.8  1262.3   109.5 (MET)
   max_delay/setup group outputs  disp_quad_data[106] (output)          816.1   764.7    51.4 (MET)
   max_delay/setup group core_clk u_prim_queue.u_write_gate.u_icg/ENA   1113.6  1160.4   -46.8 (VIOLATED)

=================== ================== =====================
figure              ideal clocks (002) trial tree, no repair
=================== ================== =====================
WNS (ps)            +28.4              -201.6
TNS (ps)            0                  -483.9
worst hold (ps)     +22.0              -51.5
loop slack (ps)     +119.6             +109.5
=================== ================== =====================

Two things were learned:

- A clock gate sits about 150 ps earlier in the tree than the flops behind it, so its enable has that
  much less time. ``rast_prim_ready`` reaches the enable of ``u_prim_queue.u_skid_gate`` through
  the issue logic and misses by 202 ps. This is the same unregistered port as in run 002, and the
  request to register it stands.
- The worst hold paths run from ``ret_shade_tag`` into ``u_retire_port.g_tag[*].held_q``, which sit
  behind a clock gate and are clocked 71 ps after the mean arrival. The plan allows port registers
  30 ps from the mean, so the clock-tree stage must balance the port registers' gated branches
  against the rest, not only against each other.

The loop kept 109.5 ps with a real tree, since launch and capture share most of it. Hold was not
repaired and the fast corner was not run.
