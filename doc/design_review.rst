Utrecht-RPC design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. The
specification was reviewed again once the interface note was written. Rows R1
to R11 come from the first review and S1 to S4 from the second. Every fix is
now in the plan or the interface note. A cover marked as passing passed in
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
       held lane, or when no partial interlocked primitive may continue, so an
       interlocked halt is bounded by one tile plus the link latency.
     - ``+test=interlock`` on the base revision (passes), on the ECO
       revision (planned), Murphi message model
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
     - Four lane pass bits mask FIFO pops, walk-front selection, deltas and
       output valids, and are kept through synthesis. The reserve is 120 ps.
     - per-lane pass bits kept through synthesis (``lane_pass`` in
       ``halt_unit``); routed loop slack +87.7 ps against the 120 ps
       reserve (run 012, open); ``+test=interlock`` on the ECO revision
       (planned)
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
