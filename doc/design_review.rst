Utrecht-RPC design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. The
specification was reviewed again once the interface note was written, and the
ECO revision once its rule and patch were written. Rows R1 to R11 come from
the first review, S1 to S4 from the second and E1 to E9 from the third. Every
fix is now in the plan, the interface note or ``eco/rtl.patch``. A cover marked as passing passed in
the twelve testbench runs at commit ``90adb8a`` (``signoff run --only
design,bench,mutants``). A cover marked planned has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 34 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A run of primitives that cover no quad sends groups whose only lane is
       a ``last`` lane with zero coverage. No lane reaches dispatch, so no
       credit comes back and the rasterizer stalls after C such groups. Each
       lane also counted as emitted with no blend tag to follow, so its slot
       was never freed and DRAIN never ended.
     - The block returns its own credit for every group of which no lane
       reaches dispatch, in every state. Emitted counts only passed lanes
       with nonzero coverage.
     - ``+test=empty`` (passes)
   * - R2
     - high
     - Primitives of 5, 1, 2 and 8 quads give a group A (last), B (last), C,
       C. C is the second start in the group and failed a check against the
       FIFO head alone. Four one-quad primitives in a group gave three false
       errors.
     - The k-th start in a group is checked against FIFO entry head+k. The
       four oldest tags are held in registers and 0 to 4 pop a cycle, within
       the loop budget.
     - ``+test=starts`` (passes), Murphi pipeline model
   * - R3
     - high
     - ECO revision: ``rast_halt`` rose with the command, so the rasterizer
       sent its last group mid-tile. An interlocked primitive could not reach
       its tile boundary, and the block either waited for ever or saved
       mid-tile.
     - ``rast_halt`` is driven by the halt decision. It rises after the first
       held lane, or when no partial interlocked primitive may continue, so at
       most the 15 quads left in the tile pass after the preempt (see E6).
     - ``+test=interlock`` on the base revision (passes), Murphi message
       model. ECO bench (planned): an interlocked primitive preempted at each
       group of a tile, with ``rast_halt`` by p+8 at full rate
   * - R4
     - high
     - After a save the block serves the next context. A restore taken in
       EMPTY in the same cycle as a setup transfer wrote that record into the
       restored queue.
     - EMPTY holds nothing and keeps ``setup_ready`` low. A start leaves
       EMPTY for RUN, and a restore is refused in every other state.
     - ``+test=commands`` (passes)
   * - R5
     - high
     - A core reset alone in mid-traffic lost credits in flight, and stale
       shade and blend tags landed on reused slots after the release. Ready
       outputs stayed high up to the first clock edge of the reset, so a
       command taken then was lost.
     - The reset synchronizer output forces the ready outputs, valids and
       ``rast_credit`` from the assertion on. The integration rule resets the
       partners' credits and drops tags in flight.
     - ``+test=reset`` (passes)
   * - R6
     - high
     - The loop budget left out the clock-path derate on the unshared tree
       (about 27 ps), took 65 ps for clock-to-Q where SDFHx1 at SS gives 77
       to 85 ps, and counted 25 ps a level where NAND2 at SS takes 33 to
       39 ps. It promised 30 levels.
     - The budget now takes 85 ps clock-to-Q, 25 ps clock-path derate with
       the loop on one clock branch, 35 ps a level and a 120 ps ECO reserve.
       It leaves 763 ps, or 21 levels.
     - placed timing of the loop: +132.1 ps at detailed placement (run 008);
       routed, +87.7 ps at SS (run 012), above the review's 70 ps but short of
       the 120 ps now kept for the ECO, so this stays open in the pending list
   * - R7
     - high
     - A loop cluster that held every entry's position and emitted count came
       to 2,300 to 2,500 flops and 4,000 to 6,000 cells, 2,000 to 2,400 um2.
       That does not fit a 40 um cluster or the band below the queue SRAMs.
     - The loop closes on the walk-front entry and the FIFO heads, about 650
       flops in about 30 x 35 um. Per-entry fields are written one cycle later
       from a registered delta, and DRAIN waits for that cycle.
     - placement of the loop registers in a region at the lower west edge:
       90% of the 546 within 24.6 x 31.1 um on the routed design (runs 005
       and 012), and the loop's timing as for R6
   * - R8
     - medium
     - A slot is held 5 to 7 cycles inside the block outside the window that
       ``SB_ENTRIES`` counts. With 48 slots and 48 primitives between
       rasterizer and blend, issue ran at 0.91 to 0.94 primitives a cycle.
     - The table holds ``SB_ENTRIES`` + ``SB_HOLD`` slots, with
       ``SB_HOLD`` = 6 derived in the plan. A slot is allocated at the output
       register and freed from the decode stage by a bypass.
     - ``+test=workload``, which must print 4.0 quads and 1.0 primitive a
       cycle (passes with 4.000 and 1.000 at 61 entries)
   * - R9
     - medium
     - After a restore, re-issued primitives took fresh tags while the
       restored scoreboard and snapshot kept the old ones. Three slots were
       lost per preemption and issue stopped after about 16.
     - Entries are saved in issue order with their slot. A restore rebuilds
       the FIFO and the free list, and re-issue uses the saved slots.
     - ``+test=cycles``, 2 x ``SB_ENTRIES`` save and restore cycles (passes)
   * - R10
     - medium
     - Each queue SRAM's Liberty charges 1.345 pJ per clock edge on two clock
       pins, about 4.8 mW, and sign-off adds 4 mW, so a queue SRAM draws about
       8.8 mW, not 4. M6 runs parallel to the SRAMs' M4 supply pins, and a
       stock M5 pitch gave a queue SRAM one VDD strap.
     - The grid is sized for 8.8 mW per queue SRAM and 6.4 mW per staging
       SRAM. At least two VDD and two VSS M5 straps cross every queue SRAM,
       and M7 straps join M6 to M8. The staging clock is gated outside SAVE
       and RESTORE.
     - sign-off IR check at 3% per rail: 2.59% (18.1 mW) on the routed
       design (run 012); the drop map is in the sign-off run's ``ir`` folder
       and not committed
   * - R11
     - low
     - Credits were said to be forwarded one cycle later, but registers at
       both ports make two, and the port traces freeze whichever the RTL
       does.
     - Exactly two cycles, stated in the interface note, with the credit
       round trip in the integration notes.
     - ``+test=errors`` (passes), port-trace comparison (recorded at ``90adb8a``)
   * - S1
     - high
     - A primitive on offer when a preempt arrives could still be accepted
       after the halt and drawn in the next context.
     - The offer is withdrawn in the cycle ``rast_halt`` rises, and
       ``rast_halt`` stays high until start or restore. The rasterizer drops
       every primitive it holds on ``rast_halt``.
     - ``+test=commands`` and ``+test=preempt``, each with an offer pending
       at the preempt (both pass)
   * - S2
     - high
     - The base loop could not express the ECO's halt inside a group. For an
       interlocked A, the group A, A (last), B, B must pass lanes 0 and 1 and
       hold lanes 2 and 3. The 70 ps reserve was also below the ECO's three
       gate levels at 35 ps.
     - Four pass flops drive the kept nets ``lane_pass[3:0]``, which mask the
       check, the deltas, the walk-front selection and the output valids. The
       FIFO pops come from a flop of their own, so the ECO's gates lie beside
       the pop path and not in series with it. The reserve is 120 ps.
     - four ``lane_pass`` nets in the synthesized base and ECO netlists; ECO
       paths timed on the synthesized ECO netlist, longest 572 ps derated
       against 763 ps (plan, loop budget), so the timing part is settled up
       to the layout ECO's own timing; ECO bench (planned): partial pass A,
       A (``last``), B, B
   * - S3
     - high
     - The core reset rule left old primitives and walk state in the
       rasterizer and open packets at the hub, so a stale primitive could be
       drawn after the reset and a partial save packet joined to the next
       one.
     - The integration rule also makes the rasterizer discard its primitives
       and walk state and the hub abort both streams before the block leaves
       reset.
     - ``+test=reset``, a reset in mid-save and then a clean save
       (passes)
   * - S4
     - medium
     - The ring node could not refuse an access during a core reset, and an
       access that a core reset cancelled had no defined response.
     - While the core is in reset the node answers with error code 2 and
       starts no crossing. Every access that a core reset cancels is answered
       with code 2.
     - ``+test=reset`` and ``+test=ring`` (both pass)
   * - E1
     - high
     - ECO revision: ``rast_halt`` was thought to rise and fall again in a
       halt. An offer taken after a held lane cleared the latch, the walk
       front could continue again and ``halt_next`` fell.
     - Does not hold in the RTL. ``rast_halt_q`` feeds ``halt_next`` back, so
       once risen it stays high until start or a good restore, and the halt
       pass also needs ``rast_halt_q`` low. The note now says so, and the
       latch is no longer cleared in HALT (E5).
     - ECO bench: a held lane, then an offer taken in the halt, with
       ``rast_halt`` high to the save's end and later groups held
   * - E2
     - high
     - ECO revision: for an interlocked A, the group A, A (``last``), B, B
       passes lanes 0 and 1, and the note said it does not load the
       snapshot. A stale snapshot was thought to be saved with header bit 40
       set while B had not started, which our own restore check refuses. The
       note also left open whether groups passed in HALT move the snapshot
       and which lanes the check runs on.
     - Header bit 40 already follows the walk front's partial bit, which is
       clear after A's ``last`` lane, and the snapshot beat is then zero, so
       the packet is good. The note and plan now say that the snapshot is
       taken from every group whose last passed lane is not ``last``, groups
       passed in HALT included, and that the check runs on exactly the
       passed lanes. No RTL change.
     - ECO bench: partial pass A, A (``last``), B, B then save and restore
       (bit 40 clear, status 0); A's group in p+1 passes and its group in
       p+2 starts the next tile (snapshot from p+1)
   * - E3
     - high
     - ECO revision: ``new_tile[0]`` compares 20 key bits against the
       walk-front key, about 210 ps. If the pass bits also masked the pops
       and the start rank, the ECO would put about eight levels in front of
       the FIFO pop path, the loop's longest.
     - The pops and the start rank come from ``pop_enable_q`` alone. The
       compares of lanes 1 to 3 are dropped, because a lane above 0 passes
       in a halt only as a continuation of lane 0's primitive, which the
       group rule (E7) keeps in lane 0's tile. The registered terms are
       merged first, so the compare reaches each pass net through one gate.
       The plan's loop budget lists the ECO paths, the O lanes and the
       recycled credit included.
     - timed on the synthesized ECO netlist: longest ECO path 545 ps, 572 ps
       derated, against 763 ps and beside the pop path at 674 ps; the layout
       ECO's timing (planned)
   * - E4
     - high
     - ECO revision: the base netlist had one pass net for four lanes and
       had dropped ``front_interlock_q``, so the layout ECO had to split
       nets and add a second flop, and the cost compared two whole-block
       syntheses.
     - The base now has four pass flops driving kept nets, ``pop_enable_q``
       for the pops, and ``front_interlock_q`` kept. The ECO adds ``held_q``
       and about 25 cells, to be measured by the layout ECO against the
       limit of 300 cells added plus moved.
     - synthesis of base and patched RTL: ``halt_unit`` 1,184 to 1,209
       cells and 136 to 137 flops, ``lane_pass[0..3]``, ``held_q`` and
       ``front_interlock_q`` present; the layout ECO's cell count (planned)
   * - E5
     - low
     - ECO revision: clearing the latch on an offer transfer added a far
       sink to ``rast_prim_ready`` (651 ps path), changed ``rpc_top`` and let
       the latch clear in a halt, which E1 is about.
     - The latch is cleared by a valid group while ``pop_enable_q`` is high,
       which is only in RUN and RESUME. The rasterizer sends no group before
       it has taken the resume offer, and a restored interlocked partial
       primitive sits at a tile boundary, so a preempt before that group
       halts at once. ``rpc_top.sv`` is unchanged.
     - ECO bench: preempt in RESUME with the resume offer never taken, taken
       in p+2, and taken with A's first group passed in RESUME
   * - E6
     - low
     - ECO revision: "bounded by one tile" reads as a bound in time. A thin
       primitive can take many empty tiles before its next group, and the
       halt lasts as long.
     - Reworded as a bound in quads (15 after the preempt), with
       ``rast_halt`` three cycles after the group with the held or ``last``
       lane and by p+8 at full rate. The early halt from the registered walk
       state was not taken, because the walk state names the next quad
       visited, which can still lie in the tile when its remaining quads are
       uncovered, and its 20-bit compare would add an untimed path into the
       offer withdraw.
     - ECO bench: 15 quads left at full rate, ``rast_halt`` in p+8; a
       primitive whose next covered quad lies several tiles on, sent after
       idle cycles
   * - E7
     - low
     - ECO revision: the pass rule needs the lanes of one primitive in a
       group to lie in one tile, but the note gave this only as a fact of
       the walk order.
     - Stated as the rasterizer's obligation in the ECO section, with its
       reason (one tile compare, on lane 0) and the effect of breaking it:
       the next tile's quads in the same group pass, and the primitive can
       be saved inside a tile that it has begun. The block does not detect
       it, and the save and restore stay consistent.
     - none, as a rasterizer obligation; the ECO bench's rasterizer model
       must keep it
   * - E8
     - low
     - ECO revision: two worked cases held only with A's lanes in the walk
       front's tile, and one resume row mixed an offer never taken with one
       taken in p+2.
     - The condition is added to both rows. The resume row is split into
       never taken, taken in p+2 (no group of A passed, so ``rast_halt`` in
       p+3 and the save equals the restored packet), and taken with A's
       first group passed in RESUME.
     - ECO bench: the three resume rows of the interface note
   * - E9
     - low
     - ECO revision: a lane above an invalid lane could have been taken as
       held and set the latch, or been passed by the halt chain.
     - The halt chain and the latch's set use the valid lanes, which are
       contiguous from lane 0. The note says such a lane is neither passed
       nor held and never sets the latch.
     - ECO bench: A, A, an invalid lane and a valid bit on lane 3, then more
       of A in the tile (lane 3 zero at dispatch, the next group passes)

