// Port-trace harness: the testbench with a VCD of the design's top-level signals.
module trace_top;

  rpc_tb tb ();

  string vcd_path;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_path)) vcd_path = "trace.vcd";
    $dumpfile(vcd_path);
    $dumpvars(1, tb.dut);
  end

endmodule
