Run 025: ECO layout again with new logic behind the port buffers
=================================================================

Run 024's layout broke the electrical check, because a new gate read ``rast_prim_ready`` ahead of its
port buffer. The name match that keeps kept nets such as ``new_tile[3:0]`` also took the port's own
net, and a port's net now goes to the word match, which prefers the buffer's output (``e573fc9``).
The layout step was run again on the same base and netlist, with the same command, and took 203 s.
The sign-off run with the same four checks took 907 s.

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 257 s
           fail clock_tree: 1 changes: u_scoreboard.front_interlock_q$_SDFFE_PP0P_ (added)
   PASS  equiv        6 of 6 items passed, 387 s
   PASS  electrical   13 of 13 items passed, 695 s
   FAIL  slack        41 of 42 items passed, 697 s
           fail setup/func/SS: -0.40168 ns (at least 0), u_quad_port.data_q[0][28]$_DFF_P_/QN to u_scoreboard.head_ptr_q[5]$_SDFF_PP0_/D; 258 of 20867 endpoints miss, by 40.71 ns in all

=============================== ============ ============
figure (sign-off)               run 024      run 025
=============================== ============ ============
setup slack, func SS (ps)       -403.3       -401.7
hold slack, FF (ps)             +10.7        +10.5
cells added / removed           92 / 10      96 / 10
cells moved / resized           0 / 0        0 / 0
nets rerouted                   254          276
electrical                      FAIL         PASS
=============================== ============ ============

The port buffer ``input138`` now drives the new gate as well. The decision loop is at -430.8 ps in the
flow's report, and the frozen and setup failures are those of run 024, which belong to this base and
the first patch. Goals, DRC, LVS, gate-level simulation and the bench were not run.
