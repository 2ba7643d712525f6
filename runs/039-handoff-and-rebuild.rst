Run 039: hand-off views of all four layouts, rebuilt at the release commit
===========================================================================

A clean checkout of ``b15bb9a`` with an empty build folder rebuilt both revisions at both grades
(``make gds eco``, then ``make GRADE=1ghz gds eco``, 3 threads each) and then ran ``make handoff``,
which builds and checks the views of all four and compares each revision's LEF at both grades. It
took 18 minutes from 11:27 UTC, beside run 038.

``b15bb9a`` is two commits after run 037's 1 GHz checkout: it makes the build folders follow the grade
even where a calling make exported another. Before it, ``make handoff`` in run 037's checkout wrote
the 1 GHz base views from the 900 MHz database, since the 900 MHz make exported ``FLOW_DIR`` to the 1
GHz one; its check passed, because it compared the views with that same database, and only the equal
clock-to-output figures of both grades (scan_out[6], 665.51 ps at SS) showed it. Those views were
discarded.

The layouts
-----------

.. code-block:: text

   bb23cbe82a6429e3a4767264fdaf48dd  build/flow/final.def            (run 031 and 037)
   ada04dba3e2ddb00d79451c3968f4753  build/eco/flow/final.def        (run 031 and 037)
   5ae8eb1b90c54c011c16223b728b223b  build/1ghz/flow/final.def       (run 037)
   d52171d3269e0a610e9ec5fa68e87908  build/1ghz/eco/flow/final.def   (run 037)

All four are the signed-off layouts, byte for byte. The sign-off configurations, constraints, RTL and
testbench are the same at ``e60f32d``, ``4398249`` and ``b15bb9a``.

The same rebuild and ``make handoff`` ran once more on a clean checkout of ``efdd467``, after the 1 GHz
repair setting took a name of the project's own (``repair_area_price``); from 12:26 to 12:38 UTC with
6 threads, it gave the same four ``final.def`` files, 40 of 40 checks on each of the four views, and
the same LEF (``7e4407f7``) for both revisions at both grades. ``efdd467`` is release 1.1.

Views
-----

.. code-block:: text

   handoff check: 40 passed, 0 failed      (900 MHz base, 900 MHz ECO, 1 GHz base, 1 GHz ECO)
   base: the LEF of both grades is the same
   eco: the LEF of both grades is the same

The four LEFs are one file (md5 ``7e4407f7``), the same as release 1.0's of run 030. The checks
compare each view with its own routed database as in run 030: the LEF's size and pins against the
DEF, the netlist's ports, the SDC's clocks (``core_clk`` at 1000 ps in the 1 GHz views), the GDS and
SPEF against the routed files, each Liberty file read back, and a setup, hold and clock-to-output arc
at each corner within 2 ps of the routed path. The clock-to-output arc that the check compares is the flow
report's worst output path: ``disp_quad_data[143]`` in the 1 GHz base model, 508.1 ps at SS and 284.5
ps at FF, and ``scan_out[6]`` in the 900 MHz one, 665.5 ps and 345.4 ps.

Own checks at the release commit
--------------------------------

The 900 MHz own checks ran again on this checkout (``make own-checks`` for each revision), since the
power check takes the grade's period from ``+period_ns`` since ``07ef9e1``:

.. code-block:: text

   base  scan: 16 chains, 9984 flops, 2028 shifts, 0 chains failed
   base  xprop: 73 samples of 13 control outputs, 0 unknown
   base  slvt: 6.0% of 66992 standard cells, limit 35%: pass
   base  power: idle 1.757 mW over full load 14.934 mW is 11.8%, limit 15%: pass
   ECO   scan: 16 chains, 9985 flops, 2031 shifts, 0 chains failed
   ECO   power: idle 1.759 mW over full load 14.938 mW is 11.8%, limit 15%: pass

The figures are run 031's. The views are not committed.
