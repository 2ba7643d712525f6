# Utrecht-RPC

Utrecht-RPC is the pixel-level mid-draw preemption controller of one raster
engine of a desktop GPU. It queues primitives from setup, hands them to the
rasterizer with a scoreboard tag, passes four quads a cycle on to shader
dispatch and counts every quad through shading and blending. On a preemption
request it halts the quad stream at a quad boundary, records the walk state,
drains shading and blending, and streams its context to the memory hub over
AXI4-Stream; a restore streams it back and the walk resumes at the next quad.
The block is flat, in ASAP7 at 900 MHz, with eight queue SRAMs and two staging
SRAMs. The chip carries twelve instances.

It comes in two revisions with the same ports, pins, outline, clock tree and
SRAMs. The **base** revision halts every primitive at the next quad boundary.
The **ECO** revision lets a primitive that carries the interlock bit run on
to the end of its 8x8 tile; it is the base layout with a functional ECO of
56 cells added and moved (`eco/rtl.patch`, `make eco`).
`doc/integration.rst` says which to pick.

![routed layout](doc/rpc_placed.png)

The routed base layout of run 031 (`make picture PICTURE_STAGE=final`): the
eight queue SRAMs in the north-west,
the staging pair in the south-east corner, the decision loop's registers in
the shaded region at the lower west edge and the dispatch lane registers in
the shaded region at the east edge, with the clock wiring drawn. Die
178.85 x 120.69 um (21,585 um2, outline goal 21,686 um2), 54% utilization at
the start and 59.8% after routing.

## Status: release 1.0

Release 1.0 is commit `c5c38d6`. On a clean checkout of it, `make signoff`
rebuilt both revisions from the RTL to GDS and gave **SIGNOFF PASS** at level
`rpc` (base) and at level `rpc_eco` (ECO), with every own check and the trace
comparison of both revisions passing (run 031). The release bars, `signoff run
... --release`, then passed on both configurations on the same build (run 032).
The hand-off views of both revisions were built and checked (run 030).
Commits after `c5c38d6` add run records and documents, and defaults in the
Makefile for the install folders of the stock flow and the kits; none changes
the design, its constraints or the flow's scripts.

## Targets and measured results

Figures are sign-off's (`signoff run`) unless the source says otherwise;
run records are in `runs/`, with the table in `runs/runs.rst`.

| target | limit | base | ECO | from |
| --- | --- | --- | --- | --- |
| core clock, setup at SS (0.63 V, 100 C), func | 1.111 ns | +83.1 ps | +72.7 ps | sign-off slack, run 031 |
| setup at TT / FF, func | >= 0 | +249.4 / +313.6 ps | +248.9 / +313.6 ps | sign-off slack, run 031 |
| scan shift at 100 MHz, setup at SS | >= 0 | +325.6 ps | +326.4 ps | sign-off slack, run 031 |
| ring clock | 4.0 ns | met | met | sign-off slack, run 031 |
| hold, every corner and mode | >= 0 | +14.0 ps (FF) | +14.0 ps (FF) | sign-off slack, run 031 |
| decision loop slack at SS, reserve for the ECO | >= 120 ps in the base | +243.6 ps | +179.8 ps | flow report, routed and extracted, runs 023 and 031 |
| port register skew | <= 30 ps | 17.3 ps | 17.3 ps | sign-off, run 031 |
| throughput, sustained workload | 4.0 quads, 1.0 primitive a cycle | 4.000 and 1.000 | 4.000 and 1.000 | sign-off bench, run 031 |
| cells | about 50,000 (ceiling 100,000) | 51,020 after synthesis | the base's, 47 added and 15 removed | sign-off size and frozen, run 031 |
| die area (outline goal) | <= 21,686 um2 | 21,585 um2 | 21,585 um2 | sign-off goals, run 031 |
| starting utilization | 54% | 54.0% | frozen | floorplan check, run 031 |
| global-route overflow | 0 | 0 and 0 tracks | -- (incremental) | flow check, run 031 |
| routing | M1 to M7 | M2 to M7, 0 router violations, 0 DRC | the same | sign-off, run 031 |
| static IR drop per rail, 4 mW per SRAM | <= 3% | 2.59% (18.2 mV) | 2.59% (18.2 mV) | sign-off ir, run 031 |
| SLVT share of cells | <= 35% | 6.0% | 6.1% | `make slvt-check`, run 031 |
| idle standard-cell power | <= 15% of full load | 11.8% (1.757 of 14.934 mW) | 11.8% (1.759 of 14.938 mW) | `make power-check`, run 031 |
| idle power of twelve instances, standard cells | counted | 21.08 mW | 21.11 mW | `make power-check`, run 031 |
| scan shift through all chains | 16 chains | 9,984 flops, 0 failed | 9,985 flops (chain 2 one longer), 0 failed | `make scan-check`, run 031 |
| no unknown control output after reset | 0 | 0 of 13 | 0 of 13 | `make xprop-check`, run 031 |
| port traces against the first passing RTL | identical | 12 of 12 equal | 10 identical, 2 differ as the interlock rule explains | `make traces`, `make eco-traces`, run 031 |
| ECO size | <= 300 cells added or moved | -- | 47 added, 9 moved (56) | sign-off goals, run 031 |
| ECO frozen: ports, clock tree, pins, pin order, outline | kept | -- | kept, new flop's clock pin the one exception | sign-off frozen, run 031 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off, run 031 |
| coverage | 90% lines and branches | 99.8% and 99.3% | 99.8% and 99.3% | sign-off, run 031 |

