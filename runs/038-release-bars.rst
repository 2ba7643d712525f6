Run 038: release 1.1, the release bars on all four configurations
=================================================================

After run 037, the release bars ran on each configuration on its sign-off's build folder and checkout,
whose ``runs/signoff.csv`` held the figures that run 037 recorded:

.. code-block:: text

   signoff run signoff/rpc.toml --release -j 7 --out build/signoff/release-base            (e60f32d)
   signoff run signoff/rpc_eco.toml --release -j 7 --out build/signoff/release-eco         (e60f32d)
   signoff run signoff/rpc_1ghz.toml --release -j 7 --out build/1ghz/signoff/release-base  (4398249)
   signoff run signoff/rpc_eco_1ghz.toml --release -j 7 --out build/1ghz/signoff/release-eco (4398249)

The 900 MHz pair ran one after the other from 10:45 to 11:41 UTC, beside the 1 GHz sign-off of run
037. The 1 GHz pair ran side by side from 11:51 to 12:25 UTC, with -j 7 each. These overlaps put two
whole sign-off runs on the machine at once, so the runs' own times are longer than alone; memory
stayed under half of the 47 GB.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s      (rpc, rpc_1ghz; 21 of 21 on rpc_eco_1ghz)
   SIGNOFF PASS rpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpc_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpc_eco_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check that applies passed on all four, the record check among them, which holds the main figures
within 2% of run 037's. ``signoff/pending`` is empty and the project keeps no ``tb/pending``, as a release needs.
