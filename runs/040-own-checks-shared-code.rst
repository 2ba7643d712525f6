Run 040: own checks and trace scripts on shared code, on all four layouts
=========================================================================

The duplicate-code listing of the repository showed three places where the own checks held the same
code twice or three times:

- ``tests/port_trace.py`` and ``tests/trace_compare.py`` each read port values from a VCD, cycle by
  cycle, with the same sampling and digest.
- ``tests/power_cells.py`` and ``tests/scan_chains.py`` each parsed the same four arguments and read
  the Liberty files and the replacement models in the same way.
- ``tests/idle_tb.sv``, ``tests/scan_tb.sv`` and ``tests/xprop_tb.sv`` each declared the 19 outputs of
  ``rpc_top`` and the instance under test.

Commit ``fcfab6c`` keeps one copy of each: the VCD reader (``read_cycles``, ``sample``, ``digest`` and
``TraceError``) in ``port_trace.py``, which ``trace_compare.py`` imports; ``cell_arguments`` and
``read_cells`` in ``scan_chains.py``, which ``power_cells.py`` imports; and the outputs and instance in
``tests/rpc_outputs.svh``, which each bench includes after its clocks, resets and inputs. Each bench
keeps its own input values. The layouts, constraints, RTL, testbench, traces and sign-off
configurations are unchanged, and sign-off reads none of these files, so no sign-off ran.

This run compares every output of these checks with run 037's on the same layouts. It ran from
13:07 to 13:18 UTC on the working tree that became ``fcfab6c``, in the session's build folders, whose
``final.def`` files are the signed-off ones (md5 ``bb23cbe8``, ``ada04dba``, ``5ae8eb1b`` and
``d52171d3``).

A first attempt that failed
---------------------------

The first ``make traces`` stopped at its first bench run: in ``port_trace.py``, the loop variable of
the record branch had the name of the new ``digest`` function, so Python took that name as local to
``main`` and the compare branch could not call the function. The loop variable took another name, and
every result below is from the corrected scripts.

Results
-------

.. code-block:: text

   make traces                  12 of 12 runs: trace equal (test-cycles over 94132 cycles)
   make eco-traces              ECO TRACES PASS: 12 runs, 10 identical, test-interlock explained at
                                cycle 61, test-cycles at cycle 269
   make own-checks              base and ECO at 900 MHz and at 1 GHz: the 29 lines of scan, xprop,
                                SLVT and power output equal to run 037's, line by line

The ECO trace report written under the build folder equals the committed ``doc/eco_traces.rst`` but
for the line that names the RTL's commit, so the committed copy was not rewritten. The figures, as in
run 037:

.. code-block:: text

   900 MHz base  scan: 16 chains, 9984 flops, 2028 shifts, 0 chains failed
                 xprop: 73 samples of 13 control outputs, 0 unknown
                 power: idle 1.757 mW over full load 14.934 mW is 11.8%, limit 15%: pass
   900 MHz ECO   scan: 16 chains, 9985 flops, 2031 shifts, 0 chains failed
                 power: idle 1.759 mW over full load 14.938 mW is 11.8%, limit 15%: pass
   1 GHz base    power: idle 2.027 mW over full load 16.825 mW is 12.0%, limit 15%: pass
   1 GHz ECO     power: idle 2.030 mW over full load 16.860 mW is 12.0%, limit 15%: pass

Bad inputs
----------

Each changed check was run once on a bad input and failed:

.. code-block:: text

   port_trace.py compare, one digest of test-reset changed at cycle 100
       TRACE MISMATCH at cycle 100 (0690ca23c21319dd against 0000000000000000)       exit 1
   port_trace.py compare, a VCD with one line that is not VCD
       port_trace: unparsed VCD line in ...: ?   $var wire 32 ...                     exit 1
   port_trace.py compare, a scope that holds no ports
       port_trace: ports missing from ...: core_clk core_rst_n ...                   exit 1
   power-check, tests/cases/idle_scan_en.sed on the idle bench (900 MHz base)
       power: idle 21.513 mW over full load 14.934 mW is 144.1%, limit 15%: FAIL
   xprop-check, tests/cases/xprop_ready_no_reset.sed on the RTL
       xprop: 73 samples of 13 control outputs, 48 unknown                           fail
   scan-check, tests/cases/scan_enable_cut.tcl on the 900 MHz base
       13    659        1        -1     373  FAIL
       scan: 16 chains, 9984 flops, 2028 shifts, 1 chains failed

The sed-edited idle bench lies in the build folder and still finds ``tests/rpc_outputs.svh``, since
the include is named from the repository's top, where make runs. The scan case's script reads the
flow settings, which since the grade-aware flow (run 033 on) need ``RPC_GRADE``: the command of run
009's record now runs as ``RPC_GRADE=900mhz SCAN_DEF=... SCAN_BAD_DEF=... openroad -no_splash -exit
tests/cases/scan_enable_cut.tcl``; without it, it stops on the unset variable.

Not run
-------

No sign-off, layout or hand-off step ran; ``.ci/run`` ran on the commit that records this run.
