==============================================================
r25: the idle close's rotating order, and the base built again
==============================================================

An idle bank could be passed over for ever. The side-command logic of each
channel took the lowest-numbered bank that was due for an idle close, and
chose afresh in every free cycle, so under a read stream to banks 0 to 30
with IDLE_TIMEOUT 1 some lower-numbered bank was always due and bank 31 of
the channel was closed only once the stream had stopped. With refresh on, the
rank's PRE all closes such a bank within T_REFI, but the documented bound
held in neither case.

RTL and bench
=============

At 976c9ca a five-bit register per channel keeps the bank of the last idle
close that the channel pick took, and the search starts one above it and
wraps. A due bank then waits for each other bank's close at most once. The
interface now derives the bound that this order meets: the bank is seen due
at most IDLE_TIMEOUT x 16 + 1 cycles after the later of its last command and
its first legal PRE, then at most 31 idle closes and four refresh commands of
the other rank can go first, each holding the side-command slot for at most
four cycles, and the PRE follows its choice within two. That is
IDLE_TIMEOUT x 16 + 143 cycles, stated in the bounds table as + 150 in place
of the + 100 that the fixed order could not keep.

The bench (4108539) opens ``row_conflict`` with the failing input: refresh
off, IDLE_TIMEOUT 1, a read every other cycle to banks 0 to 30 of channel 1
with at most 16 waiting, and one read to bank 31 after 600 cycles. Its
per-cycle idle check now counts from the later of the bank's last use and its
first legal PRE, which the DFI monitor tracks, and makes no report while the
rank's refresh is due. Sign-off accepts at most twelve bench runs, so the
case is a phase of ``row_conflict`` rather than a run of its own.

.. code-block:: text

   RTL before 976c9ca (f85bdee):
   ERROR: cycle 1971 ch1: bank 31 (rank 1 bg 3 bank 3) still open, last use at 1795, PRE legal from 1804, closed by 1970 at the latest
   row_conflict: 1171 reads to banks 0 to 30 from cycle 1162; bank 31 ACT at 1777, RD at 1793, PRE legal from 1803, closed by 1969 at the latest
   ERROR: row_conflict: bank 31 of ch1 PRE at 4254, 2285 cycles past the bound

   RTL 976c9ca:
   row_conflict: 1069 reads to banks 0 to 30 from cycle 1162; bank 31 ACT at 1789, RD at 1800, PRE legal from 1815, closed by 1981 at the latest
   row_conflict: bank 31 PRE at 1890

The same stream completes about 9% fewer reads in its 3,000 cycles (1,069
against 1,171), because banks above the lowest due one are now closed too and
their next read needs an ACT. That is what IDLE_TIMEOUT 1 asks for.

``signoff run --only lock,design,bench,mutants,coverage`` on 4108539 passed
every group: 16 of 16 bench items, 100% of lines and branches, mutants 30 of
30 and 19 of 20. The surviving control mutant is the one of every draw since
r19, the REF term of the bank-busy flags stuck at 0. Its verdict is
"survived", not "equivalent": sign-off's proof does not settle it, and the
README had said that it did. We hold it equivalent by reasoning only.

Base flow
=========

``make -k final THREADS=8`` ran from an empty build folder on 976c9ca (detailed
routing at 14 threads), and ``make -k base-signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=5`` followed on 4108539 with every stage kept by its key.

.. code-block:: text

   synth 381 s   floorplan 92 s   place 713 s   cts 653 s   groute 2950 s
   route 6841 s  mend 523 s       final 721 s        (12,874 s in all)

   synthesis             139,478 cells by sign-off's count (r22: 139,078)
   after the tree        worst slack max -7.52   worst slack min 0.97
   global route round 1  worst slack max -203.45
   round 2, round 3      -82.68, +13.47
   end of groute         worst slack max 20.01   worst slack min 5.04, overflow 0
   Route: after the slew repair, 0 pins over the slew limit
   detailed routing      Number of violations = 0.  Total wire length = 1424111 um.
                         elapsed time = 01:45:47, peak = 47775.45 (MB)
   mend                  before: worst slack max 38.36, min -1.67
                         Vt slew round 1: 12 pins over ... Vt slew: 2 pins left over
                         Fix: 39 cells added, moved or resized, 0 nets to route again
                         after: worst slack max 33.54, min 5.09
   final                 Design area 22845 um^2 54% utilization.

