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

![routed layout](doc/rpc_placed.png)

The routed layout of run 012: the eight queue SRAMs in the north-west corner,
the staging pair at the south, the decision loop's registers in the region at
the lower west edge, clock wiring drawn.

The base revision's layout gives **SIGNOFF PASS** at level `rpc` (run 013,
on the routed layout of the RTL frozen at `bddbc89`), and the project's own
checks pass. The deliverable is **not complete**: the functional ECO revision
is not built yet, and three of the project's own items stay open in
`signoff/pending`: the decision loop keeps +87.7 ps against the 120 ps
reserved for the ECO, the global route leaves about 57 tracks of overflow at
staging SRAM 0 that detailed routing absorbs with no violation, and the loop
registers have no clock branch of their own.

Die 179.28 x 120.96 um, core 174.96 x 116.64 um (20,407 um2), 54% utilization
at the start and 60.4% after routing.

## Targets and measured results

| target | limit | measured | from |
| --- | --- | --- | --- |
| core clock, setup at SS, 0.63 V, 100 C | 1.111 ns | +105.2 ps (func), +337 ps (shift) | sign-off, runs 012 and 013, `854fc4a` |
| hold at FF (and SS, TT) | >= 0 | +11.1 ps | sign-off, run 012 |
| decision loop slack kept for the ECO | >= 120 ps | +87.7 ps routed (open) | flow report, run 012 |
| ring clock | 4.0 ns | met (sign-off slack check) | sign-off, run 012 |
| port register skew | <= 30 ps | 14.8 ps | sign-off, run 012 |
| throughput, sustained workload | 4.0 quads, 1.0 primitive a cycle | 4.000 and 1.000 | sign-off bench, run 012 |
| cells | about 50,000 (ceiling 100,000) | 51,072 after synthesis, SB_ENTRIES = 61 | sign-off size, run 012 |
| starting utilization | 54% | 54.0% | floorplan, run 012 |
| routing layers | M1 to M7 | M2 to M7, 0 router violations, 0 DRC | sign-off, run 012 |
| static IR drop per rail | <= 3% | 2.59% (18.1 mV) | sign-off ir, run 012 |
| SLVT share of cells | <= 35% | 4.5% | `make slvt-check`, run 012 |
| idle standard-cell power | <= 15% of full load | 11.9% (1.753 of 14.791 mW); 21.0 mW for twelve | `make power-check`, run 012 |
| port traces against the first passing RTL | identical | 12 of 12 equal | `make traces`, run 012 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off, run 012 |
| coverage | 90% lines and branches | 99.8% and 99.3% | sign-off, run 012 |

Power and SRAM timing rest on the SRAMs' typical-only Liberty and are
estimates. Run records are under `runs/`, with the table in `runs/runs.rst`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`, `interface.rst`), review table, integration notes, model notes |
| `rtl/`, `macros/` | SystemVerilog RTL, one module per file; behavioural SRAM models with the LEF pins |
| `tb/` | self-checking testbench and transaction-level reference model |
| `model/` | Murphi models of the message protocol and of the decision stage |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, macro and pin placement, power grid, scan, placement, clock tree, routing and GDS scripts |
| `tools/` | everything that names a particular tool: make calls, synthesis script, versions |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tests/` | port-trace harness and recorded traces, own checks (scan shift, unknown outputs, SLVT share, idle power) and their bad inputs |
| `runs/` | run table and run records |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the project's sign-off command (`signoff`, installed on the machine)
on the lock, design description, testbench, coverage and mutants; synthesis through
global placement with the flow's checks; the equivalence check of that netlist
against the RTL; the early sign-off check of the placed design; the floorplan
and scan check; and the port-trace comparison against the first passing RTL.

`make signoff` rebuilds the layout from a clean checkout to GDS and runs the
whole sign-off, the port traces, the floorplan checks and the own checks
(`make own-checks`); it takes about an hour. Other targets: `make synth`,
`make place`, `make model` (Murphi, outside CI), `make traces-record`. The tools that run each step and their versions are
listed in `tools/README.rst`. Only a SIGNOFF PASS of `signoff run
signoff/rpc.toml` counts as signed off; open items stand in `signoff/pending`.
