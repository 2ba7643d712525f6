Run 054: the remaining release bars from a clean checkout of ``45b448e`` with an empty build folder
===================================================================================================

A new clean checkout of ``45b448e`` (a sibling of the project folder, its build folder a link to a new,
empty folder under ``/var/cache``) built all eight layouts on a replaced machine: ``make gds``, ``make
eco``, then ``make -j2 metal eco-metal``, at both grades side by side with eight threads each (the
default), from 11:55 to 12:13 UTC. Every ``final.def`` came out byte for byte as in runs 051 and 053,
which had built them with four threads each:

======================= ============ ============ ============ ============
``final.def`` md5       base         ECO          metal        ECO metal
======================= ============ ============ ============ ============
900 MHz                 ``913b4164`` ``ad888c3a`` ``46d54d47`` ``1c96ae9d``
1 GHz                   ``6bd1924f`` ``0a9e8d4a`` ``757c519e`` ``e320f812``
======================= ============ ============ ============ ============

The release bars that run 053 had not run then ran one at a time, with eight jobs:

.. code-block:: text

   signoff run signoff/rpc_eco_metal.toml --release -j 8 --out build/signoff/release-eco-metal        12:12 to 12:36 UTC
   signoff run signoff/rpc_1ghz.toml --release -j 8 --out build/1ghz/signoff/release-base             12:36 to 12:55
   signoff run signoff/rpc_eco_1ghz.toml --release -j 8 --out build/1ghz/signoff/release-eco          12:55 to 13:13
   signoff run signoff/rpc_metal_1ghz.toml --release -j 8 --out build/1ghz/signoff/release-metal      13:13 to 13:33
   signoff run signoff/rpc_eco_metal_1ghz.toml --release -j 8 --out build/1ghz/signoff/release-eco-metal  13:33 to 13:55
   signoff run signoff/rpc_1ghz.toml --release -j 8 --out build/1ghz/signoff/release-base             14:11 to 14:31
   signoff run signoff/rpc_eco_1ghz.toml --release -j 8 --out build/1ghz/signoff/release-eco          14:31 to 14:52

The first release runs of ``rpc_1ghz`` and ``rpc_eco_1ghz`` failed their record check alone. The new
checkout's ``runs/signoff.csv`` was the one committed at ``45b448e``, whose rows for the base and ECO
levels are still release 1.1's, so those runs compared this layout with release 1.1's (from sign-off's
report):

.. code-block:: text

   SIGNOFF FAIL rpc_1ghz (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
     FAIL  record       17 of 20 items passed
       fail setup_slack_ns: 0.07459, recorded as 0.11961 (within 0.02)
       fail synth_cells: 53437, recorded as 50413 (within 1.01e+03)
       fail wire_length_um: 6.4891e+05, recorded as 5.9521e+05 (within 1.19e+04)
   SIGNOFF FAIL rpc_eco_1ghz (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
     FAIL  record       18 of 21 items passed
       fail eco_cells_added_or_moved: 171, recorded as 104 (within 2.08)
       fail synth_cells: 53128, recorded as 51011 (within 1.02e+03)
       fail wire_length_um: 6.5014e+05, recorded as 5.9666e+05 (within 1.19e+04)

The record that a release compares with is run 053's, written by the runs with ``--record`` and
committed in ``96e58f6``. The checkout's ``runs/signoff.csv`` was set to that file, and the two runs
were made again on the same layouts. The metal levels' rows are equal in both files (run 051's), so the
three metal release runs before it compared with the right record.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rpc_eco_metal (--release): 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpc_metal_1ghz (--release): 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpc_eco_metal_1ghz (--release): 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpc_1ghz (--release): 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpc_eco_1ghz (--release): 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check compared every figure of its level's rows (20 at the metal levels, 20 at
``rpc_1ghz`` and 21 at ``rpc_eco_1ghz``), and all lay within the record's bounds.

Figures (``report.json`` of each release run):

.. code-block:: text

   figure                      900 ECO metal    1 GHz base       1 GHz ECO        1 GHz metal      1 GHz ECO metal
   verdict                     PASS             PASS             PASS             PASS             PASS
   setup at SS, func           +32.5 ps         +74.6 ps         +78.5 ps         +74.3 ps         +79.1 ps
   setup at TT / FF            +261.1 / +323.8  +201.1 / +247.0  +200.9 / +246.9  +201.1 / +246.4  +200.9 / +246.3
   hold, worst (FF)            +13.3 ps         +13.1 ps         +13.1 ps         +13.1 ps         +13.1 ps
   scan shift, setup at SS     +305.2 ps        +265.6 ps        +265.6 ps        +259.6 ps        +257.3 ps
   port register skew          25.0 ps          18.9 ps          19.1 ps          19.0 ps          19.0 ps
   IR drop per rail            2.59%            2.70%            2.70%            2.70%            2.70%
   placed cells                66395            69839            69980            69839            69980
   utilization after routing   60.0%            60.5%            60.6%            60.5%            60.6%
   cells after synthesis       51140            53437            53128            50911            50841
   mutants, all / control      93.3% / 95.0%    93.3% / 90.0%    93.3% / 90.0%    93.3% / 95.0%    93.3% / 95.0%
   lines / branches covered    99.8% / 99.3%    99.8% / 99.3%    99.8% / 99.3%    99.8% / 99.3%    99.8% / 99.3%
   router / DRC violations     0 / 0            0 / 0            0 / 0            0 / 0            0 / 0
   nets routed again           79               --               397              79               79
   power, workload             82.28 mW         86.27 mW         86.32 mW         86.28 mW         86.33 mW

Every figure that the record runs' tables show (run 051's for the metal revisions, run 053's for the
base and ECO revisions) is the same here to the last digit shown; the rest (cells after synthesis,
mutants, coverage, violations and workload power of the metal revisions) the record check compared
with run 051's rows of ``runs/signoff.csv`` where it holds them. With run 053's three release runs (``rpc``,
``rpc_eco`` and ``rpc_metal``, on the same ``final.def``), all eight configurations have passed the
release bars.

Hand-off views
--------------

In the same checkout, while the release run of ``rpc_1ghz`` ran, ``make handoff LAYOUT_THREADS=4
SYNTH_THREADS=4`` built the views of all eight layouts (GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF, SDC) from 14:13 to 14:17 UTC and ended with exit status 0. Each layout's view check ended with
"handoff check: 40 passed, 0 failed", and the LEF comparison printed, for base, ECO, metal and ECO
metal, "the LEF of both grades is release 1.1's".

Not run here
------------

The own checks and trace comparisons of ``make signoff`` did not run in this checkout; they passed in
run 051 on the working build, whose eight ``final.def`` are these.
