# Utrecht-RPC

Utrecht-RPC is the pixel-level mid-draw preemption controller of one raster
engine of a desktop GPU. It queues primitives from setup, hands them to the
rasterizer with a scoreboard tag, passes four quads a cycle on to shader
dispatch and counts every quad through shading and blending. On a preemption
request it halts the quad stream at a quad boundary, records the walk state,
drains shading and blending, and streams its context to the memory hub over
AXI4-Stream; a restore streams it back and the walk resumes at the next quad.
The block is flat, in ASAP7, with eight queue SRAMs and two staging SRAMs, and
is built in two speed grades from the same RTL, outline, pins and abstract:
900 MHz and 1 GHz at SS (0.63 V, 100 C). The chip carries twelve instances.

It comes in two revisions with the same ports, pins, outline, clock tree and
SRAMs. The **base** revision halts every primitive at the next quad boundary.
The **ECO** revision lets a primitive that carries the interlock bit run on
to the end of its 8x8 tile; it is the base layout with a functional ECO of
87 cells added and moved at 900 MHz and 171 at 1 GHz (`eco/rtl.patch`,
`make eco`). Each of the four layouts also comes as a **metal revision**,
made from the base's spare cells in metal and vias alone: reads of the error
counters clear them, and `ID` reads 16'h5251 (`metal/rtl.patch`, `make metal`,
`make eco-metal`). `doc/integration.rst` says which to pick.

![routed layout, 900 MHz](doc/rpc_placed.png)

The routed 900 MHz base layout of release 1.2 (`final.def` md5 `913b4164`,
runs 053 and 054), drawn by `make picture PICTURE_STAGE=final` in run 054's
checkout:
the eight queue SRAMs in the north-west, the staging pair in the south-east
corner, the decision loop's registers in the shaded region at the lower west
edge and the dispatch lane registers in the shaded region at the east edge,
with the clock wiring drawn. Die 178.85 x 120.69 um (21,585 um2, outline goal
21,686 um2), 53.9% utilization of the design's own cells at the start (the
spares add 0.34%) and 60.0% after routing.

![routed layout, 1 GHz](doc/rpc_placed_1ghz.png)

The routed 1 GHz base layout of release 1.2 (`final.def` md5 `6bd1924f`,
`make GRADE=1ghz picture PICTURE_STAGE=final`), on the same die, pins and
SRAM places: 54.5% utilization of the design's own cells at the start and
60.5% after routing.

## Status: release 1.2

Release 1.2 is commit `4049a3d`. It replaces the layouts of releases 1.0 and
1.1 with ones that carry spare cells: 52 groups of spare gates and 30 spare
flops (69.3 um2, 0.34% of the core), placed fixed before the scan stitch,
and a revision field in bits 3:0 of `ID` that a change in metal can set
(`doc/plan.rst`, "Spare cells and metal changes"). Both grades keep release
1.1's die, core, 2,142 pins and LEF byte for byte, the pins from a committed
pin table (`flow/pin_table.tsv`). It adds the metal revision of each base and
ECO layout, so that it holds eight layouts: base, ECO, metal and ECO metal at
900 MHz and at 1 GHz.

All eight gave **SIGNOFF PASS** with `--record` from clean checkouts with
empty build folders: the four metal revisions at `7f927ba` (run 051), the
four base and ECO layouts at `45b448e` (run 053); `runs/signoff.csv` holds
their figures. The release bars (`--release`) then passed on all eight
configurations from clean checkouts of `45b448e`: `rpc`, `rpc_eco` and
`rpc_metal` in run 053, and `rpc_eco_metal`, `rpc_1ghz`, `rpc_eco_1ghz`,
`rpc_metal_1ghz` and `rpc_eco_metal_1ghz` in run 054, whose new checkout
built every `final.def` again byte for byte from an empty build folder.
In the same checkout, `make handoff` built and checked the views of all
eight layouts (40 of 40 checks each) and found every LEF equal to release
1.1's (run 054). After `45b448e` only documents, run records and
`runs/signoff.csv` (the rows of run 053's record runs, which the release
runs compare with) changed; between `7f927ba` and `45b448e` the layouts'
`final.def` stayed the same, and the metal revisions' databases were made
again for the supply pins' order (`ed2b21f`).

