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
96 cells added and moved at 900 MHz and 138 at 1 GHz (`eco/rtl.patch`,
`make eco`). Each of the four layouts also comes as a **metal revision**,
made from the base's spare cells in metal and vias alone: reads of the error
counters clear them, and `ID` reads 16'h5251 (`metal/rtl.patch`, `make metal`,
`make eco-metal`). `doc/integration.rst` says which to pick.

![routed layout, 900 MHz](doc/rpc_placed.png)

The routed 900 MHz base layout on main (`final.def` md5 `dad4d2f2`, runs 055 and 056),
drawn by `make picture PICTURE_STAGE=final`:
the eight queue SRAMs in the north-west, the staging pair in the south-east
corner, the decision loop's registers in the shaded region at the lower west
edge and the dispatch lane registers in the shaded region at the east edge,
with the clock wiring drawn. Die 178.85 x 120.69 um (21,585 um2, outline goal
21,686 um2), 54.3% utilization of the design's own cells at the start (the
spares add 0.34%) and 60.7% after routing.

![routed layout, 1 GHz](doc/rpc_placed_1ghz.png)

The routed 1 GHz base layout on main (`final.def` md5 `5d63361a`,
`make GRADE=1ghz picture PICTURE_STAGE=final`), on the same die, pins and
SRAM places: 54.0% utilization of the design's own cells at the start and
60.5% after routing.

## Status

Release 1.2 is commit `4049a3d`, with eight layouts (base, ECO, metal and ECO
metal at 900 MHz and at 1 GHz) that carry spare cells and a revision field in
bits 3:0 of `ID` (`doc/plan.rst`, "Spare cells and metal changes"). All eight
gave SIGNOFF PASS with `--record` and through the release bars (runs 051, 053
and 054), and it stays buildable from its commit, as do releases 1.0
(`c5c38d6`, 900 MHz) and 1.1 (`efdd467`, both grades).

Main repairs three defects in the RTL of every release 1.2 layout (run 055):

- a core reset during a ring access could be answered with kind 2 and data
  that the reset had cleared;
- a ring reset cleared the access word that the core domain could still be
  sampling, so a write could be performed with a wrong address, data or
  write bit;
- valid bits on lanes 1 to 3 in a cycle without a group held the block in
  DRAIN.

`doc/interface.rst` ("Register ring" and "Reset") gives the response that an
access gets when a core reset meets it. All eight layouts were built again
from synthesis, with release 1.1's die, core, 2,142 pins, SRAM places and LEF
kept byte for byte. Global placement now aims the routes' demand at 90% of the
capacity, and the ECO stage finds the cells that it held again by name (run
055). In a clean clone whose empty build folder was filled at `9b3b20a`, and
which was then moved to `17cf6f5` (the testbench, no input of a layout), all
eight configurations gave **SIGNOFF PASS** with `--record`, and their own
checks and port-trace comparisons passed: at 1 GHz by `make GRADE=1ghz
signoff`, at 900 MHz by the same commands that `make signoff` runs (run 056). `make handoff` built and checked the views of all eight (40 of 40
checks each), and every LEF is release 1.1's. The release bars have not been
run on these layouts, so they are not a release.

## Targets and measured results (main)

Figures are sign-off's (`signoff run`) unless the source says otherwise; run
records are in `runs/`, with the table in `runs/runs.rst`. All figures are
from the layouts of run 055, signed off in run 056 at `17cf6f5`.

