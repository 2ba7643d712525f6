Run 037: sign-off of both revisions at both grades, from clean checkouts
=========================================================================

Each grade was signed off from a clean checkout in a folder of its own, with an empty build folder
(a link to a new folder under ``/var/cache``), seven sign-off jobs and four to six layout threads.

- 900 MHz: ``make signoff`` on ``e60f32d``, from 09:22 to 10:45 UTC.
- 1 GHz: ``make GRADE=1ghz signoff`` on ``4398249``, from 10:38 to 11:47 UTC.

The two overlapped from 10:38 on, so each sign-off ran beside another. Memory stayed under 25 GB of
the 47 GB. A first 1 GHz run on ``867fed4`` was stopped after its base power and IR checks failed:

.. code-block:: text

   FAIL  power   fail period/core_clk: the workload test=workload runs core_clk at 1.112 ns, and the
                 mode func signs it off at 1 ns; pass the bench that period in power.workload
   ERROR ir      error run: the workload's power is not known

``4398249`` gives the 1 GHz configurations ``[power] workload = "test=workload +period_ns=1.0"``; the
bench takes the first ``+period_ns`` that it is given.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpc_eco_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every step of both targets passed, and neither printed a make warning about a second rule. Each
checkout ended with only ``runs/signoff.csv`` changed by ``--record``; the 900 MHz rows came out equal
to run 031's.

The layouts
-----------

======================= ============ ============ ============ ============
``final.def`` md5       900 base     900 ECO      1 GHz base   1 GHz ECO
======================= ============ ============ ============ ============
this run                ``bb23cbe8`` ``ada04dba`` ``5ae8eb1b`` ``d52171d3``
run 031 (release 1.0)   ``bb23cbe8`` ``ada04dba`` --           --
======================= ============ ============ ============ ============

The 900 MHz layouts of both revisions are release 1.0's, byte for byte.

Figures
-------

Sign-off's figures unless noted. The ring figures are the worst endpoints of the ring domain's own
paths in ``timing/func/SS`` and ``timing/func/FF`` (``flow/slack_classes.py``); the loop figures are the
flow's routed report; the utilization at the start is the floorplan check's.

===================================== ================ ================ ================ ================
figure                                900 base         900 ECO          1 GHz base       1 GHz ECO
===================================== ================ ================ ================ ================
period (ns)                           1.111            1.111            1.0              1.0
setup, func SS (ps)                   +83.1            +72.7            +119.6           +91.2
setup, func TT / FF (ps)              +249.4 / +313.6  +248.9 / +313.6  +204.5 / +247.5  +204.6 / +247.3
setup, shift SS (ps)                  +325.6           +326.4           +265.4           +265.4
hold, worst (FF, ps)                  +14.0            +14.0            +12.8            +12.7
ring domain, setup SS / hold FF (ps)  +1383.3 / +15.4  +1383.3 / +15.4  +1456.0 / +13.8  +1456.2 / +13.8
port register skew (ps, limit 30)     17.3             17.3             20.3             20.4
clock latency / skew at SS (ps)       260.4 / 35.2     260.5 / 35.2     262.3 / 34.2     262.3 / 34.4
decision loop at SS (flow, ps)        +243.6           +179.8           +248.1           +156.6
utilization, start / after routing    54.0% / 59.8%    -- / 59.8%       53.9% / 59.9%    -- / 59.9%
placed cells                          66,992           67,024           65,753           65,835
IR drop per rail                      2.59% (18.2 mV)  2.59% (18.2 mV)  2.70% (18.9 mV)  2.70% (18.9 mV)
die (goal 21,686 um2)                 21,585 um2       21,585 um2       21,585 um2       21,585 um2
ECO cells added / moved (goal 300)    --               47 / 9           --               95 / 9
===================================== ================ ================ ================ ================

Own checks
----------

.. code-block:: text

   900 base   12 of 12 traces equal; check: 0 misses; scan: 16 chains, 9984 flops, 0 chains failed
              xprop: 0 unknown of 13; slvt: 6.0%; power: idle 1.757 of 14.934 mW, 11.8%; x12 21.08 mW
   900 ECO    ECO TRACES PASS: 12 runs (10 identical; interlock and cycles explained at cycles 61, 269)
              scan: 16 chains, 9985 flops, 0 chains failed; xprop: 0 unknown; slvt: 6.1%
              power: idle 1.759 of 14.938 mW, 11.8%; x12 21.11 mW
   1 GHz base 12 of 12 traces equal; check: 0 misses (start 53.9%); scan: 16 chains, 9984 flops,
              0 chains failed; xprop: 0 unknown of 13; slvt: 7.7%; power: idle 2.027 of 16.825 mW,
              12.0%; x12 24.32 mW
   1 GHz ECO  ECO TRACES PASS: 12 runs (10 identical; interlock and cycles explained at cycles 61, 269)
              scan: 16 chains, 9985 flops, 0 chains failed; xprop: 0 unknown; slvt: 7.8%
              power: idle 2.030 of 16.860 mW, 12.0%; x12 24.36 mW

The global-route overflow check passed in both base flows with 0 and 0 tracks.