Releases 1.0 (`c5c38d6`, 900 MHz) and 1.1 (`efdd467`, both grades) stay
buildable from their commits. On main, `make signoff` and `make GRADE=1ghz
signoff` build and sign off release 1.2's four layouts of each grade.

## Release 1.1

Release 1.1 is commit `efdd467`. It adds the 1 GHz grade of both revisions as a
drop-in for the same chip floorplan: the 1 GHz abstract is the 900 MHz one,
byte for byte. On clean checkouts with empty build folders, `make GRADE=1ghz
signoff` gave **SIGNOFF PASS** at level `rpc_1ghz` (base) and `rpc_eco_1ghz`
(ECO), and `make signoff` gave SIGNOFF PASS at `rpc` and `rpc_eco` with the
900 MHz layouts of release 1.0 rebuilt byte for byte (run 037). The release
bars (`--release`) passed on all four configurations (run 038), and the
hand-off views of all four were built and checked (run 039). The sign-off runs
ran on `e60f32d` (900 MHz) and `4398249` (1 GHz); the commits after them
change make's choice of build folder where one grade's make calls the
other's, the name of one 1 GHz setting, documents and run records, and a
rebuild at `efdd467` gave the same `final.def` for all four layouts and the
same views (run 039).

Release 1.0 (commit `c5c38d6`, 900 MHz) stays buildable from its commit.
Release 1.2 replaces both releases' layouts.

## Targets and measured results (release 1.2)

Figures are sign-off's (`signoff run`) unless the source says otherwise;
run records are in `runs/`, with the table in `runs/runs.rst`. On each base
and ECO layout, `make metal` and `make eco-metal` make the metal revision (`metal/rtl.patch`): reads of
the error counters clear them and keep the clearing cycle's events, and `ID`
reads 16'h5251 (`doc/interface.rst`, "Metal revision"). The change rewires
33 spares at 900 MHz and 37 at 1 GHz and routes 79 nets again on M1 to M6
alone, and keeps every cell, placement, fill shape and pin, the clock tree,
and every shape on M7 and above. Releases 1.0 and 1.1 stay buildable from
their commits.

The base and ECO layouts are those of runs 044 and 046, built again byte
for byte in runs 050, 051 and 054. Their whole sign-offs with `--record` ran
one at a time in a clean checkout of `45b448e` with the build folder of run
051, and all four gave SIGNOFF PASS (run 053); `runs/signoff.csv` holds
their figures in place of release 1.1's. The release bars (`--release`)
passed on all four (runs 053 and 054). Their sign-offs without `--record`
(runs 045 and 046) had given the same setup, hold, skew and IR drop figures.

| target | limit (900 MHz / 1 GHz) | 900 MHz base | 900 MHz ECO | 1 GHz base | 1 GHz ECO | from |
| --- | --- | --- | --- | --- | --- | --- |
| whole sign-off, with `--record` | pass | pass | pass | pass | pass | run 053 |
| release bars (`--release`) | pass | pass | pass | pass | pass | runs 053, 054 |
| core clock, setup at SS, func | 1.111 / 1.0 ns | +108.6 ps | +32.5 ps | +74.6 ps | +78.5 ps | sign-off slack, runs 045, 046 |
| setup at TT / FF | >= 0 | +261.6 / +324.0 ps | +260.9 / +323.8 ps | +201.1 / +247.0 ps | +200.9 / +246.9 ps | runs 045, 046 |
| hold at FF | >= 0 | +13.3 ps | +13.3 ps | +13.1 ps | +13.1 ps | runs 045, 046 |
| decision loop slack at SS | >= 120 ps in the base | +226.4 ps | +100.0 ps | +193.3 ps | +155.0 ps | flow report, runs 044, 046 |
| port register skew | <= 30 ps | 24.9 ps | 24.9 ps | 18.9 ps | 19.1 ps | runs 045, 046 |
| global-route overflow | 0 | 0 and 0 tracks | -- | 0 and 0 tracks | -- | flow check, run 044 |
| IR drop per rail | <= 3% | 2.59% | 2.59% | 2.70% | 2.70% | runs 045, 046 |
| SLVT share | <= 35% | 2.6% | 2.7% | 8.1% | 8.3% | `make slvt-check`, runs 045, 046, 051 |
| idle power | <= 15% of full load | 12.5% | 12.5% | 12.4% | 12.4% | `make power-check`, runs 045, 046, 051 |
| idle power of twelve instances | counted | 22.45 mW | 22.48 mW | 25.21 mW | 25.26 mW | runs 045, 046, 051 |
| ECO size | <= 300 cells added or moved | -- | 87 (72 and 15) | -- | 171 (153 and 18) | run 046 |
| die, core, pins | release 1.1's | equal (2,142 pins) | frozen | equal (2,142 pins) | frozen | CI floorplan check, run 045 |
| starting utilization of the design's cells, and the spares beside it | 54% | 53.9%, spares 0.34% | -- | 54.5%, spares 0.34% | -- | floorplan check and spare stage, run 044 |

