Run 017: the loop registers below one clock branch
==================================================

The loop budget counts 25 ps of clock-path derate on the part of the tree that launch and capture do
not share, on the plan's assumption that the loop registers share the tree down to one low branch.
In run 012 they share only its root buffer.

Before
------

Of the 546 loop registers, 94 are clocked from the root net, 324 through the quad port's data gate
and 128 through the halt unit's snapshot gate. The tree builder placed them under branches of its
own choice, so the deepest cell that all of them share was ``clkbuf_0_core_clk``, which the clock
reaches at 40.6 to 46.3 ps at SS. A loop path between two registers on different branches got only
5.7 ps of common path pessimism back (CRPR). The worst routed loop path,
``u_scoreboard.head_ptr_q[2]`` to ``head_q[1][5]``, happened to share six of seven clock cells and
got 28.9 ps.

Change
------

Before the tree is built, ``clock_tree.tcl`` places a buffer (``BUFx12``, the root buffer) at the
centre of the loop region. Its input joins the root net, and its output takes the loop registers that
the root clocks and the two clock gates that clock loop registers alone, both found by query. The tree
builder keeps the buffer and builds the branch below it together with the rest of the tree. Gated
loop registers still hang below their own gate, so the branch cannot go deeper than the gates.

Result
------

Figures are from run 019's routed layout with its extracted parasitics. Clock arrivals are those of
all 9,898 registers on ``core_clk``.

============================================= ======================== ========================
figure                                        run 012                  run 019
============================================= ======================== ========================
clock cell shared by all loop registers       ``clkbuf_0_core_clk``,   ``loop_clock_branch``,
                                              level 1                  level 3
its arrival at SS (ps)                        40.6 to 46.3             138.8 to 158.0
least CRPR of any loop path at SS (ps)        5.7                      19.2
worst loop path                               ``head_ptr_q[2]`` to     ``quad_port.data_q[0][0]``
                                              ``head_q[1][5]``         to ``head_ptr_q[4]``
its common clock path, CRPR (ps)              6 of 7 cells, 28.9       3 of 6 and 7, 19.2
register clock arrival at SS (ps)             231.1 to 262.9 (31.8)    238.6 to 267.0 (28.4)
register clock arrival at FF (ps)             129.3 to 152.6 (23.3)    132.8 to 151.7 (18.9)
tree builder's latency and skew at SS (ps)    245.6 to 265.7, 20.1     250.6 to 278.2, 27.5
tree builder's largest register slew (ps)     38.5                     52.8
port registers from the mean, SS and FF (ps)  -13.6 and -9.8           -15.0 and +9.7
============================================= ======================== ========================

Below the branch the loop's clock paths are at most about 110 ps long (267 ps against 158 ps), so
the derate on their unshared part is about 11 ps at 5% each way, inside the 25 ps of the budget. The
worst path no longer shares as much as run 012's did by chance, but no loop path now shares less than
the branch. The tree stays within the 30 ps skew bound of the settings, and the port registers within
the 30 ps limit. The tree builder's figures are at the clock tree stage, with estimated wires.

Not checked: sign-off's clock check (slew at the typical corner, port register skew at every corner),
which runs only in a whole sign-off run. The flow's slew figure is at SS.
