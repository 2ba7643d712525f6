Run 009: the project's own checks on the routed layout
======================================================

Three checks of our own now sit beside the sign-off run, each with a make target in
``tests/checks.mk`` (``make own-checks`` runs all three):

- ``make scan-check`` shifts bits through every scan chain of the layout netlist.
- ``make xprop-check`` runs the RTL in four states and looks for unknown control outputs after reset.
- ``make slvt-check`` counts the SLVT share of the standard cells in the layout.

The scan and SLVT checks read the DEF of the latest layout stage. They copy it out of
``build/flow`` first and refuse a copy that does not end in ``END DESIGN``, since a layout run may be
writing there. Every check fails on a miss and also when it cannot run (no DEF, a cell without a
model, a chain that cannot be traced, a DEF component it cannot read).

We ran them on the routed and filled layout that the flow of ``932c7be`` wrote (``final.def``), and on
the RTL of ``7462d58``. The top Makefile does not include ``tests/checks.mk`` yet, so the targets were
run in a checkout of that commit with the checks added and the include line in its Makefile.

How the scan check works
------------------------

OpenROAD's ``write_verilog`` turns the DEF into a netlist. ``tests/scan_chains.py`` traces each chain
from ``scan_in[k]`` through buffers and inverters to ``scan_out[k]``, counts its flops and inversions
(each SDFH flop inverts, through QN), and requires every scan flop to lie on exactly one chain. It
writes every library cell out in place as plain Verilog from its Liberty function, so that Verilator
builds one flat module. The clock gates use ``tests/icg_model.sv`` and the SRAMs their models under
``macros/``.

The testbench holds ``scan_en`` high and runs both clocks at 100 MHz, with every flop starting from a
random value. It shifts three windows of the longest chain plus 16 bits into all 16 chains at once:
alternating ones and zeros, then a walking one, then random bits. A chain passes when every bit comes
out exactly its traced length later (inverted when its path has an odd number of inversions), and when
no other delay up to one window fits the walking one and the random bits. The whole check takes about
two minutes, almost all of it the Verilator build.

Results
-------

.. code-block:: text

   scan: 9982 flops on 16 chains, 0 scan flops on no chain
   chain  flops  inverts  measured  errors  result
       0    659        1       659       0  pass
       2    660        0       660       0  pass
      15     92        0        92       0  pass
   scan: 16 chains, 9982 flops, 2028 shifts, 0 chains failed
   xprop: 73 samples of 13 control outputs, 0 unknown
   slvt: 9.2% of 67346 standard cells, limit 35%: pass

============================ =========================================================== ======
check                        figure                                                      result
============================ =========================================================== ======
scan shift                   16 of 16 chains shift exactly their length. Chains 0 to 14  pass
                             hold 659 or 660 flops, chain 15 (``ring_clk``) holds 92
unknown control outputs      0 unknown in 73 samples of 13 outputs (23 in reset, 50      pass
                             after it)
SLVT share                   9.2% (6,176 of 67,346 cells), LVT 23.7%, RVT 67.1%          pass
============================ =========================================================== ======

The chains carry 3,818 buffers and inverters on their paths from ``scan_in`` to ``scan_out``, up to 482
on chain 3, and none of them breaks a chain or changes its length.

Each check on a bad input
-------------------------

We gave each check an input with one known fault. The inputs are kept in ``tests/cases/``.

================ ============================================= ===============================================
check            bad input                                     result
================ ============================================= ===============================================
scan shift       ``scan_enable_cut.tcl`` ties the scan enable  chain 8 fails with 348 wrong bits and no delay
                 of ``u_scoreboard.g_slot[8].done_q`` to a     that fits, and make stops with exit status 2
                 tie-low cell in a copy of the DEF
unknown outputs  ``xprop_ready_no_reset.sed`` removes the      ``fe_cmd_ready`` is x in 48 of the 50 cycles
                 reset of ``cmd_ready_q`` from a copy of       after reset, and the simulator reports the
                 ``preempt_ctrl.sv``                           error
unknown outputs  ``xprop_status_no_reset.sed`` removes the     ``fe_done_status`` is x in all 23 samples in
                 reset of ``done_status_q``                    reset and the first 3 after it
SLVT share       ``slvt_over.def`` has 4 SLVT of 10 standard   40.0%, FAIL. Counting its 2 taps, filler and
                 cells, with 2 taps, a filler and an SRAM      SRAM would have given 28.6% and a pass
SLVT share       no DEF in the flow folder                     ``no layout DEF to check``, and make stops
================ ============================================= ===============================================

The scan case's script reads the flow settings, which name the grade since the grade-aware flow (run
033), so the command below gives ``RPC_GRADE``; this run itself ran it before there were grades.

.. code-block:: text

   $ RPC_GRADE=900mhz SCAN_DEF=build/checks/scan/layout.def SCAN_BAD_DEF=build/checks/bad/scan_enable_cut.def \
       openroad -no_splash -exit tests/cases/scan_enable_cut.tcl
   $ make scan-check CHECK_DEF=build/checks/bad/scan_enable_cut.def
       8    660        0        -1     348  FAIL
   scan: 16 chains, 9982 flops, 2028 shifts, 1 chains failed

   $ sed -f tests/cases/xprop_ready_no_reset.sed rtl/preempt_ctrl.sv > build/checks/bad/preempt_ctrl.sv
   $ make xprop-check \
       XPROP_RTL="$(sed 's#rtl/preempt_ctrl#build/checks/bad/preempt_ctrl#' rtl/files.f | tr '\n' ' ')"
   xprop: fe_cmd_ready is 000000000000000x at 34472 ps
   xprop: 73 samples of 13 control outputs, 48 unknown

   $ make slvt-check CHECK_DEF=tests/cases/slvt_over.def
   slvt: 40.0% of 10 standard cells, limit 35%: FAIL

The status fault first went unseen, both with the first testbench, which ran two ring cycles before
asserting the resets, and with a second one that held them low from time zero. In the second, the
reset synchronizers' outputs stayed unknown until the first clock edge. At that edge the
``preempt_ctrl`` register took the functional branch of its ``if`` on the unknown reset and loaded a
known status, which it kept through reset. The resets now start unknown and fall at 0.1 ns, before
any clock edge, so the synchronizers clear at once. We also found that the release came about 30 ns after
the assertion, short of the 32 ns that the interface asks for, and now hold the resets for eight full
ring periods.

=============================================== ==================== ====================
status fault (``xprop_status_no_reset.sed``)    resets low from 0 ns resets fall at 0.1 ns
=============================================== ==================== ====================
samples (inside reset)                          71 (21)              73 (23)
unknown ``fe_done_status`` samples              0                    26
result                                          pass                 FAIL
=============================================== ==================== ====================

The fixed testbench gives 0 unknown on the RTL and still fails the ready fault (48 unknown).

Not checked
-----------

- Scan capture and the scan timing. The check shifts only, at zero delay, and sign-off times the
  shift mode.
- Verilator runs in two states, so an unknown in the shift path shows as a random bit. The random
  start of every flop and the random bits make such a fault fail rather than pass.
- The unknown-output check covers reset and 50 idle cycles with the inputs at rest, not traffic, and
  only the RTL. A netlist run in four states would need the kit's cell models in the simulator.