The metal revisions are those of run 050 (`7f927ba`). Their whole
sign-offs ran one at a time with `--record` in a clean checkout of `7f927ba`
with an empty build folder, whose eight layouts came out byte for byte as
run 050's (run 051). The 1 GHz ECO metal, 1 GHz metal, 900 MHz metal and
900 MHz ECO metal revisions gave SIGNOFF PASS. The release bars passed on
all four at `45b448e` (runs 053 and 054), where the metal layouts' databases
were made again from the same `final.def` for the supply pins' order
(`ed2b21f`).

| target | limit (900 MHz / 1 GHz) | 900 MHz metal | 900 MHz ECO metal | 1 GHz metal | 1 GHz ECO metal | from |
| --- | --- | --- | --- | --- | --- | --- |
| whole sign-off, with `--record` | pass | pass | pass | pass | pass | run 051 |
| release bars (`--release`) | pass | pass | pass | pass | pass | runs 053, 054 |
| core clock, setup at SS, func | 1.111 / 1.0 ns | +105.4 ps | +32.5 ps | +74.3 ps | +79.1 ps | sign-off slack, run 051 |
| setup at TT / FF | >= 0 | +261.2 / +323.6 ps | +261.1 / +323.8 ps | +201.1 / +246.4 ps | +200.9 / +246.3 ps | run 051 |
| hold at FF | >= 0 | +13.3 ps | +13.3 ps | +13.1 ps | +13.1 ps | run 051 |
| port register skew | <= 30 ps | 25.0 ps | 25.0 ps | 19.0 ps | 19.0 ps | run 051 |
| decision loop slack at SS | the start's | +226.4 ps | +100.0 ps | +193.3 ps | +155.0 ps | flow report, run 050 |
| IR drop per rail | <= 3% | 2.59% | 2.59% | 2.70% | 2.70% | run 051 |
| SLVT share | <= 35% | 2.6% | 2.7% | 8.1% | 8.3% | `make slvt-check`, run 051 |
| idle power | <= 15% of full load | 12.5% | 12.5% | 12.4% | 12.4% | `make power-check`, run 051 |
| idle power of twelve instances | counted | 22.47 mW | 22.49 mW | 25.22 mW | 25.26 mW | run 051 |
| spares used | from the base's set | 33 | 33 | 37 | 37 | metal patch stage, run 050 |
| masks changed | M1 to M6, V1 to V5 | M1 to M6, V1 to V5 | the same | the same | the same | sign-off frozen (M7 and above held), run 051 |
| port traces against the start | every difference explained | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | `make metal-traces`, run 051 |
| mutants, all / control | 85% / 70% | 93.3% / 95.0% | 93.3% / 95.0% | 93.3% / 95.0% | 93.3% / 95.0% | run 051 |
| nets routed again, cells changed | metal and vias only | 79, none (frozen: 0 changes) | 79, none (frozen: 0 changes) | 79, none (frozen: 0 changes) | 79, none (frozen: 0 changes) | sign-off frozen, run 051 |

