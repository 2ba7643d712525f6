Run 022: sign-off of run 021's layout, stopped on a bare port
=============================================================

We started the whole sign-off of ``signoff/rpc.toml`` on run 021's layout, from a clean checkout of
``405c136`` whose build folder held that layout. After 31 minutes every check that had reported passed
but one:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1061 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rast_prim_ready
   PASS  slack        42 of 42 items passed, 1067 s
   PASS  ir           2 of 2 items passed, 1159 s
   PASS  drc          3 of 3 items passed, 1767 s
   PASS  mutants      2 of 2 items passed, 1880 s

The run was stopped there, before the clock, constraint and record checks, because the layout had to
change.

``buffer_ports`` had put a buffer on ``rast_prim_ready`` as on every other port, but the placed
database of the global placement stage already showed the port wired straight to two gates. Repair
had taken the buffer out: ``rast_prim_ready`` is a late input that fans out to the offer and FIFO
enables, and taking a buffer off a late path is one of repair's moves. Run 019 kept its buffer only
because its timing there was easier.

The flow now marks the 2,140 port buffers ``dont_touch`` right after ``buffer_ports``
(``flow/global_place.tcl``, ``949ecc7``). A first try matched every ``BUFx2`` on a port's net and
also caught the supply nets, which reach every cell, so it marked 6,470 buffers and the global route
overflowed by 5 and 12 tracks on M2. With the match narrowed to nets that have one cell pin, 2,140
buffers were kept, both global routes were free of overflow, and ``rast_prim_ready`` drives one buffer
in the routed database. That layout is run 023.
