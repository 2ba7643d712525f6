Run 056: whole sign-offs of the eight repaired layouts
======================================================

The eight layouts of run 055 were built in a clean clone of the project with its build folder a link
to an empty folder of its own, at ``9b3b20a``, and the clone was moved forward to ``17cf6f5`` (the
testbench's new tests) before the sign-offs. Between the two only the testbench, its patches for the
metal revisions, the crossing bench and the Makefile's CI target changed, none of which a layout
reads. ``make GRADE=1ghz signoff`` made the 1 GHz ECO and metal layouts again, since the ECO stage's
script was newer than them, and every ``final.def`` came out byte for byte as in run 055.

The 1 GHz grade ran as ``make GRADE=1ghz signoff`` (eight jobs), from 05:10 to 07:35 UTC. The 900 MHz
base's whole sign-off then ran by mistake at the same time as the 1 GHz ECO metal's: a dry run of make
(``make -n signoff``) still runs a recipe line that calls make, and ``signoff`` sits on the same line.
It passed, wrote its record rows, and was stopped in the 900 MHz ECO's run, which was then started again
alone. The base's port traces, floorplan check and own checks, whose output was lost with the stopped
command, ran again on their own. The 900 MHz ECO, metal and ECO metal sign-offs, their own checks and
the trace comparisons then ran one at a time, by the commands of ``make signoff`` without its rebuild
of the ECO and metal layouts, which were run 055's.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rpc_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_eco_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_metal_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_eco_metal_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each ran with ``--record``, so its record check wrote the figures to ``runs/signoff.csv`` and compared
nothing. The release bars (``--release``) were not run.

Figures
-------

From each run's ``report.json``; the own checks' figures from ``make own-checks`` on each layout.

========================= ========== ========== ========== ========== ========== ========== ========== ==========
figure                    900 base   900 ECO    900 metal  900 ECO m. 1 GHz base 1 GHz ECO  1 GHz met. 1 GHz E. m.
========================= ========== ========== ========== ========== ========== ========== ========== ==========
setup at SS, func (ps)    +137.0     +116.9     +137.0     +116.0     +134.7     +106.8     +134.9     +106.9
setup at TT (ps)          +278.3     +268.4     +279.0     +268.1     +215.6     +215.8     +215.5     +216.0
setup at FF (ps)          +336.5     +331.9     +336.6     +330.9     +257.4     +257.3     +257.1     +257.3
hold, worst (ps)          +12.7      +12.7      +12.7      +12.7      +10.8      +10.7      +10.6      +10.7
scan shift at SS (ps)     +373.2     +373.2     +364.2     +365.0     +266.5     +266.5     +263.2     +266.0
port register skew (ps)   14.3       14.3       14.4       14.4       18.1       18.1       18.1       18.1
IR drop                   2.58%      2.58%      2.58%      2.58%      2.70%      2.70%      2.70%      2.70%
utilization after route   60.7%      60.7%      60.7%      60.7%      60.5%      60.6%      60.5%      60.6%
cells after synthesis     53,411     53,331     53,378     53,379     51,068     53,349     51,009     51,004
mutants, all / control    93.3/90.0  93.3/90.0  93.3/95.0  93.3/95.0  93.3/90.0  93.3/90.0  93.3/95.0  93.3/95.0
SLVT share                5.7%       5.7%       5.7%       5.7%       8.4%       8.5%       8.4%       8.5%
idle / full load          12.3%      12.3%      12.3%      12.3%      12.4%      12.4%      12.4%      12.4%
idle, twelve instances    22.92 mW   22.94 mW   22.94 mW   22.96 mW   25.06 mW   25.09 mW   25.07 mW   25.10 mW
========================= ========== ========== ========== ========== ========== ========== ========== ==========

Coverage is 99.8% of lines and 99.3% of branches in every run, the workload passes four quads and one
primitive a cycle, and DRC and the router leave no violation. The ECO's frozen check counts 50 cells
added and 46 moved at 900 MHz (96 of 300) and 131 and 7 at 1 GHz (138); each metal revision's, no cell
added, moved or resized, 92 nets routed again at 900 MHz and 80 at 1 GHz, no change on M7 and above or
in the base layers, and one cell counted as removed, although every component of the start is in the
metal revision's DEF.

Own checks and traces
---------------------

On every layout the scan shift passed on 16 chains (10,014 flops in the bases and metal revisions,
10,015 with the ECO), no control output was unknown after reset (0 of 13), and the floorplan checks of
both bases passed (starting utilization 54.3% at 900 MHz and 54.0% at 1 GHz, 2,142 pins as the pin
table's). ``make traces`` found all twelve base traces equal to the recorded ones at both grades,
``make eco-traces`` ten identical and two explained by the interlock rule, and ``make metal-traces``
twelve of twelve explained for each metal revision (seven identical for the metal revision, eight for
the ECO metal one).

.. code-block:: text

   slvt: 5.7% of 69855 standard cells, limit 35%: pass
   power: idle 1.910 mW over full load 15.544 mW is 12.3%, limit 15%: pass
   metal traces: 12 runs, 0 not explained

The base's mutant draw leaves the four survivors of run 053 in the scoreboard's slot logic (numbers
18, 23, 95 and 108), which stay listed weaknesses of the testbench (``doc/plan.rst``, "Known
weaknesses").

``make handoff`` in the same clone built the views of all eight layouts: 40 of 40 checks each, and
the LEF of every revision at both grades is release 1.1's.

Not run
-------

- The release bars, on any of the eight configurations.
- A second build of the 900 MHz layouts: their ``final.def`` are the first build's of run 055.