`make handoff` builds and checks the views of all eight layouts, and the LEF
of every revision at both grades is release 1.1's byte for byte (runs 050
and 054).
The spare set's reach was measured by making the 1 GHz interlock ECO from
spares alone: 130 of its 153 cells found a spare of their function, but a
median of 19.9 um away, and the loop missed by over a nanosecond (run 048),
so the set serves fixes of the metal revision's size, not a change in the
1 GHz loop.

## Targets and measured results of release 1.1 (replaced)

These are the figures of release 1.1's layouts, without spares, which
release 1.2 replaces; they stay for comparison. The 900 MHz figures are run
037's, equal to release 1.0's (run 031).

| target | limit (900 MHz / 1 GHz) | 900 MHz base | 900 MHz ECO | 1 GHz base | 1 GHz ECO | from |
| --- | --- | --- | --- | --- | --- | --- |
| core clock, setup at SS (0.63 V, 100 C), func | 1.111 / 1.0 ns | +83.1 ps | +72.7 ps | +119.6 ps | +91.2 ps | sign-off slack, run 037 |
| setup at TT / FF, func | >= 0 | +249.4 / +313.6 ps | +248.9 / +313.6 ps | +204.5 / +247.5 ps | +204.6 / +247.3 ps | sign-off slack, run 037 |
| scan shift at 100 MHz, setup at SS | >= 0 | +325.6 ps | +326.4 ps | +265.4 ps | +265.4 ps | sign-off slack, run 037 |
| ring clock (250 MHz), worst setup at SS / hold at FF | >= 0 | +1383.3 / +15.4 ps | +1383.3 / +15.4 ps | +1456.0 / +13.8 ps | +1456.2 / +13.8 ps | sign-off timing, `flow/slack_classes.py`, run 037 |
| hold, every corner and mode | >= 0 | +14.0 ps (FF) | +14.0 ps (FF) | +12.8 ps (FF) | +12.7 ps (FF) | sign-off slack, run 037 |
| decision loop slack at SS, reserve for the ECO | >= 120 ps in the base | +243.6 ps | +179.8 ps | +248.1 ps | +156.6 ps | flow report, routed and extracted, runs 031 and 036 |
| port register skew | <= 30 ps | 17.3 ps | 17.3 ps | 20.3 ps | 20.4 ps | sign-off, run 037 |
| throughput, sustained workload | 4.0 quads, 1.0 primitive a cycle | 4.000 and 1.000 | 4.000 and 1.000 | 4.000 and 1.000 | 4.000 and 1.000 | sign-off bench, run 037 |
| cells | about 50,000 (ceiling 100,000) | 51,020 after synthesis | the base's, 47 added and 15 removed | 50,413 after synthesis | the base's, 95 added and 13 removed | sign-off size and frozen, run 037 |
| die area (outline goal) | <= 21,686 um2 | 21,585 um2 | 21,585 um2 | 21,585 um2 | 21,585 um2 | sign-off goals, run 037 |
| utilization at the start / after routing | 54% | 54.0% / 59.8% | frozen / 59.8% | 53.9% / 59.9% | frozen / 59.9% | floorplan check and sign-off, run 037 |
| global-route overflow | 0 | 0 and 0 tracks | -- (incremental) | 0 and 0 tracks | -- (incremental) | flow check, run 037 |
| routing | M1 to M7 | M2 to M7, 0 router violations, 0 DRC | the same | the same | the same | sign-off, run 037 |
| static IR drop per rail, 4 mW per SRAM | <= 3% | 2.59% (18.2 mV) | 2.59% (18.2 mV) | 2.70% (18.9 mV) | 2.70% (18.9 mV) | sign-off ir, run 037 |
| SLVT share of cells | <= 35% | 6.0% | 6.1% | 7.7% | 7.8% | `make slvt-check`, run 037 |
| idle standard-cell power | <= 15% of full load | 11.8% (1.757 of 14.934 mW) | 11.8% (1.759 of 14.938 mW) | 12.0% (2.027 of 16.825 mW) | 12.0% (2.030 of 16.860 mW) | `make power-check`, run 037 |
| idle power of twelve instances, standard cells | counted | 21.08 mW | 21.11 mW | 24.32 mW | 24.36 mW | `make power-check`, run 037 |
| scan shift through all chains | 16 chains | 9,984 flops, 0 failed | 9,985 flops (chain 2 one longer), 0 failed | 9,984 flops, 0 failed | 9,985 flops (chain 2 one longer), 0 failed | `make scan-check`, run 037 |
| no unknown control output after reset | 0 | 0 of 13 | 0 of 13 | 0 of 13 | 0 of 13 | `make xprop-check`, run 037 |
| port traces against the first passing RTL | identical | 12 of 12 equal | 10 identical, 2 differ as the interlock rule explains | 12 of 12 equal | 10 identical, 2 differ as the interlock rule explains | `make traces`, `make eco-traces`, run 037 |
| ECO size | <= 300 cells added or moved | -- | 47 added, 9 moved (56) | -- | 95 added, 9 moved (104) | sign-off goals, run 037 |
| ECO frozen: ports, clock tree, pins, pin order, outline | kept | -- | kept, new flop's clock pin the one exception | -- | kept, new flop's clock pin the one exception | sign-off frozen, run 037 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off, run 037 |
| coverage | 90% lines and branches | 99.8% and 99.3% | 99.8% and 99.3% | 99.8% and 99.3% | 99.8% and 99.3% | sign-off, run 037 |

