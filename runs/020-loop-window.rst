Run 020: the FIFO window read from a one-hot head pointer
==========================================================

The routed layout of run 012 keeps +87.7 ps in the decision loop at SS, short of the 120 ps that the
plan reserves for the ECO. We read the loop paths again on ``7_route.odb`` with its SPEF, both
corners loaded, changed ``scoreboard.sv`` (commit ``2bcffee``) and took the new RTL through
synthesis, the equivalence check and the flow to detailed routing. Every build took the stage scripts
as committed, which have not changed since run 012, and four threads.

Cause
-----

The twelve worst loop endpoints are all ``u_scoreboard.head_q`` bits, and the eight worst paths all
start at ``head_ptr_q``. The worst one splits as follows (arrival times at SS):

.. code-block:: text

   u_scoreboard.head_ptr_q[2]/QN                          385.3   clock at 264.9
   add of LANES + k, wrap and slot decode                 547.8
   decode buffers, fanout 33 and 32                       702.9
   67-to-1 read of the window (OAI22 ... NOR4)           1034.7
   push bypass and pop-count selection                   1229.5   u_scoreboard.head_q[1][5]/D, +87.7 ps

About 320 ps lie between the pointer and the read and 330 ps in the read itself. The pop count is
not the limit here: its worst path into ``head_q`` (from ``u_quad_port.data_q[1][0]``) keeps
+196.5 ps, and into ``head_ptr_q`` +123.0 ps.

Change
------

- ``head_ptr_q`` is one-hot, 67 flops in place of 7. A pop rotates it, and window entry k is an AND-OR
  of the order array with the pointer bits LANES+k places below each slot, so no add precedes the read.
- The save cursor loads the binary index of the pointer at the start of a save.
- The order array stores slot numbers in ``SLOT_W`` (7) bits. Every tag that is pushed is a slot
  below ``SB_SLOTS``, so the eighth bit was always zero.

The name keeps the pointer inside ``loop_registers`` (``u_scoreboard.head_ptr_q*``), and the loop
region held 611 registers. The first version had the one-hot pointer alone. Its routed loop kept
+155.4 ps, but it synthesized to 53,335 cells and the floorplan sized the die at 179.71 x 121.23 um
(21,786 um2), over the 21,686 um2 outline goal. The narrow order array takes that area back. A binary
pointer with one shared slot decode and the narrow array came out smaller still (50,417 cells), but
at detailed placement it kept +164.9 ps on the loop against +203.4 ps for the one-hot pointer, so
the one-hot pointer stayed.

Result
------

"Without" is the RTL of ``ea7c7fb``, which is run 012's RTL with the pass bits split by lane
(``447b1b4``), built in the same flow so that the change is compared on one base. "With" is the same
tree with the change.

.. code-block:: text

   max_delay/setup group loop  u_scoreboard.head_q[3][0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1312.7 1155.0 157.7 (MET)

=================================== ============= ============= =============
figure                              run 012       without       with
=================================== ============= ============= =============
cells after synthesis               51,082        52,619        51,030
registers                           9,996         10,001        9,994
die (um2)                           21,686        21,786        21,585
loop slack, detailed placement (ps) +118.5        +124.5        +147.4
loop slack, clock tree (ps)         +88.0         +87.0         +117.6
loop slack, global route (ps)       +71.2         +125.9        +150.2
loop slack, routed (ps)             +87.7         +138.9        +157.7
``head_q`` paths, routed (ps)       +87.7         +144.0        +157.7
worst setup slack, routed (ps)      +87.6         +94.1         +77.6
worst hold slack, routed (ps)       +13.1         +11.6         +12.7
overflow after repair (tracks)      57            0             61
router violations                   0             0             0
cell area, routed (um2)             12,326 (60%)  12,340 (60%)  12,191 (60%)
=================================== ============= ============= =============

Run 012's cell count is that of its own synthesis, where sign-off's size check counts 51,072.
Placement figures use ideal clocks. On the worst routed path the window read now ends at about
826 ps, against 1035 ps before. The worst setup slack of the routed design is +77.6 ps, on
``scan_en`` into the order clock gate's test enable, which the flow times as a free input and
sign-off holds constant. The worst register path keeps +86.0 ps (``u_scoreboard.alloc_tag_q[1]``).
Both are outside the loop.

Note that the RTL of ``ea7c7fb`` without the change already sizes the die at 179.71 x 121.23 um,
over the outline goal. With the change the die is 178.85 x 120.69 um.

The same change on the RTL of ``9559762``, before the pass-bit split, routed at +106.3 ps on the loop, on the pop count
into ``head_ptr_q[0]``. That path kept +338 ps after the clock tree, and the repair at global route
swapped its SLVT cells back to RVT, since it keeps only 30 ps in hand there. The routed loop figure
therefore moves by some 50 ps from one build to the next, and only a margin of the loop group's own in
repair holds the reserve in every build.

The checks below ran on an export of ``ea7c7fb`` with the change, and the limits lock passed in the
work tree. All twelve port traces are equal to the reference. ``signoff run --only
design,bench,coverage,mutants``
passes, with 4.0 quads and 1.0 primitive a cycle and coverage of 99.8% of lines (889 of 891) and
99.3% of branches (295 of 297). Mutant draw 1 leaves the same four survivors as before, the slot 5
mutant now numbered 23. ``make equivalence-check`` proves the netlist at global placement equal
to the RTL.

Draw 2 (``--only mutants --seed 2``) fails. Without the change it leaves survivors 0, 15, 16 and 98,
as the plan lists. With it two more survive, both in the window read:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 406 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 19 (all): rtl/scoreboard.sv:224: bit 2 of a constant inverted in 'order_q[s]', ...
           note: survivor 22 (all): rtl/scoreboard.sv:224: u_scoreboard.head_ptr_q[20] stuck at 1 in ...

The old read indexed the array with one computed address, so a mutant there reached every slot. Each
term of the new read belongs to one slot and one lane, and changes a head tag only when more than four
tags are queued and a group pops while the head stands on that slot. No run produces that. The
testbench needs a case that keeps more than four tags queued while the head passes every slot.

Not run: fill, GDS and the whole sign-off, and sign-off's own timing of this layout. Each figure rests
on one build.