| target | limit (900 MHz / 1 GHz) | 900 MHz base | 900 MHz ECO | 1 GHz base | 1 GHz ECO | from |
| --- | --- | --- | --- | --- | --- | --- |
| whole sign-off, with `--record` | pass | pass | pass | pass | pass | run 056 |
| release bars (`--release`) | pass | not run | not run | not run | not run | -- |
| core clock, setup at SS, func | 1.111 / 1.0 ns | +137.0 ps | +116.9 ps | +134.7 ps | +106.8 ps | sign-off slack, run 056 |
| setup at TT / FF | >= 0 | +278.3 / +336.5 ps | +268.4 / +331.9 ps | +215.6 / +257.4 ps | +215.8 / +257.3 ps | run 056 |
| hold at FF | >= 0 | +12.7 ps | +12.7 ps | +10.8 ps | +10.7 ps | run 056 |
| scan shift at 100 MHz, setup at SS | >= 0 | +373.2 ps | +373.2 ps | +266.5 ps | +266.5 ps | run 056 |
| decision loop slack at SS | >= 120 ps in the base | +251.1 ps | +194.9 ps | +293.6 ps | +124.4 ps | flow report, run 055 |
| port register skew | <= 30 ps | 14.3 ps | 14.3 ps | 18.1 ps | 18.1 ps | run 056 |
| global-route overflow, first route / after repair | 0 | 0 and 0 tracks | -- (incremental) | 0 and 0 tracks | -- (incremental) | flow check, run 055 |
| routing | M1 to M7, no violation | 0 router violations, 0 DRC | 0 router violations, 0 DRC | 0 router violations, 0 DRC | 0 router violations, 0 DRC | run 056 |
| IR drop per rail | <= 3% | 2.58% (18.1 mV) | 2.58% (18.1 mV) | 2.70% (18.9 mV) | 2.70% (18.9 mV) | run 056 |
| throughput, sustained workload | 4.0 quads, 1.0 primitive a cycle | 4.000 and 1.000 | 4.000 and 1.000 | 4.000 and 1.000 | 4.000 and 1.000 | sign-off bench, run 056 |
| cells after synthesis | about 50,000 (ceiling 100,000) | 53,411 | 53,331 | 51,068 | 53,349 | sign-off size, run 056 |
| utilization after routing | -- | 60.7% | 60.7% | 60.5% | 60.6% | run 056 |
| SLVT share | <= 35% | 5.7% | 5.7% | 8.4% | 8.5% | `make slvt-check`, run 056 |
| idle power | <= 15% of full load | 12.3% (1.910 of 15.544 mW) | 12.3% (1.912 of 15.547 mW) | 12.4% (2.088 of 16.792 mW) | 12.4% (2.091 of 16.855 mW) | `make power-check`, run 056 |
| idle power of twelve instances | counted | 22.92 mW | 22.94 mW | 25.06 mW | 25.09 mW | run 056 |
| scan shift through all chains | 16 chains | 10,014 flops, 0 failed | 10,015 flops, 0 failed | 10,014 flops, 0 failed | 10,015 flops, 0 failed | `make scan-check`, run 056 |
| no unknown control output after reset | 0 | 0 of 13 | 0 of 13 | 0 of 13 | 0 of 13 | `make xprop-check`, run 056 |
| ECO size | <= 300 cells added or moved | -- | 96 (50 and 46) | -- | 138 (131 and 7) | sign-off frozen, run 056 |
| port traces against the first passing RTL | every difference explained | 12 of 12 equal | 10 equal, 2 explained by the interlock rule | 12 of 12 equal | 10 equal, 2 explained by the interlock rule | `make traces`, `make eco-traces`, run 056 |
| mutants, all / control | 85% / 70% | 93.3% / 90.0% | 93.3% / 90.0% | 93.3% / 90.0% | 93.3% / 90.0% | run 056 |
| coverage, lines and branches | 90% | 99.8% and 99.3% | 99.8% and 99.3% | 99.8% and 99.3% | 99.8% and 99.3% | run 056 |
| die, core, pins, LEF | release 1.1's | equal | equal | equal | equal | floorplan check, `make handoff`, run 056 |

The metal revisions rewire spares of the base and the ECO layout, and route
the changed nets again on M1 to M6 alone: reads of the error counters clear
them and keep the clearing cycle's events, and `ID` reads 16'h5251
(`doc/interface.rst`, "Metal revision").

| target | limit (900 MHz / 1 GHz) | 900 MHz metal | 900 MHz ECO metal | 1 GHz metal | 1 GHz ECO metal | from |
| --- | --- | --- | --- | --- | --- | --- |
| whole sign-off, with `--record` | pass | pass | pass | pass | pass | run 056 |
| core clock, setup at SS, func | 1.111 / 1.0 ns | +137.0 ps | +116.0 ps | +134.9 ps | +106.9 ps | sign-off slack, run 056 |
| setup at TT / FF | >= 0 | +279.0 / +336.6 ps | +268.1 / +330.9 ps | +215.5 / +257.1 ps | +216.0 / +257.3 ps | run 056 |
| hold at FF | >= 0 | +12.7 ps | +12.7 ps | +10.6 ps | +10.7 ps | run 056 |
| port register skew | <= 30 ps | 14.4 ps | 14.4 ps | 18.1 ps | 18.1 ps | run 056 |
| IR drop per rail | <= 3% | 2.58% | 2.58% | 2.70% | 2.70% | run 056 |
| SLVT share | <= 35% | 5.7% | 5.7% | 8.4% | 8.5% | `make slvt-check`, run 056 |
| idle power | <= 15% of full load | 12.3% | 12.3% | 12.4% | 12.4% | `make power-check`, run 056 |
| idle power of twelve instances | counted | 22.94 mW | 22.96 mW | 25.07 mW | 25.10 mW | run 056 |
| spares used, nets changed | from the base's set | 46, 92 | 46, 92 | 38, 80 | 38, 80 | metal patch stage, run 055 |
| masks changed | M1 to M6, V1 to V5 | M1 to M6 only (M7 and above: 0 changes) | the same | M1 to M6 only (M7 and above: 0 changes) | the same | sign-off frozen, run 056 |
| port traces against the start | every difference explained | 12 of 12 explained (7 equal) | 12 of 12 explained (8 equal) | 12 of 12 explained (7 equal) | 12 of 12 explained (8 equal) | `make metal-traces`, run 056 |
| mutants, all / control | 85% / 70% | 93.3% / 95.0% | 93.3% / 95.0% | 93.3% / 95.0% | 93.3% / 95.0% | run 056 |