Power and SRAM timing rest on the SRAMs' typical-only Liberty and are
estimates.

## Open items and known weaknesses

- `signoff/pending` is empty: no item of either revision is open.
- The mutant draws leave four survivors in the scoreboard's slot logic, which
  no test reaches; they stand as listed weaknesses of the testbench in
  `doc/plan.rst` ("Known weaknesses"), with the reason for each.
- The ECO spends the decision loop's reserve: the loop keeps +243.6 ps at SS
  in the base and +179.8 ps after the ECO (flow report), against the 120 ps
  that the plan reserved for it, so a second change in the loop would need its
  own timing work.
- The ECO revision asks one more rule of the rasterizer: for interlocked
  primitives, the lanes of one primitive in a group never span two tiles
  (`doc/interface.rst`).
- The three SPEF files of the hand-off are one extraction, since the kit has a
  single set of extraction rules; the corners differ only in cell libraries.
- The SRAM views are typical only, so SRAM timing at SS and FF and every
  power figure that includes the SRAMs are estimates.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`, `interface.rst`), review table, integration notes, model notes, ECO trace comparison |
| `rtl/`, `macros/` | SystemVerilog RTL, one module per file; behavioural SRAM models with the LEF pins |
| `tb/` | self-checking testbench and transaction-level reference model |
| `model/` | Murphi models of the message protocol and of the decision stage |
| `eco/` | the ECO revision's RTL and testbench patches, and its make rules |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, macro and pin placement, power grid, scan, placement, clock tree, routing, ECO, hand-off and GDS scripts |
| `tools/` | everything that names a particular tool: make calls, synthesis script, versions |
| `signoff/` | sign-off configurations of both revisions, locked limits, pending items |
| `tests/` | port-trace harness and recorded traces, own checks (scan shift, unknown outputs, SLVT share, idle power) and their bad inputs |
| `runs/` | run table, run records and `signoff.csv` |

## Building and testing

The project needs the machine's sign-off command, `signoff`, which judges what
the project builds; only its SIGNOFF PASS counts as signed off. The tools that
run each step and their versions are listed in `tools/README.rst`.

The test command, which CI runs, is

    make ci

It runs `signoff` on the lock, design description, testbench, coverage and
mutants; synthesis through global placement with the flow's checks; the
equivalence check of that netlist against the RTL; the early sign-off check of
the placed design; the floorplan and scan check; and the port-trace comparison
against the first passing RTL.

`make signoff` rebuilds both revisions from a clean checkout to GDS (the base
from the RTL, the ECO on the base's routed database) and runs the whole
sign-off of `signoff/rpc.toml` with the base's port traces, floorplan check and
own checks (`make own-checks`), then the whole sign-off of
`signoff/rpc_eco.toml` with the trace comparison of both revisions (`make
eco-traces`) and the own checks on the ECO layout. It took 68 minutes
on 8 cores (run 031). A release then runs the release bars on both
configurations, whose record check compares the figures with the ones that
`make signoff` wrote to `runs/signoff.csv`:

    signoff run signoff/rpc.toml --release -j 8 --out build/signoff/release-base
    signoff run signoff/rpc_eco.toml --release -j 8 --out build/signoff/release-eco

Other targets: `make gds` (base to GDS), `make eco` (the ECO layout),
`make handoff` (both revisions' views, `doc/integration.rst`), `make synth`,
`make place`, `make model` (Murphi, outside CI), `make traces-record`.
