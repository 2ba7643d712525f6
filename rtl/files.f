rtl/rpc_pkg.sv
rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/metal_revision.sv
rtl/reset_sync.sv
rtl/queue_ram.sv
rtl/stage_ram.sv
rtl/quad_port.sv
rtl/halt_unit.sv
rtl/scoreboard.sv
rtl/retire_port.sv
rtl/dispatch_port.sv
rtl/prim_queue.sv
rtl/save_restore.sv
rtl/preempt_ctrl.sv
rtl/ring_node.sv
rtl/reg_file.sv
rtl/rpc_top.sv
