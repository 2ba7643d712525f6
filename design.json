{
 "top": "rpc_top",
 "files": [
  "rtl/rpc_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_bit.sv",
  "rtl/metal_revision.sv",
  "rtl/reset_sync.sv",
  "rtl/queue_ram.sv",
  "rtl/stage_ram.sv",
  "rtl/quad_port.sv",
  "rtl/halt_unit.sv",
  "rtl/scoreboard.sv",
  "rtl/retire_port.sv",
  "rtl/dispatch_port.sv",
  "rtl/prim_queue.sv",
  "rtl/save_restore.sv",
  "rtl/preempt_ctrl.sv",
  "rtl/ring_node.sv",
  "rtl/reg_file.sv",
  "rtl/rpc_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "ring_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rpc_tb",
  "files": [
   "macros/fakeregfile_128x64.v",
   "macros/fakeram_256x64.v",
   "tb/rpc_model.sv",
   "tb/rpc_prim.sv",
   "tb/rpc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=preempt +seed=1",
   "+test=preempt +seed=2",
   "+test=interlock",
   "+test=empty",
   "+test=starts",
   "+test=commands",
   "+test=reset",
   "+test=cycles",
   "+test=stream",
   "+test=errors",
   "+test=ring"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/rpc_model.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/rpc_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_quads_per_cycle",
  "claimed": 4.0
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "VLSI Design of a Digital Signal Processor for Audio Applications",
   "Design of CISC Micro Controller and Study on Verification Step"
  ]
 }
}