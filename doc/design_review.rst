=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked only from the requirements and the plan. Findings R1 to R11 come from
that review. Cases 1 to 6 come from a second reading of the fixed plan. S1
came from the first full synthesis and led to the rework of the channel. C1 to
C4 come from a review of the reworked channel by a reviewer who had no part in
it and worked from the requirements and the specification alone. Every
finding was accepted and the design or the specification was changed, except
where the table says otherwise. Runs named in the last column are the testbench's (``+test=NAME``),
and runs with an r number are the flow runs recorded in the project's run
records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A pool has four free entries and none can free. Ready counted
       requests in E0 to E2 plus one, which missed the request in compare and
       the lag of the ready flop, so six writes were accepted and one reached
       allocate with no entry.
     - serious
     - Credit counters per channel and kind, taken from both channels at
       accept, the other returned at E2, the used one when the entry frees.
       Ready needs at least 2 in all four.
     - ``pool_full``
   * - R2
     - A write issues while a newer request to its line is in compare or
       allocate. The newer one enters the pool with a bit for a freed entry
       and waits for ever, or on whatever reuses that entry.
     - serious
     - A RD or WR issue also clears its bit in the compare and allocate
       registers.
     - ``same_line``, pipeline model
   * - R3
     - Bank 3 is open on row 0x100 and its candidate is a PRE. A row-hit read
       to 0x100 becomes the next candidate as the PRE issues and sends a RD
       to the closed bank.
     - serious
     - A bank's candidate is discarded in the cycle after any command to that
       bank (extended by case 4).
     - ``row_conflict``, pipeline model
   * - R4
     - A write below the drain mark passes the age cap under a stream of
       row-hit reads. The cap acted only inside a bank, reads always won, and
       the read-to-write turnaround never came free, so the write and a read
       waiting on it starved.
     - serious
     - A schedulable over-age entry, or a schedulable write that a read waits
       on, forces its kind, and the forced mode holds all commands of the
       other kind on the channel, ACT and PRE included. A forced mode that
       only set a preference left the write waiting, because every RD
       restarted T_RTW (fixed in r05).
     - ``starvation``, ``drain_refresh``
   * - R5
     - A write to an idle bank with its beats at E0 and E1 got its entry at
       allocate. The beats reached the buffer at E5 and E6 and the first
       command came at E8.
     - serious
     - The write entry comes from the free list at E2, and the beats enter the
       buffer at E3 and E4.
     - ``latency``
   * - R6
     - About 1,040 ps of logic fit in a cycle at SS. The pick and
       timing-update loop needs about 920 ps, and the ACT and PRE broadcast in
       the same cycle added about eight gate levels (-200 ps).
     - serious
     - Broadcast from the DFI output register one cycle later, and compare
       and allocate check that register too. The timers were later moved out
       of the loop as well (they load from the DFI output register, and the
       bank pick registers a ready bit per entry), and the 64-way pick became
       two 32-way picks, one per pool.
     - trial placement of one channel at SS, runs r03 and r05, and full-block
       placement, ``row_conflict``
   * - R7
     - The plan's own fields give about 18,800 flops and 7,400 um2 of cells
       before scan. The core started at 54% and reached about 70% after the
       scan swap and repair.
     - serious
     - Size the core from the synthesized netlist with the scan swap counted,
       at 47%. The first synthesis gave 222,778 cells and 25,375 flops (r02).
       After the rework a channel has 41,968 cells and 6,084 flops at
       ``READ_POOL_DEPTH`` 24, which is now the default.
     - first synthesis cell and area count (r02, r05), floorplan utilization
       figure
   * - R8
     - Seven macros side by side take 56 um of a 57 um east third, leaving no
       pin channel. A mirrored pair needs about 8 um between its pins for
       registers and hold buffers.
     - serious
     - Macro region of about 75 um, two rows of mirrored pairs per channel,
       pin channels of at least 8 um.
     - global-route congestion map of the macro region
   * - R9
     - A register read's acknowledge is crossing when ``mclk_rst_n``
       asserts. The holding flops clear and ``reg_rdata`` returns zero or a
       mix.
     - serious
     - The read-data holding register has no reset and loads only on an
       access.
     - ``reset_mclk``
   * - R10
     - A write's first beat is in, ``mclk_rst_n`` asserts, and the mesh stop
       sends the second beat after the reset. It is taken as the next line's
       first beat, and every later line is shifted.
     - serious
     - Integration rule that ``mclk_rst_n`` also resets the mesh stop's side
       of the port. The testbench resets its host driver with it.
     - ``reset_mclk``
   * - R11
     - The ECO raised the host inputs to 680 ps but left the readies, which
       use the same wires, at 560 ps.
     - minor
     - The readies also get 680 ps in the ECO, which leaves about 530 ps
       inside the block.
     - ECO sign-off of port budgets
   * - 1
     - A write that a read waits on forces write mode, but the write itself
       waits on an older read. No read may issue, so nothing ever issues.
     - serious
     - Only a schedulable entry can force a mode, and the oldest of several
       decides. The forced mode holds all commands of the other kind, so the
       write gets out once the older read has issued.
     - ``starvation`` (read-write-read case), pipeline model
   * - 2
     - Regions with line-granular bounds and different layouts map two host
       addresses to one DRAM location.
     - serious
     - Bounds in stripes of 4,096 lines (one row across all banks, ranks and
       channels of an interleaved region), and the programming rule that
       regions reach disjoint rows.
     - ``random``, programming rules in *Interface*
   * - 3
     - An asynchronously asserted reset reaches about 19,000 synchronous-reset
       flops at different edges, so a command can be half cleared and leave
       as a false command.
     - serious
     - Two plain flops after each reset synchronizer, so that assertion is
       timed as well as release.
     - ``reset_mclk``, static timing of the reset distribution
   * - 4
     - A stale row hit registered in the cycle of the PRE broadcast is still
       a candidate after the one-cycle discard and sends a RD to a closed
       bank.
     - serious
     - Discard a bank's candidates in both cycles after an ACT or PRE to it.
     - ``row_conflict``, pipeline model
   * - 5
     - Error tags of unmapped requests had no queue and no back-pressure, and
       could meet a read tag on ``dp0`` in the same cycle.
     - serious
     - An 8-entry error-tag FIFO with its own credits, sending only in cycles
       without a command tag.
     - ``unmapped``
   * - 6
     - A read in rank 1 passes the age cap while rank 0 streams row-hit reads.
       Read mode is already on, so forcing does nothing, and every RD to rank
       0 restarts the rank switch time.
     - serious
     - While the oldest over-age entry waits only for bus turnaround, every
       other column command is held. The forced mode of its kind holds all
       commands of the other kind as well.
     - ``starvation``
   * - S1
     - The first form of the channel compared every pair of its 64 entries for
       the bank pick and the oldest forcing entry. The full block synthesized
       to 222,778 cells (r02), more than twice the specification's ceiling of
       100,000 cells.
     - serious
     - Channel rework: no pairwise compare, two 32-way picks on per-pool age
       matrices, and a pointer and count per entry instead of a hazard mask.
       One channel fell from 79,820 to 45,803 cells at a read pool of 32,
       and to 41,968 at 24.
     - r05, synthesis cell count
   * - C1
     - The specification applied the command in the DFI output register at E5
       only as the flag drop of an ACT or PRE, so by its text a RD could be
       ready again for the pick two cycles later, two ACTs of one bank group
       could fall two cycles apart, and a refresh PRE all could follow a RD of
       its rank by two cycles.
     - serious
     - Specification: the ready bits carry the register's command by relation
       to the entry's bank (same bank, group, rank or other rank), an issued
       entry is no longer schedulable, and the side commands look at the
       register. The RTL already worked so. The ready-bit restructure of
       commit 8b2a9d6 keeps every bench run's cycle count unchanged.
     - DDR4 timing and bank-state monitor and tag check in every bench run,
       ``reset_mclk`` (start-up PRE all), ``drain_refresh``
   * - C2
     - The pointer-and-count hazard scheme has bypass actions (a count taken
       while the counted read issues, entry reuse) that the specification
       does not time, and the pipeline model still keeps hazard masks, so its
       results do not carry over to the RTL.
     - serious
     - The pipeline model now keeps a pointer and a count per entry with the
       RTL's timing, and the specification times the bypass actions (the
       pointer at E3, the count at E4, the free edge and entry reuse). The
       model found no counterexample.
     - ``make model`` (``pipeline`` and ``pipeline_nocap``, with the faults
       ``fault_count_issue`` and ``fault_count_once``); bench ``same_line``
       (older command's issue swept over the newer request's stages),
       ``pool_full``, ``random``
   * - C3
     - The loop met 1.25 ns by 5.9 ps in the one-channel trial with plain
       flops, ideal clocks and no OCV, so the scan flops' setup and the
       clock OCV would use up the margin.
     - serious
     - Full-block placement with scan flops, derates and port budgets decides
       it. The ready bits lost the bank decode of the DFI register's command
       (commit 8b2a9d6), and setup is repaired at placement.
     - r08 and later placed and routed runs
   * - C4
     - A timer load of T - 2 underflows for T below 2, which the register
       file allows for T_RTR and T_CCD_S.
     - minor
     - Specification: the load is 0 for T below 2, as the RTL already does.
     - ``registers`` (T_RTR, T_CCD_S and T_RRD_S at 1 and at 0 under traffic
       on both ranks, and lone read pairs across ranks and bank groups, each
       RD at its E6)