Power and SRAM timing rest on the SRAMs' typical-only Liberty and are
estimates. The 1 GHz power figures come from the workload run at 1.0 ns.

## Open items and known weaknesses

Of release 1.2:

- `signoff/pending` is empty and the project keeps no `tb/pending`: no item of
  any of the eight layouts is open (runs 051, 053 and 054).
- The 900 MHz ECO on the base with spares keeps +100.0 ps in the decision
  loop, against +179.8 ps in release 1.1; the spare groups stand where the
  ECO's cells went (run 046).
- At 1 GHz synthesis gives about 3,000 more cells than release 1.1's from RTL
  that differs only in the revision field. Synthesis keeps the better rated
  of two effort levels' builds, and with the field it keeps the other one:
  the same logic in more, smaller gates, 1.2% more cell area (run 052).
- No spares stand in the queue SRAMs' channels, and no spare flop is on
  `ring_clk` (review row M13). The register file's four groups hold four
  OR2 gates, while the counters' event bits take seven to ten, so about half
  of the metal revision's gates there come from grid groups 20 to 35 um away
  (run 050).
- The spare set carries fixes of the metal revision's size, not a change in
  the 1 GHz decision loop (run 048).
- The metal revisions' mutant draws leave three survivors in the
  scoreboard's slot logic, outside the change; each is a mutation that the
  base's draw makes too, and they stand as listed weaknesses of the
  testbench with the base's reasons (`doc/plan.rst`, "Known weaknesses").
- The metal patch stage does not estimate slew itself. The final stage lists
  the pins over the limit at SS, and reads slew about 30 ps above sign-off's
  (run 050).
- The counter test of the metal revision's testbench: the coverage of a
  read in the cycle of an `ERR_STREAM` or `ERR_CMD` event rests on the
  simulation's fixed latencies (only `ERR_TAG` and `ERR_WALK` show it by a
  split burst); the ring node's take is assumed 22 ns after the trial's
  `ring_clk` edge, so a change of the ring period could leave offsets out
  and the coverage goal would then fail; the `ERR_CMD` write coverage is met
  with the sign-off's seed but not for every seed; the read sent as the core
  leaves reset was answered with data in every case (no code 2); and in the
  base's run one of seven ring-reset cuts was seen to clear a counter (five
  of seven in the ECO's).

Carried over from release 1.1, with release 1.2's figures:

- The base's mutant draws leave four survivors in the scoreboard's slot
  logic (numbers 18, 23, 95 and 108 of draw 1, run 053), which no test
  reaches; they stand as listed weaknesses of the testbench in
  `doc/plan.rst` ("Known weaknesses"), with the reason for each.
