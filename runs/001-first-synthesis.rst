Run 001: first synthesis of the RTL
===================================

The first RTL (commit ``ced7440``) was synthesized with ``make synth`` at the slow corner, with the
functional constraints and all three threshold flavours. It is the first full-size netlist of the
block, so it replaces the plan's estimate of the cell count and the core area.

Result
------

The flat build holds 42,528 cells, of which 8,644 are registers and 10 are SRAMs, in 8,919 um2.
By its own estimate of the layout (wires, clock tree, port buffers), synthesis missed the 1,111 ps
clock by 54 ps, on a path from ``u_core_reset.second_q`` to ``disp_quad_data[102]``.

The cells by threshold flavour were LVT 39.4%, RVT 58.2% and SLVT 2.3%. The flops are LVT by
choice, since only ``DFFHQN`` in LVT may be mapped.

For the counts by unit we built the design once more with the ten units kept as modules. That build
has 45,258 cells, because logic is not optimized across unit borders.

==================== ======== ========== =============
unit                 cells    registers  area (um2)
==================== ======== ========== =============
``scoreboard``         31,609      4,887         3,690
``prim_queue``          4,436      1,721         2,878
``save_restore``        2,949        722         1,762
``retire_port``         2,394        401           272
``halt_unit``           1,025        132           110
``quad_port``             667        329           111
``reg_file``              673        132            80
``dispatch_port``         620        204            87
``ring_node``             333         96            45
``preempt_ctrl``           82         16             9
top level                 470          4            35
==================== ======== ========== =============

The areas of ``prim_queue`` and ``save_restore`` include their SRAMs (2,247 and 1,405 um2).

Findings
--------

- The scoreboard is 70% of the cells, as the twelve update ports and the per-entry fields suggest.
  The plan's total of about 50,000 cells and 9,000 scan flops holds.
- The latest path of the estimate does not come from the decision loop. ``rpc_top`` gates all 200
  bits of ``disp_quad_data`` with the core reset synchronizer's output, so one flop drives 200 AND
  gates at the east edge. Placement meets it (run 002), but the plan asks this only of ready outputs
  and ``rast_credit``. Gating the four lane valid bits would do the same at the port.
- Synthesis warned of eight reads of 54-entry scoreboard arrays whose index can pass the end, which
  simulation reads as x. They are left to the RTL.

Not checked here: the hierarchical build is only for the counts and is not used by the flow.
