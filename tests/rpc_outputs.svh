// The outputs of rpc_top and the instance under test, for the own benches. A bench declares the clocks,
// resets and inputs, with the values that it drives, before it includes this file.

logic         setup_ready;
logic         rast_prim_valid;
logic [511:0] rast_prim_data;
logic [7:0]   rast_prim_tag;
logic         rast_prim_resume;
logic [127:0] rast_resume_data;
logic         rast_halt;
logic [1:0]   rast_credit;
logic [199:0] disp_quad_data;
logic         hub_tx_tvalid;
logic [127:0] hub_tx_tdata;
logic         hub_tx_tlast;
logic         hub_rx_tready;
logic         fe_cmd_ready;
logic         fe_done_valid;
logic [1:0]   fe_done_status;
logic         ring_out_valid;
logic [31:0]  ring_out_data;
logic [15:0]  scan_out;

rpc_top dut (.*);