Spare cells and the metal revision
----------------------------------

The plan for spare cells, the revision field and a change in metal alone was
reviewed before the work began (rows M1 to M5), and again once the plan and
the metal revision's rule were written (rows from M6 on). A cover marked
planned has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 34 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - high
     - The 900 MHz core was sized from the netlist and its pins were placed
       by the pin placer, and the 1 GHz grade copied those pins. Spares of
       some 20 to 40 um2 push the core from 431 to 432 rows (die 179.28 x
       120.96 um), so the abstract of both grades changes.
     - Both grades take release 1.1's die, core and signal pins from one
       committed pin table (``flow/pin_table.tsv``) written from release
       1.1's 900 MHz floorplan. The floorplan check compares die, core and
       every pin with it.
     - CI floorplan check at both grades; ``make handoff``, whose LEF of
       all eight layouts is release 1.1's (run 050)
   * - M2
     - high
     - A metal change routed on the routed database moves neighbouring wires
       and clock trunks, so a layer that the frozen table holds changes, and
       leaf arrivals shift where hold has +12.7 ps and port skew 20.4 ps.
     - The changed nets are routed in a session of their own in which every
       other net is held as special wiring, on M2 to M6 (with M1 open on a
       second try where that leaves a violation), and their
       wiring is spliced into the patched DEF. Nothing else is rewritten.
     - Sign-off ``frozen`` (base layers, held layers, clock tree) with hold
       and skew on the metal revisions (run 051: passed on 1 GHz ECO metal, 1 GHz metal, 900 MHz metal and 900 MHz ECO metal)
   * - M3
     - high
     - The clearing write reaches the core long after the read that software
       takes before it, so every error in between is lost. Keeping the
       events of the write's own cycle saves one cycle of that window only.
     - In the metal revision a read of an error counter returns the count
       and clears it in the same core cycle, keeping that cycle's events. A
       write clears in the same way.
     - Metal testbench test ``counters`` (run after ``errors`` in the base
       and after ``eco`` in the ECO revision): reads in and around event
       cycles, each event counted once below saturation; sign-off bench and
       mutants of each metal revision (run 051)
   * - M4
     - medium
     - ``make eco`` applies every ``eco/*.patch``, so a metal patch there
       would enter the ECO revision (``ID`` 16'h5251, trace comparison
       failing). One testbench patch cannot apply to both testbenches, and
       the reference testbench stops at its first failed check, the first
       ``ID`` read.
     - Metal patches stand in ``metal/``, with a sources rule for each
       revision. The testbench has one patch on the base and one on top of
       ``eco/tb.patch``. The trace comparison of a metal revision runs to
       the end of every trace.
     - Metal trace comparison over every cycle of the twelve traces
       (``make metal-traces``, run 051)
   * - M5
     - medium
     - The 1 GHz interlock ECO added 95 cells and resized 78. A change in
       metal can neither resize a cell nor add a buffer that is not a spare,
       so a spare set sized for 40 gates holds a quarter of such a change.
     - The spare set is sized from both interlock ECOs, with buffers and a
       hold cell in every group, and its capacity is measured by making the
       interlock change from spares alone on the 1 GHz base.
     - Run 048, the interlock change from spares timed at SS
   * - M6
     - high
     - A changed net is routed again on the metal layers alone and its old
       wiring is taken out. A changed net with a segment on a higher layer
       then changes that layer's mask, so the masks are not those planned.
     - The change may use M2 to M6, and the patch never changes a net whose
       wiring reaches above M6, nor loads one (it takes a copy of the net on
       the metal layers, or another option). M7, V6 and the supply layers
       keep every shape.
     - Layer comparison of each metal revision with its start; sign-off
       ``frozen`` with the held layers (run 051: passed on 1 GHz ECO metal, 1 GHz metal, 900 MHz metal and 900 MHz ECO metal)
   * - M7
     - medium
     - If the counters' clock gate stays shut on a read, a read returns the
       count but the counter is never clocked, and the next read returns
       the same count.
     - The patch compares every input of a state cell, clock-gate enables
       included. On the 1 GHz base the counters' gate enable is rewired
       together with the counters.
     - Sign-off equivalence; metal test ``counters``, whose closing read
       after a quiet span must bring the sum to the events caused
   * - M8
     - medium
     - ``ERR_TAG`` keeps up to eight tag errors when it is cleared, so bits 3
       to 0 of its next value change. Rare events in the patterns could
       leave bit 3 untested and unpatched.
     - The patterns come in two halves, one with rare events for the clock
       gate and one with frequent events and counters near 16'hFFFF, and
       three sets are worked through in turn before a fourth must find no
       difference. After a first version with one set, sign-off's
       equivalence found three counters' event bits wrong (run 049).
     - Sign-off equivalence against the synthesized metal RTL (run 051);
       metal test ``counters`` (tag bursts)
   * - M9
     - medium
     - The rule gave the cycle in which an access reaches the core, which
       the ports do not show, said that every event is returned once
       although a write or a lost response discards some, and said nothing
       at saturation.
     - The rule gives the read's value with saturation, names the events
       that are never returned, and says that an event within four core
       cycles of the ring node's take may go to that read or the next,
       with only the sum fixed.
     - Metal test ``counters`` (window per access, exactly-once sums)
   * - M10
     - medium
     - The note said that an event in the cycle of a clearing write is lost
       and that the write wins, which the metal revision changes, and gave
       ``ID`` only as 5250. The plan said that the ring node sees a core
       reset at once, where the note and the RTL give a two-flop
       synchronizer.
     - Both rules are given by revision, with a row for a clearing read, and
       ``ID`` 16'h5251 for the metal revision. The plan now gives the
       synchronizer and its three ``ring_clk`` edges.
     - Metal runs ``reset`` and ``ring``
   * - M11
     - medium
     - New wires beside a clock wire add coupling that sign-off does not
       time, and the frozen tree cannot be repaired.
     - Tried: every clock net held one track wider in the routing session.
       The wider shapes overlapped neighbouring held wires, the router could
       not clear the violations that this made, and on the 900 MHz layouts
       it left four changed nets touching other nets (run 049). The change
       is routed with the clock wires as they are, and no fix stands.
     - Sign-off hold and port skew of each metal revision against its start
       (run 049); coupling is not timed
   * - M12
     - medium
     - Redone in metal, the interlock ECO would need 96 buffers and 12 hold
       cells near the loop region at 1 GHz, where eight groups stand, and a
       resize turned into a buffer only helps beside the weak cell.
     - The capacity is measured by making the interlock change from spares
       alone, and the plan states the set's reach from that trial: fixes of
       the metal revision's kind anywhere, not a change in the 1 GHz loop.
     - Run 048: 130 of 153 cells from spares, 23 of other functions, a
       median of 19.9 um away, the loop over 1 ns short
   * - M13
     - low
     - The queue SRAM channels hold no spares, and their middles lie over
       14 um from any group; no spare flop is on ``ring_clk``.
     - None in this release. The channels are kept for the SRAM inputs'
       hold buffers and their wires; fixes there are reached from the
       groups at the channel mouths. A ring-domain fix that needs a flop
       takes a respin. Both stand as known weaknesses.
     - none
   * - M14
     - low
     - ``ID`` cannot tell the base from the ECO revision, and the plan gave
       a 21,686 um2 outline beside a 21,585 um2 die.
     - The revision field's values are as specified (0 in every layout so
       far, 1 in the metal revision), so no change. The plan names 21,686
       um2 as the outline goal and 21,585 um2 as the die.
     - none