- The ECO spends the decision loop's reserve: the loop keeps +226.4 ps at SS
  in the 900 MHz base and +100.0 ps after the ECO, and +193.3 ps and +155.0 ps
  at 1 GHz (flow report, runs 044 and 046), against the 120 ps that the plan
  reserved for it, so a second change in the loop would need its own timing
  work.
- At 1 GHz the block's own IR drop is 2.70% of the 3% per rail, so the chip's
  grid has 0.30% left down to the block's pins, against 0.41% at 900 MHz
  (`doc/integration.rst`).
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
| `constraints/` | SDC by mode (`func`, `shift`), and the core period of each speed grade |
| `flow/` | floorplan, macro and pin placement, power grid, scan, placement, clock tree, routing, ECO, hand-off and GDS scripts |
| `tools/` | everything that names a particular tool: make calls, synthesis script, versions |
| `signoff/` | sign-off configurations of both revisions at both grades, locked limits, pending items |
| `tests/` | port-trace harness and recorded traces, own checks (scan shift, unknown outputs, SLVT share, idle power) and their bad inputs |
| `runs/` | run table, run records and `signoff.csv` |

## Building and testing

The project needs the machine's sign-off command, `signoff`, which judges what
the project builds; only its SIGNOFF PASS counts as signed off. The tools that
run each step and their versions are listed in `tools/README.rst`.

The test command, which CI runs, is

    make ci

It runs `signoff` on the lock, design description, testbench, coverage and
mutants, and the port-trace comparison against the first passing RTL; then,
for each grade, synthesis through global placement with the flow's checks, the
equivalence check of that netlist against the RTL, the early sign-off check of
the placed design and the floorplan and scan check.

`GRADE=1ghz` on any target builds and checks the 1 GHz grade in `build/1ghz`;
without it, make builds the 900 MHz grade in `build`. The grade's core period
is in `constraints/grade.tcl` and its flow settings at the end of
`flow/settings.tcl`.

`make signoff` rebuilds the four revisions of a grade from a clean checkout
to GDS (the base from the RTL, the ECO on the base's routed database, and the
metal revision on each of them) and runs the whole sign-off of
`signoff/rpc.toml` with the base's port traces, floorplan check and own
checks (`make own-checks`), then the whole sign-off of `signoff/rpc_eco.toml`
with the trace comparison of both revisions (`make eco-traces`) and the own
checks on the ECO layout, then those of `signoff/rpc_metal.toml` and
`signoff/rpc_eco_metal.toml`, each with the own checks on its layout, and the
metal revisions' trace comparison (`make metal-traces`). `make GRADE=1ghz
signoff` does the same at 1 GHz in `build/1ghz` with the `_1ghz`
configurations. One whole sign-off took 41 to 52 minutes on 8 jobs in run
053, and 18 to 24 minutes on the machine of run 054,
and the two layouts of a release 1.1 grade 68 minutes with their checks (run
031). A release then runs the release bars on each configuration, whose
record check compares the figures with the ones that the sign-off wrote to
`runs/signoff.csv` (the committed file, so that a clean checkout compares with
the record of the layouts it builds), for example:

    signoff run signoff/rpc.toml --release -j 8 --out build/signoff/release-base
    signoff run signoff/rpc_eco.toml --release -j 8 --out build/signoff/release-eco
    signoff run signoff/rpc_1ghz.toml --release -j 8 --out build/1ghz/signoff/release-base
    signoff run signoff/rpc_eco_1ghz.toml --release -j 8 --out build/1ghz/signoff/release-eco
    signoff run signoff/rpc_metal.toml --release -j 8 --out build/signoff/release-metal

A run with `--release` can't also take `--record`: the record is written in a
run of its own first.

Other targets: `make gds` (base to GDS), `make eco` (the ECO layout),
`make handoff` (the views of all four revisions at both grades, with the check
that each revision's LEF is the same at both and is release 1.1's;
`doc/integration.rst`), `make synth`,
`make place`, `make model` (Murphi, outside CI), `make traces-record`, and
`make eco-traces-doc`, which writes the ECO trace comparison into
`doc/eco_traces.rst` (`make signoff` writes it under the build folder only).