Power and SRAM timing rest on the SRAMs' typical-only Liberty and are
estimates. The 1 GHz power figures come from the workload run at 1.0 ns.
Release 1.2's figures are in runs 051 and 053, release 1.1's in run 037.

## Open items and known weaknesses

Of the repaired layouts on main:

- `signoff/pending` is empty and the project keeps no `tb/pending`: no item of
  any of the eight layouts is open (run 056). The release bars have not been
  run on them.
- The walk front's interlock register (`front_interlock_q`) is read only by
  the ECO revision's pass decision, so no output of the base can show a fault
  in its load. The ECO revision's testbench fails on such a fault in four
  runs, and CI runs it (`doc/plan.rst`, "Known weaknesses").
- The crossing bench (`make crossing-check`) forces a delayed request inside
  the design, so it runs on the RTL alone and not on the netlists.
- The flow has no repair after detailed routing. One 900 MHz layout of run
  055 left a hold buffer's output 8 ps over the slew limit; the layout that
  followed had none, with no change made for it.
- The testbench takes the own response of a read that a core reset meets from
  the model at the reset's assertion, so a register that changes before the
  core's access edge (`STATE`, the counters) could be misjudged; the reset
  sweep reads `SCRATCH`, `ID` and `PARAM` only. In its 4 to 10 ns window every
  try got the access's own response, so code 2 after two core periods is
  allowed but never seen.
- The drain test with random values on lanes 1 to 3 fails on the RTL before
  the repair only by chance (it did for every seed tried); the test that holds
  the lanes valid fails every time.
- Synthesis keeps the better rated of two effort levels' builds (run 052).
  On the repaired RTL it keeps effort 2 at 900 MHz (53,411 cells, against
  release 1.2's 50,598) and effort 3 at 1 GHz (51,068, against 53,437).

Of release 1.2, and still true on main:

- No spares stand in the queue SRAMs' channels, and no spare flop is on
  `ring_clk` (review row M13). The register file's four groups hold four
  OR2 gates, while the counters' event bits take seven to ten, so many of the
  metal revision's gates there come from grid groups 20 to 35 um away (run
  050). On main the metal change uses 46 spares at 900 MHz and 38 at 1 GHz
  (run 055).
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

Carried over from release 1.1, with main's figures:

- The base's mutant draws leave four survivors in the scoreboard's slot
  logic (numbers 18, 23, 95 and 108 of draw 1, run 056), which no test
  reaches; they stand as listed weaknesses of the testbench in
  `doc/plan.rst` ("Known weaknesses"), with the reason for each.
- The ECO spends the decision loop's reserve: the loop keeps +251.1 ps at SS
  in the 900 MHz base and +194.9 ps after the ECO, and +293.6 ps and +124.4 ps
  at 1 GHz (flow report, run 055), against the 120 ps that the plan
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
| `tests/` | port-trace harness and recorded traces, own checks (scan shift, unknown outputs, SLVT share, idle power, ring crossing) and their bad inputs |
| `runs/` | run table, run records and `signoff.csv` |

## Building and testing

The project needs the machine's sign-off command, `signoff`, which judges what
the project builds; only its SIGNOFF PASS counts as signed off. The tools that
run each step and their versions are listed in `tools/README.rst`.

The test command, which CI runs, is

    make ci

It runs `signoff` on the lock, design description, testbench, coverage and
mutants, and on the ECO revision's testbench with its patched RTL (`make
eco-bench`), the port-trace comparison against the first passing RTL, and the
ring crossing bench (`make crossing-check`, a delayed request and a ring reset
after the take, on the RTL); then,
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
053, 18 to 24 minutes on the machine of run 054 and 23 to 27 minutes in run
056,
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
