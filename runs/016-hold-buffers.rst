Run 016: hold buffers by the pins they serve, and chains stitched by clock gate
===============================================================================

Run 012's layout carries 7,318 hold buffers, 5,539 from the clock tree stage and 1,779 from the global
route stage, about a tenth of its cells. ``make hold-buffers HOLD_STAGE=...`` (``flow/hold_buffers.tcl``)
counts the buffers that hold repair inserted (named ``hold<N>``) in a stage's database. Each one is
counted once, by the pins that it reaches through other buffers: an SRAM input, a scan input (SI), a
register of the ring domain or a synchronizer stage, a scan enable (SE), an output port, and
otherwise by what drives it, an input port or logic.

Cause
-----

Two thirds of the buffers sit on scan shift paths, which have no logic between one flop's QN and the
next flop's SI. At the clock tree stage, 3,880 SI pins had a hold buffer. For 3,625 of them the
launching flop hangs below another clock gate than the capturing one (94 of these pairs join a gated
register with one on the root net), for 209 below the same gate on another leaf, and for 39 on the
same leaf. The serpentine order of the chains follows placement alone, and the 96 clock-gate groups
(the 67 scoreboard slots among them) lie side by side, so almost every step of a chain crossed from
one gated branch to another. The gated branches reach their registers at different times, by as much
as the tree's skew.

Fix
---

``scan_stitch`` now orders the flops by the clock gate or port that clocks them. The groups follow a
serpentine over their centres, and the flops of each group a serpentine of their own. The chains are
then cut as before: 15 core chains of 659 or 660 flops and the ring chain of 92. A chain steps from
one gated branch to another only between groups.

Result
------

================================== ============ ===========
hold buffers (routed)              run 012      run 019
================================== ============ ===========
SRAM inputs                        347          278
scan shift (SI)                    4,906        509
ring domain and synchronizers      0            1
scan enable (SE)                   0            2
registers behind input ports       1,315        2,046
other register and gate inputs     750          108
total                              7,318        2,944
================================== ============ ===========

The SRAM inputs keep their buffers, since the SRAMs' Liberty asks for about 50 ps of hold on every
input. The buffers behind input ports come from the constraints: an input's minimum delay is 0 from
the mean clock arrival, which is the most that sign-off allows, and repair keeps 15 ps of hold in hand
on top. Their number rose with the new floorplan, since the hub port registers now stand next to
their pins. The remaining register paths are short logic paths whose capture clock comes 0 to 10 ps
before the launch clock (sampled on 186 of them in a trial of run 015), so the tree has no skew there
that it could take out. Run 019's layout shows the chains whole: the floorplan check traces 16 chains
of 659 or 660 and 92 flops, and ``make scan-check`` shifts all of them (run 019).

Not changed: the hold margin of 15 ps, which covers the difference between the flow's timing and
sign-off's.
