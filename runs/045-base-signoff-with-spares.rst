Run 045: sign-off of both bases with spares
===========================================

The two bases of run 044 (commit ``cb1e257`` for the layout scripts; ``final.def`` md5 ``913b4164`` at
900 MHz and ``6bd1924f`` at 1 GHz, each built twice byte for byte) were signed off whole, one after the
other, with eight jobs and no ``--record``, and the project's own checks ran on both. This is not the
release run: that runs from clean checkouts with ``--record``.

.. code-block:: text

   SIGNOFF FAIL rpc_1ghz (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
       rebuilt, levels, faults
        fail setup_slack_ns: 0.07459, recorded as 0.11961 (within 0.02)
        fail synth_cells: 53437, recorded as 50413 (within 1.01e+03)
        fail wire_length_um: 6.4891e+05, recorded as 5.9521e+05 (within 1.19e+04)
   SIGNOFF FAIL rpc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
       rebuilt, levels, faults
        fail setup_slack_ns: 0.10859, recorded as 0.083081 (within 0.0222)
        fail wire_length_um: 6.1185e+05, recorded as 5.9864e+05 (within 1.2e+04)

Every check passed but ``record``, which holds a run's figures to those of the last recorded run
(``runs/signoff.csv``, release 1.1's). The layouts with spares are new layouts, so their figures
differ; the release run records them with ``--record``.

====================================== =============== =============== =============== ===============
figure                                 900 MHz, 1.1    900 MHz, spares 1 GHz, 1.1      1 GHz, spares
====================================== =============== =============== =============== ===============
setup at SS, func                      +83.1 ps        +108.6 ps       +119.6 ps       +74.6 ps
setup at TT / FF                       +249.4 / +313.6 +261.6 / +324.0 +204.5 / +247.5 +201.1 / +247.0
scan shift, setup at SS                +325.6 ps       +334.6 ps       +265.4 ps       +265.6 ps
hold at FF                             +14.0 ps        +13.3 ps        +12.8 ps        +13.1 ps
port register skew                     17.3 ps         24.9 ps         20.3 ps         18.9 ps
IR drop per rail                       2.59%           2.59% (18.1 mV) 2.70%           2.70% (18.9 mV)
cells after synthesis                  51,020          50,598          50,413          53,437
placed cells                           --              66,336          --              69,839
utilization after routing              59.8%           60.0%           59.9%           60.5%
SLVT share (``make slvt-check``)       6.0%            2.6%            7.7%            8.1%
idle power, share of full load         11.8%           12.5%           12.0%           12.4%
idle power of twelve instances         21.08 mW        22.45 mW        24.32 mW        25.21 mW
loop slack at SS, flow report          +243.6 ps       +226.4 ps       +248.1 ps       +193.3 ps
====================================== =============== =============== =============== ===============

The 1.1 columns are run 037's. At 900 MHz, repair without an area price left more slack and far fewer
SLVT cells. At 1 GHz, setup fell by 45 ps and the loop by 55 ps, and synthesis gave 3,000 more cells
than release 1.1's from RTL that differs only in the revision field. Synthesized again today with four
threads, release 1.1's RTL and script give 50,423 cells at 1 GHz, this RTL 53,447, and this RTL without
keeping the four revision nets 53,222, so the count follows the field's tie cells in the read path and
not the keep; we have not traced where the cells go. Idle power rose by about half a point at both grades, from the 30 spare flops' clock
pins and the spares' leakage, which were not measured apart.

Own checks on both layouts: the scan shift passed on 16 chains of 10,014 flops (9,984 and the 30 spare
flops), no control output was unknown after reset, SLVT 2.6% and 8.1%, idle 12.5% and 12.4%. The CI
floorplan check compared both grades' die, core and 2,142 pins with the pin table and found them equal;
given a table with ``core_clk`` moved by one track, it failed:

.. code-block:: text

   MISS signal pins as the pin table's: 2142 listed, 2142 ports, 1 differ {core_clk {M5 118944 0 118968 84}}
   check: 1 misses

``.ci/run`` passed on a clean clone of ``f54b577`` with an empty environment and HOME, in 10 minutes.
