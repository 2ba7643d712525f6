// Sustained workload of the sign-off testbench, dumped over its steady-state window.
`timescale 1ns/1ps

module workload_dump;

  rpc_tb bench ();

  // The run ends with the window instead of calling $dumpoff, which writes every signal as x, and the
  // power analysis would count that as half a transition on every pin. The rest of the workload test is
  // left to the sign-off testbench run.
  initial begin
    string dump_file;
    int    cycles;

    if (!$value$plusargs("vcd=%s", dump_file)) dump_file = "workload.vcd";
    // The window bounds start at zero and are parked far ahead until the workload sets them.
    wait (bench.window_start > 0 && bench.window_end < (1 << 30));
    wait (bench.cyc >= bench.window_start);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    $display("workload: dump from %0.1f ns at cycle %0d", $realtime, bench.cyc);

    wait (bench.cyc >= bench.window_end);
    cycles = bench.window_end - bench.window_start;
    $display("workload: dump to %0.1f ns at cycle %0d", $realtime, bench.cyc);
    $display("workload: %0d quads and %0d primitives in %0d cycles", bench.window_quads, bench.window_prims, cycles);
    if (bench.window_quads != 4 * cycles || bench.window_prims != cycles)
      $fatal(1, "workload: the window did not carry four quads and one primitive a cycle");
    $finish;
  end

endmodule
