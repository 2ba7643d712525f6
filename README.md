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

![placed layout](doc/rpc_placed.png)

The design is **not signed off**. It has been synthesized and placed; the
clock tree, routing, GDS and the full sign-off run are still open.

## Targets and measured results

| target | limit | measured | from |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1.111 ns, WNS >= 0 | +112.9 ps after detailed placement, ideal clocks | run 008, `8a6c5d9` |
| decision loop slack kept for the ECO | >= 120 ps | +132.1 ps after detailed placement | run 008, `8a6c5d9` |
| hold at FF | >= 0 | not run | |
| ring clock | 4.0 ns | not timed yet | |
| throughput, sustained workload | 4.0 quads and 1.0 primitive a cycle | 4.000 and 1.000 | `signoff --only design,bench,mutants` at `a56dbbd` |
| cells | about 50,000 (ceiling 100,000) | 50,606 after synthesis, 9,992 registers | run 005, `105b4a0` |
| starting utilization | 54% | 54% (57% after placement), core 173.66 x 115.83 um | run 008, `8a6c5d9` |
| SLVT share of cells | <= 35% | 7.1% after placement | run 008, `8a6c5d9` |
| static IR drop per rail | <= 3% | not run | |
| idle standard-cell power | <= 15% of full load | not run | |
| routing layers | M1 to M7 | not routed | |

Each figure names the commit and run record under `runs/` that produced it.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`, `interface.rst`), review table, integration notes, model notes |
| `rtl/`, `macros/` | SystemVerilog RTL, one module per file; behavioural SRAM models with the LEF pins |
| `tb/` | self-checking testbench and transaction-level reference model |
| `model/` | Murphi models of the message protocol and of the decision stage |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, macro and pin placement, power grid, scan, placement scripts |
| `tools/` | everything that names a particular tool: make calls, synthesis script, versions |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tests/` | port-trace harness and recorded traces |
| `runs/` | run table and run records |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the project's sign-off command (`signoff`, installed on the machine)
on the lock, design description, testbench and mutants; synthesis through
global placement with the flow's checks; the equivalence check of that netlist
against the RTL; the early sign-off check of the placed design; the floorplan
and scan check; and the port-trace comparison against the first passing RTL.

Other targets: `make synth`, `make place`, `make model` (Murphi, outside CI),
`make traces-record`. The tools that run each step and their versions are
listed in `tools/README.rst`. Only a SIGNOFF PASS of `signoff run
signoff/rpc.toml` counts as signed off; open items stand in `signoff/pending`.
