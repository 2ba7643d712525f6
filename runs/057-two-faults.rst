Run 057: two one-line faults that passed every CI test
======================================================

Two one-line faults in ``rtl/scoreboard.sv`` passed every test of CI at ``d970416``:

- line 147, ``front_interlock_q <= front_next_interlock;`` removed, so the walk front's interlock bit
  loads only from a restore;
- line 120, ``restore_blended = restore_data[80:66]``, so a restored blended count loses its bit 15.

Each was applied to a copy of the RTL, alone, and the twelve runs of the base's testbench and of the
ECO revision's (``eco/`` patches applied) were run in the simulator. No RTL of the project was changed.

Diagnosis
---------

The first fault changes no output of the base revision. ``front_interlock_q`` is kept in the base only
for the ECO: ``halt_unit`` takes ``front_interlock`` as an unused input, and only the ECO revision's
``front_continues`` term reads it. In the ECO revision's testbench four runs fail on it:

.. code-block:: text

   +test=interlock: BENCH FAIL interlock: core cycle 62, ... disp_quad_data mismatch: lane 0 expected 2426034956005 seen 0000000000000
   +test=starts: BENCH FAIL starts: core cycle 1039, ... rast_halt 1 in cycle p+3, expected 0 (first held group p+2, ...)
   +test=cycles: BENCH FAIL cycles: core cycle 270, ... rast_halt 1 in cycle p+3, expected 0 (first held group p+1, ...)
   +test=eco: BENCH FAIL eco: core cycle 64, ... disp_quad_data mismatch: lane 0 expected 38f5834157005 seen 0000000000000

CI ran only the base's testbench, so the fault passed it.

The second fault needs a restored count of 32,768 or more. The testbench's restore packets were either
real saves, whose counts are a few quads, or built packets with counts of 2 on the partial entry and 0
elsewhere, so no run restored a count with bit 15 set.

Fix
---

- ``make eco-bench`` (``signoff run signoff/rpc_eco.toml --only design,bench`` on the patched copy) is
  part of ``make ci`` (``51db6a9``).
- The stream run restores six entries whose three counts have bit 15 set, the partial entry's at
  16'hFFFE so that its next quads wrap. It preempts in RESUME before any offer is taken and expects the
  same packet back, then restores the packet again, walks every entry to the end and expects
  ``FREE_SLOTS`` at ``SB_SLOTS`` (``10b10f9``).

Results
-------

======================================  ===============================  ==============================
bench                                   first fault (line 147)           second fault (line 120)
======================================  ===============================  ==============================
base, ``d970416``                       12 of 12 pass                    12 of 12 pass
ECO, ``d970416``                        4 of 12 fail                     12 of 12 pass
base, ``10b10f9``                       12 of 12 pass (no output can     stream fails
                                        show it)
ECO, ``10b10f9``                        4 of 12 fail                     stream fails
======================================  ===============================  ==============================

The same was seen through the sign-off command in a clean clone of ``291362a``: with the first fault
``make eco-bench`` fails (bench 12 of 16 items, the four runs above), and with the second ``make
bench-only`` fails (bench 15 of 16, the stream run). ``.ci/run`` on the clone without a fault passed in
11 minutes with an empty HOME.

With the second fault the stream run stops at its own time-out, ``no response to command 1``: the
preempt after the restore is taken in RESUME, and DRAIN never ends because the restored slot's blended
count no longer equals its emitted count.

Without a fault, at ``10b10f9``'s testbench: ``signoff run --only design,bench`` passes on the base, ECO,
metal and ECO metal configurations (16 of 16 items each); ``make bench`` passes lock, design, bench,
coverage (99.8% of lines, 99.3% of branches) and mutants (93.3% and 90.0%, with the four listed
survivors 18, 23, 95 and 108); and ``signoff run --only gatesim`` passes on the synthesized and final
netlists of all four 900 MHz revisions (24 of 24 items each). Those layouts were built again here with
``make gds``, ``make eco``, ``make metal`` and ``make eco-metal`` from ``10b10f9``, and each
``final.def`` came out byte for byte as in run 055.

Not run: the whole sign-offs and the 1 GHz grade's gate simulations. Neither fault is among the 50
mutants of the sign-off command's default draw; the nearest, number 107, holds ``front_load`` at 1 and is
caught.
