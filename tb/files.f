tb/rpc_model.sv
tb/rpc_prim.sv
tb/rpc_tb.sv
