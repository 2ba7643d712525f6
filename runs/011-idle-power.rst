Run 011: idle power of the routed layout
========================================

The specification limits the standard-cell power of an idle block (both clocks running, no traffic)
to 15% of its power under full load. ``make power-check`` measures both on the routed and filled
layout of run 010 (``final.def``) and is part of ``make own-checks``.

How the check works
-------------------

- The routed DEF is written out as a netlist, and its parasitics are extracted with the kit's rules
  (``rcx_patterns.rules``) in the same session.
- Every library cell of the netlist becomes a small module from its Liberty function, with the clock
  gate model of the scan check and the SRAM models under ``macros/``. Unlike the scan check, the
  cells are kept as instances, so that the VCD holds every cell pin under its instance name.
- Full load is the testbench's ``+test=workload`` on the netlist, dumped over its 800-cycle
  steady-state window (``tests/workload_dump.sv``). The run fails unless the window carries four
  quads and one primitive a cycle, and it stops at the end of the window.
- Idle is ``tests/idle_tb.sv``: both resets for eight ring cycles, a start command answered with
  status 0, 200 cycles to settle, then 3,000 core cycles dumped with every partner ready and nothing
  offered.
- Each VCD is read into the routed layout with the typical Liberty, the functional SDC and the
  extracted parasitics, and ``report_power`` gives the groups. The standard-cell figure is the
  sequential, combinational and clock groups together, which include the clock-tree buffers and
  the 97 clock gates. The SRAMs are the macro group and are left out.

The check fails when the ratio is over the limit, and also when a simulation fails, a VCD cannot be
read, fewer than 95% of the pins get their activity from the VCD, or the report cannot be parsed.
The whole check takes about a minute and a half.

Results
-------

.. code-block:: text

   workload: dump from 397.8 ns at cycle 358
   workload: dump to 1287.4 ns at cycle 1158
   workload: 3200 quads and 800 primitives in 800 cycles
   idle: dump from 269.4 ns
   idle: dump to 3605.4 ns, 3000 core cycles
   case  cells (mW)  SRAMs (mW)  pins from VCD
   full      13.940      40.887  263706 of 263706
   idle       1.695       1.289  263706 of 263706
   power: idle 1.695 mW over full load 13.940 mW is 12.2%, limit 15%: pass
   power: idle of 12 instances 20.34 mW

============== ============ ========== ==========
group (mW)     full load    idle       idle/full
============== ============ ========== ==========
sequential     5.870        0.891      15.2%
combinational  5.526        0.078      1.4%
clock          2.545        0.725      28.5%
standard cells 13.940       1.695      12.2%
SRAMs          40.887       1.289      --
============== ============ ========== ==========

All 263,706 pins that the analysis counts were annotated from each VCD, clock pins included. At
idle, 827 of the 9,992 flops still see clock edges. The rest sit behind closed clock gates. The idle
figure is mostly the clock trunk, the leaf buffers of the open branches and those flops' clock pins,
while leakage is 0.10 mW. The SRAMs draw only leakage at idle. The twelve instances on the chip take
20.3 mW of idle standard-cell power.

As a cross-check we read the flow's own ``final.spef`` in place of our extraction. It gave 13.931 mW
and 1.693 mW, the same 12.2%.

The check on a bad input
------------------------

``tests/cases/idle_scan_en.sed`` raises ``scan_en`` in a copy of the idle testbench just before the
dump starts, which opens every clock gate and shifts the chains. It also removes the testbench's
final check that the block is still in RUN, since shifting scrambles the state.

.. code-block:: text

   $ sed -f tests/cases/idle_scan_en.sed tests/idle_tb.sv > build/power/idle_scan_en_tb.sv
   $ make power-check POWER_DIR=build/power/bad POWER_IDLE_TB=build/power/idle_scan_en_tb.sv
   idle      22.302      44.866  263706 of 263706
   power: idle 22.302 mW over full load 13.940 mW is 160.0%, limit 15%: FAIL
   make: *** [tests/checks.mk:82: power-check] Error 1

A limit below the measured ratio (``POWER_LIMIT=10``) fails the same way at 12.2%. A VCD that is
missing or that lacks the scope stops the power analysis with an error (STA-1453, STA-0800), and
make stops there.

Estimates and what was not checked
----------------------------------

- Power is at the typical corner only, as in sign-off's power figure. The SS corner was not run.
- The netlist runs at zero delay, so glitches are not counted. They add mostly to full load, so the
  ratio is, if anything, overstated.
- The extraction warned that the technology LEF gives no layer resistance and that it was guessed
  from the shapes. Capacitance comes from the kit's rules, and the resistance only changes slews.
- The simulation runs in four states. Flops without a reset stay unknown until they are loaded,
  which at idle means they do not toggle, as a real block would hold some constant value.
- The workload run stops at the end of its window. Its remaining checks (drain, preemption of the
  idle context, credits and registers) are left to the testbench run in sign-off.
- Idle covers RUN with no traffic and no ring accesses. EMPTY before the start, HALT and the save
  and restore states were not measured.
