Run 053: release 1.2 sign-offs from a clean checkout of ``45b448e``
====================================================================

The clean checkout of run 051 (a sibling of the project folder, with its build folder a link to its own
folder under ``/var/cache``) was moved forward from ``7f927ba`` to ``45b448e``. Between the two, only
``flow/metal_final.tcl`` changed among the build's inputs (``ed2b21f``, the supply pins' order in the
metal revisions' database), so ``make`` made the four metal layouts' ``final.odb`` and ``final.gds``
again from their unchanged ``final.def``; every other layout was run 051's, and every ``final.def`` is
the one listed there.

Sign-off refuses ``--release`` and ``--record`` in one run ("CI and releases compare figures with the
record; write it in a run of your own"), so each base and ECO layout gets a run with ``--record``,
and each of the eight configurations a run with ``--release`` after it. They ran one at a time with
eight jobs, in this order:

.. code-block:: text

   signoff run signoff/rpc_metal.toml --release -j 8 --out build/signoff/release-metal        02:55 to 03:47 UTC
   signoff run signoff/rpc.toml -j 8 --out build/signoff/full --record                        03:47 to 04:30
   signoff run signoff/rpc_eco.toml -j 8 --out build/signoff/eco --record                     04:30 to 05:16
   signoff run signoff/rpc_1ghz.toml -j 8 --out build/1ghz/signoff/full --record              05:16 to 05:57
   signoff run signoff/rpc_eco_1ghz.toml -j 8 --out build/1ghz/signoff/eco --record           05:57 to 06:45
   signoff run signoff/rpc.toml --release -j 8 --out build/signoff/release-base               06:45 to 07:26
   signoff run signoff/rpc_eco.toml --release -j 8 --out build/signoff/release-eco                07:26 to 08:06

The release runs of the base and ECO layouts compare with the rows that their record runs wrote into
the checkout's ``runs/signoff.csv``, which are the rows committed in ``96e58f6``. ``signoff/pending`` is
empty and the project keeps no ``tb/pending``, as a release needs.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rpc_metal (--release): 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_eco_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpc (--release): 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpc_eco (--release): 30 passed; not applicable: antenna, rebuilt, levels, faults

In a run with ``--record`` the record check writes the figures and compares nothing ("18 figures were
written to runs/signoff.csv, not compared"), so it is not applicable there. In the release run of the
900 MHz metal revision it compared 20 figures with run 051's rows, in those of the 900 MHz base
and ECO 20 and 21 with this run's, and all lay within 2%. The base's
configurations freeze nothing, so their frozen check is not applicable.

Figures of the record runs (``report.json``). The release runs gave the figures of the same layout's
record run (run 051's for the metal revision) to the last digit shown:

=========================== ================ ================ ================ ================
figure                      900 base         900 ECO          1 GHz base       1 GHz ECO
=========================== ================ ================ ================ ================
verdict                     PASS             PASS             PASS             PASS
setup at SS, func           +108.6 ps        +32.5 ps         +74.6 ps         +78.5 ps
setup at TT / FF            +261.6 / +324.0  +260.9 / +323.8  +201.1 / +247.0  +200.9 / +246.9
hold, worst (FF)            +13.3 ps         +13.3 ps         +13.1 ps         +13.1 ps
scan shift, setup at SS     +334.6 ps        +334.6 ps        +265.6 ps        +265.6 ps
port register skew          24.9 ps          24.9 ps          18.9 ps          19.1 ps
IR drop per rail            2.59%            2.59%            2.70%            2.70%
placed cells                66336            66395            69839            69980
utilization after routing   60.0%            60.0%            60.5%            60.6%
cells after synthesis       50598            51469            53437            53128
mutants, all / control      93.3% / 90.0%    93.3% / 90.0%    93.3% / 90.0%    93.3% / 90.0%
lines / branches covered    99.8% / 99.3%    99.8% / 99.3%    99.8% / 99.3%    99.8% / 99.3%
router / DRC violations     0 / 0            0 / 0            0 / 0            0 / 0
power, workload             82.27 mW         82.28 mW         86.27 mW         86.32 mW
=========================== ================ ================ ================ ================

The setup, hold, skew and IR drop figures are those that the same layouts gave without ``--record``
in runs 045 and 046. The ECO revisions add 72 cells, resize 51 and move 15
at 900 MHz, and add 153, resize 80 and move 18 at 1 GHz, with 247 and 397 nets routed again (sign-off's
figures). The base draws' four mutant survivors are those listed in ``doc/plan.rst`` (Known weaknesses):
numbers 18, 23, 95 and 108 of draw 1.

Not run here
------------

The release bars of ``rpc_1ghz``, ``rpc_eco_1ghz``, ``rpc_eco_metal``, ``rpc_metal_1ghz``
and ``rpc_eco_metal_1ghz`` have not run yet (the one of ``rpc_1ghz`` was started at 08:06 and had not
ended when this record was written). The own checks and trace comparisons of ``make signoff``
did not run again in this checkout: they passed in run 051 on the working build, whose eight
``final.def`` are these.
