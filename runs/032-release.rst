Run 032: release 1.0, the release bars on both configurations
==============================================================

Release 1.0 is commit ``c5c38d6``. After run 031's ``make signoff`` on the clean checkout of that
commit, the release bars were run on both configurations on the same build folder, one after the
other, with the figures that run 031 recorded in ``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/rpc.toml --release -j 8 --out build/signoff/release-base
   signoff run signoff/rpc_eco.toml --release -j 8 --out build/signoff/release-eco

A first try with ``--record`` added stopped at once on both, since a release compares figures with
the record and does not write it:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Base
----

From 05:24 to 06:02 UTC (2,210 s). Every check that applies passed, the record check among them, which
holds the main figures within 2% of run 031's:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       20 of 20 items passed
   figures: ... synth_cells=51020 die_area_um2=21585 ... setup_slack_ns=0.083081 hold_slack_ns=0.014006 ...
   SIGNOFF PASS rpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that do not apply are frozen (the base freezes nothing), antenna (the kit has no antenna
rules), rebuilt (no committed view is listed), levels (no hardened block below this one) and faults
(the project lists no planted fault of its own).

ECO
---

From 06:02 to 06:41 UTC (2,338 s), with ``signoff/rpc_eco.toml``'s frozen table on the base's
``final.def`` of the same build:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       21 of 21 items passed
   figures: ... synth_cells=50657 die_area_um2=21585 ... setup_slack_ns=0.072747 hold_slack_ns=0.014006 ...
   SIGNOFF PASS rpc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both levels pass the release bars, with nothing open: ``signoff/pending`` is empty. The figures are
those of run 031 (README, "Targets and measured results").
