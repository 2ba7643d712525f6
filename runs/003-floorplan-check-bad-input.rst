Run 003: floorplan check on a damaged layout
============================================

``make check-floorplan`` holds the floorplan and the globally placed design of the CI flow to the
plan's targets. To see it fail, we damaged a copy of the globally placed database of run 002 in two
ways and ran the check on that copy:

- queue SRAM ``u_prim_queue.g_ram[2]`` was turned from MY to R0 in place, so its pins face away
  from its partner;
- the first soft blockage (over the channel of the left queue pairs) was removed.

The copy lay in ``build/flow_bad`` beside an unchanged ``1_floorplan.odb``, and the check ran with
``make check-floorplan FLOW_DIR=build/flow_bad -o build/flow_bad/3_global.odb``, where ``-o`` keeps
make from rebuilding the damaged database.

Result
------

The floorplan stage passed (0 misses) and the damaged stage failed with three misses; make stopped
with exit status 2.

.. code-block:: text

   MISS u_prim_queue.g_ram\[2\].u_queue_ram.u_ram R0 at (0.31, 0.76) of the core, NW; pins face nothing
   MISS u_prim_queue.g_ram\[3\].u_queue_ram.u_ram R0 at (0.45, 0.76) of the core, NW; pins face nothing
   MISS pin channels 3, without a soft blockage 1
   check: 3 misses
   make: *** [flow/flow.mk:61: check-floorplan] Error 1

Both damages were found, and the flipped SRAM's partner is reported too, since it lost the pin edge
that faced it. On the undamaged databases of run 002 the same check gives 0 misses at both stages.