Detailed routing ran with the first iteration's 58,587 markers and at about
48 GB with 8 GB in swap, so it took 1 h 46 min against r22's 1 h 48 min. The
own checks passed: xcheck, check-floorplan on the floorplan, placed and final
databases (with the abstract LEF's 1,442 M7 shapes off the reserved tracks),
scan-shift (8 chains, 16,878 flops) and check_views.

Sign-off of the base
====================

.. code-block:: text

   PASS  slack        45 of 45 items passed, 2211 s
         setup/func/SS 0.033538 ns, broadcast_bank[2] to dfi_address[6]/D (channel 0)
         hold/func/FF 0.00509 ns, u_reg_file.region_limit[4][20] to region_base[6][27]/SI
   FAIL  electrical   11 of 13 items passed, 2206 s
         fail slew/func/SS: 2 pins over; worst _164190_/A1 0.3204 ns (at most 0.32), _164193_/B 0.3202 ns (at most 0.32)
   PASS  ir           drop/VDD 1.9507 %, drop/VSS 1.48 %
   PASS  drc          3 of 3 items passed, 2837 s
   PASS  routing      6 of 6 items passed (0 of 153415 signal nets open)
   OPEN  sdc          22 of 23 items passed
   SIGNOFF FAIL lodwar_mcs (not signed off): 26 passed; failed: electrical; open: sdc

The two pins are loads of ``net34842``, a select net with 27 loads driven by
the buffer ``place34843``. The timing ECO stage had already swapped that
buffer to SLVT, and its last slew round reported the same two pins left over.
A trial in a copy of the build folder also swapped the inverter before the
buffer to SLVT when the driver was already SLVT; the flow's extraction still
showed both pins over, so the change was not kept. The loads are RVT, the
flavour with the least input capacitance. Clearing them needs a larger driver
or split loads ahead of detailed routing, so the item went into
``signoff/pending`` for both modes. Hold at FF is 5.09 ps against r24's
0.79 ps.

The ECO revision
================

``make eco`` started beside the sign-off. The repair session moved the pins
and touched no cell (the revision's budgets were met before repair). The
routing session repaired its new global route (326 cells added, 4 removed,
129 resized, 0.30%) and was stopped as detailed routing began, to leave memory
to the base's sign-off. ``eco_repaired.odb`` stands in the build folder for
``ECO_FROM=route``.

Sign-off's 8 moved cells in r24's revision were looked up in its frozen
check's cell lists: each of the 8 changed its cell as well as its place (the
legalization after resizing moved it), and the ECO's own count files such a
cell as resized.

CI
==

``.ci/run`` passed 7 of 7 steps in 1,194 s on 4108539, in a clean worktree
with an empty HOME, beside the sign-off.

Not run or not checked
======================

- The ECO revision was not made again on this base, so the revision's
  figures in the README are still r24's, on the RTL before 976c9ca, and it
  has no sign-off on r25's base.
- ``make signoff`` did not run in one piece; the base's stages and its
  sign-off ran as two make runs in the same build folder. No sign-off run has
  yet applied the two new rows of ``signoff/pending``.
- The bench does not line up the worst case of the derivation (31 due banks
  and the other rank's refresh ahead of one bank, each close delayed by a
  waiting column command), so how close the design comes to + 143 is not
  measured.
- Weak points of the bench's idle check: a REFRESH_ENABLE or T_REFI write is
  taken at the start of the register access or at its acknowledge, so a due
  point inside one access can be placed a few cycles off; a request counts as
  pending from acceptance until its tag, not from its E4 until its command;
  and a PRE exactly one cycle past the bound can go unreported, because the
  monitor updates its open-bank flags at the edge that the check reads them.
