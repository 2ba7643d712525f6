Run 018: a setup margin for the decision loop alone
===================================================

The plan keeps 120 ps of loop slack at SS for the ECO's three gates. Run 012's routed loop kept
+87.7 ps. Setup repair had one margin for every path (75 ps at placement, 50 ps after the clock tree,
30 ps on the global routes), and it stops once every path holds its margin, so the loop ended near it.
A larger global margin would spend area and SLVT cells on paths that need no reserve.

Change
------

Before each setup repair, ``loop_setup_margin`` gives the clock pins of the 546 loop registers a setup
uncertainty of the SDC's 35 ps plus the loop margin, and takes it off again before the stage's reports.
A pin's uncertainty replaces the clock's, so only paths that end at loop registers are repaired to the
larger figure. The proc first holds the flow's figure of 35 ps against the SDC, by comparing the loop's
worst slack with the clock's uncertainty and with the pins' own, and stops if they differ. The global
margins stay as they were.

========================== ========= ========== ============
stage                      placement clock tree global route
========================== ========= ========== ============
margin on every path (ps)  75        50         30
margin into the loop (ps)  150       140        130
========================== ========= ========== ============

The loop margins keep the 120 ps and add 30, 20 and 10 ps for the stages still to come, a little over
what the clock tree (30 ps) and the global routes (17 ps) took from the loop in run 012. The paths
into loop registers from elsewhere, such as the restore path into ``halt_unit.snapshot_q``, get the
margin too.

Result
------

Both columns are run 012's netlist (the frozen RTL). Run 019's layout also has the floorplan of run 015,
the chains of run 016 and the loop branch of run 017.

============================================== ============ ============
loop slack at SS (ps)                          run 012      run 019
============================================== ============ ============
detailed placement                             +118.5       +255.2
clock tree                                     +88.0        +218.3
global route                                   +71.2        +178.0
routed and filled                              +87.7        +176.4
worst setup slack of the rest, routed (ps)     +87.6        +66.1
SLVT share of cells                            4.6%         3.2%
cell area, routed (um2)                        12,326 (60%) 12,012 (59%)
============================================== ============ ============

.. code-block:: text

   max_delay/setup group loop
   u_scoreboard.head_ptr_q[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1301.6 1125.2  176.4 (MET)

The worst routed loop path now runs from the Q lane register ``u_quad_port.data_q[0][0]`` into the
pop pointer ``head_ptr_q[4]``, and the FIFO window read of run 012 (``head_ptr_q`` into ``head_q``)
keeps more. Setup of the rest of the design is worse at the global route (+50.1 ps) and routed
(+66.1 ps), both on ``u_scoreboard.freed_q``, but positive, and sign-off's figures are in run 019. The
one-hot head pointer of run 020 is not in this netlist.

Not checked: the loop at FF and TT, where the budget does not apply.
