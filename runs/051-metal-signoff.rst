Run 051: sign-off of the metal revisions from a clean checkout
==============================================================

A clean checkout of ``7f927ba`` with an empty build folder (a link to a new folder under
``/var/cache``) built all eight layouts: ``make gds``, ``make eco``, then ``make metal eco-metal``, at
both grades side by side with four threads each, from 22:32 to 23:11 UTC. Every ``final.def`` came out
byte for byte as the one in the working build of run 050:

======================= ============ ============ ============ ============
``final.def`` md5       base         ECO          metal        ECO metal
======================= ============ ============ ============ ============
900 MHz                 ``913b4164`` ``ad888c3a`` ``46d54d47`` ``1c96ae9d``
1 GHz                   ``6bd1924f`` ``0a9e8d4a`` ``757c519e`` ``e320f812``
======================= ============ ============ ============ ============

The whole sign-offs then ran one at a time in that checkout, with ``--record`` and eight jobs, in the
order below, each with its own ``--out`` as ``make signoff`` gives it:

.. code-block:: text

   signoff run signoff/rpc_eco_metal_1ghz.toml -j 8 --out build/1ghz/signoff/eco-metal --record
   signoff run signoff/rpc_metal_1ghz.toml -j 8 --out build/1ghz/signoff/metal --record
   signoff run signoff/rpc_metal.toml -j 8 --out build/signoff/metal --record
   signoff run signoff/rpc_eco_metal.toml -j 8 --out build/signoff/eco-metal --record

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rpc_eco_metal_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_metal_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check has no rows of these four configurations to compare with before this run, so it is
not applicable; the rows that ``--record`` wrote are in ``runs/signoff.csv``.

Sign-off's figures (``report.json``):

============================== ================ ================ ================ ================
figure                         1 GHz ECO metal  1 GHz metal      900 metal        900 ECO metal
============================== ================ ================ ================ ================
setup at SS, func              +79.1 ps         +74.3 ps         +105.4 ps        +32.5 ps
setup at TT / FF               +200.9 / +246.3  +201.1 / +246.4  +261.2 / +323.6  +261.1 / +323.8
hold, worst (FF)               +13.1 ps         +13.1 ps         +13.3 ps         +13.3 ps
scan shift, setup at SS        +257.3 ps        +259.6 ps        +302.0 ps        +305.2 ps
port register skew             19.0 ps          19.0 ps          25.0 ps          25.0 ps
IR drop per rail               2.70%            2.70%            2.59%            2.59%
placed cells                   69980            69839            66336            66395
utilization after routing      60.6%            60.5%            60.0%            60.0%
nets routed again              79               79               79               79
mutants caught, all / control  93.3% / 95.0%    93.3% / 95.0%    93.3% / 95.0%    93.3% / 95.0%
router and DRC violations      0 / 0            0 / 0            0 / 0            0 / 0
============================== ================ ================ ================ ================

The mutant draws of the metal revisions leave survivors in the scoreboard's slot logic only, outside
the change. They are not reasoned through as the base's draws are (``doc/plan.rst``, Known weaknesses),
and stand as weaknesses of the testbench:

- 1 GHz ECO metal: 3 survivors, rtl/scoreboard.sv:492: u_scoreboard.g_slot[58].hit[2] stuck at 1 in 'if (hit[l]) begin'; rtl/scoreboard.sv:492: the value after 'if (hit[l]) begin' stuck at 1 in 'if (hit[l]) begin'; rtl/scoreboard.sv:516: '~rst_n | clear' stuck at 1.
- 1 GHz metal: 3 survivors, rtl/scoreboard.sv:492: u_scoreboard.g_slot[58].hit[2] stuck at 1 in 'if (hit[l]) begin'; rtl/scoreboard.sv:492: the value after 'if (hit[l]) begin' stuck at 1 in 'if (hit[l]) begin'; rtl/scoreboard.sv:516: '~rst_n | clear' stuck at 1.
- 900 metal: 3 survivors, rtl/scoreboard.sv:492: u_scoreboard.g_slot[58].hit[2] stuck at 1 in 'if (hit[l]) begin'; rtl/scoreboard.sv:492: the value after 'if (hit[l]) begin' stuck at 1 in 'if (hit[l]) begin'; rtl/scoreboard.sv:516: '~rst_n | clear' stuck at 1.
- 900 ECO metal: 3 survivors, rtl/scoreboard.sv:492: u_scoreboard.g_slot[58].hit[2] stuck at 1 in 'if (hit[l]) begin'; rtl/scoreboard.sv:492: the value after 'if (hit[l]) begin' stuck at 1 in 'if (hit[l]) begin'; rtl/scoreboard.sv:516: '~rst_n | clear' stuck at 1.

The frozen check counts one cell removed on each metal revision, with 0 changes in each of its twelve
items: it is the TIELOx1 of the revision field's bit 0, whose output net the change moves to the
TIEHIx1 beside it, so that the netlist shows the low tie cell with no connection. Its place and
masks are unchanged.

Own checks and traces
---------------------

The steps of ``make signoff`` other than the sign-off runs ran on the working build of run 050, whose
eight layouts are the ones above: for each grade the base's port traces against the recorded ones,
the floorplan check, the own checks of all four layouts (``make own-checks`` with each layout's
folder), the trace comparison of the ECO revision and of both metal revisions. All passed.

.. code-block:: text

   900 MHz                                               1 GHz
   traces: 12 runs equal to the recorded traces          12 runs equal
   check: 0 misses (floorplan, placement)                0 misses
   ECO TRACES PASS: 12 runs                              ECO TRACES PASS: 12 runs
   metal traces: 12 runs, 0 not explained (base)         12 runs, 0 not explained
   metal traces: 12 runs, 0 not explained (ECO)          12 runs, 0 not explained

=========================== ============ ============ ============ ============
own check, metal revisions  900 metal    900 ECO met. 1 GHz metal  1 GHz ECO m.
=========================== ============ ============ ============ ============
scan shift, 16 chains       pass         pass         pass         pass
unknown control outputs     0 of 73      0 of 73      0 of 73      0 of 73
SLVT share (limit 35%)      2.6%         2.7%         8.1%         8.3%
idle over full load (15%)   12.5%        12.5%        12.4%        12.4%
idle of twelve instances    22.47 mW     22.49 mW     25.22 mW     25.26 mW
=========================== ============ ============ ============ ============

In the metal trace comparisons the base's runs ``commands``, ``reset``, ``stream``, ``errors`` and
``ring`` differ from their starts' only in responses to reads of ``ID`` and of the error counters, and
the other seven are identical; the ECO revision's likewise in four runs, identical in eight.

Not run here
------------

The sign-offs of the four base and ECO layouts with ``--record`` and the release bars of all eight
configurations have not run yet.
