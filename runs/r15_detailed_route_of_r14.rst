===============================================
r15: detailed routing of r14's global route
===============================================

Commit f7697b9 (the flow) on the frozen RTL of 8b2a9d6, in r14's build folder,
which the machine kept: ``make route THREADS=8 ROUTE_THREADS=10``. Every stage
up to global routing reported its inputs unchanged against r14's keys, so the
route stage started from r14's global-route database. Then ``make final
THREADS=8`` ran the timing ECO stage and the final stage. Commits after
f7697b9 change documents and the bench, and 7f08ee6 the routing threads'
default, which this route set on the command line and the timing ECO stage
took (14 threads).

Why
===

r14 met setup at global routing (+7.98 ps, TNS 0) with the wire capacitance
raised by 1.25 from placement on, and its detailed routing was stopped after
the first iteration. This run routes that database to the end, so that the
final stage and sign-off can show whether extraction agrees with the
calibrated estimates.

Detailed routing
================

Pin access took 11.6 minutes. The first iteration left exactly r14's count at
14 threads, so the first iteration does not depend on the thread count:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 61049.
   [INFO DRT-0267] cpu time = 12:47:23, elapsed time = 01:21:09, memory = 44197.13 (MB), peak = 46306.92 (MB)

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    846      0    611      0    163      0     11      0
   EOL                  0      0   3468      0    680      0    595      0     66      0      9      0      2
   Metal Spacing      621      0   1479      0   3131      0   1696      0    239      0     86      0      4
   Recheck             21      0   6756      0   4628      0   2207      0    803      0    144      0     10
   Short                0      1   4622    156   1145     53   1698     75    401     33    378     14      4
   eolKeepOut           0      0  18438      0   2401      0   2971      0    349      0     27      0      6

The mix is r10's: end-of-line keep-out, shorts and spacing on M2 among the
cell pins, then M3 and M4. The second iteration left 11,860 (r10: 11,675):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11860.
   [INFO DRT-0267] cpu time = 19:09:38, elapsed time = 02:02:12, memory = 42532.40 (MB), peak = 47822.98 (MB)

The third left 10,333 (r10: 10,193) after 96 minutes, and the fourth, with
the router's heavier penalties on markers, took the count to 411 in an hour:

.. code-block:: text

   iteration       0        1        2        3      4     5, 6    7
   violations      61,049   11,860   10,333   411    35    7, 7    0
   minutes         81       122      96       61     8.5   1.6     2.2
   r10 violations  60,620   11,675   10,193   382    9     ...     0
   r10 minutes     35       52       40       21.5   4

   [INFO DRT-0267] cpu time = 57:43:15, elapsed time = 06:12:45, memory = 41377.48 (MB), peak = 47822.98 (MB)
   Total wire length = 1439883 um.                         (r10: 1,418,016 um)
   Total number of vias = 1942006.                          (r10: 1,904,826)

Routing ended with no violation. The route stage, fill included, took
23,410 s (6 h 30 min).

Timing on extraction
====================

``make final`` runs the timing ECO's Vt swaps (``mend``) on the routed
database first. Its session extracts the layout and reads the SPEF at both
corners with the flow SDC:

.. code-block:: text

   Fix: before repair
   worst slack max 24.14
   worst slack min -3.47
   tns max 0.00
   [INFO RSZ-0098] No setup violations found
   Fix: 0 cells added, moved or resized
   [INFO ANT-0002] Found 0 net violations.

Setup now holds on extraction, 24.1 ps to spare at SS, where r10 read -100.7
ps and r14 +7.98 ps on its global-route estimates. The calibrated estimates
were 16 ps pessimistic at the worst path, within the 20 ps margin that the
repair aimed past zero. Hold misses by 3.47 ps, the worse of the two corners.
Mend's default round swaps Vt for setup only, so it left the hold miss as it
stands.

Time and memory
===============

The router needs about 13 CPU hours for the first iteration and 19 for the
second. At 10 threads the first took 81 minutes and at 14 threads (r14) 64,
while r10's first iteration at 10 threads took 35 minutes on a database with
18,020 um2 of cells placed (r14: 18,280) and a violation count within 1%. r10's CPU time was not
recorded, and its machine is gone, so whether the machine or the database
accounts for the factor of 2.3 is not known.

The peak was 47.8 GB at 10 threads (46.3 GB in the first iteration), against
45.3 GB at 14 threads in r14's first iteration. Between 10 and 14 threads the
memory does not grow with the threads, so the flow's default of six routing
threads, chosen when it was thought to, only slows the stage. The default is
now 14.
The machine has 47 GB, and the router ran with up to 5.5 GB in the swap file
made by hand.

Final report
============

The final stage's fill and report ran on the unchanged routed database. Its
report (``6_finish.rpt``, func with the flow SDC, its own extraction) reads:

.. code-block:: text

   tns max 0.00
   worst slack max 24.14
   mclk period_min = 1225.86 fmax = 815.75
   Startpoint: u_write_data.wb_write[0]$_SDFF_PP0_
   Endpoint: g_channel[0].u_datapath.g_buffer[0].u_sram.u_macro
   Corner: BC
             -4.86   slack (VIOLATED)
   max slew: 34 pins over the 320 ps limit, worst place31447/A at 344.71 ps
   max_capacitance_check_slack 7.48 (no pin over)

The worst hold path ends at a write-buffer macro's write-enable input
(``wen_in``), among the macro inputs whose hold buffers review R8 planned
room for. The report reads it 1.4 ps worse than mend's
session. The slew misses (r12: 194 pins, worst 677 ps) are 21 data pins up
to 345 ps and the SE pins of 13 clock gates of channel 0's pool entry fields
up to 328 ps, where the scan enable fans out. None of these was looked into
further before the figures were committed.

The stage took 1,495 s and wrote the GDS. ``make check-final`` passes on the
final database: signal wires only on M2 to M7, the 1,342 reserved M7 tracks
free (5,583 M7 shapes between them), no cell in a macro keep-out, pins and
macros in place, SLVT 9.2% (13,923 of 151,282 cells), and eight scan chains
holding all 16,864 scan flops.

``make scan-shift`` flushed 512 bits through each of the eight chains of the
final netlist in Verilator (``SCAN PASS``, 148 s). ``make port-clocks`` read
the clock insertion delay at the port registers on the final SPEF:

.. code-block:: text

   interface  registers   SS mean   SS spread   FF mean   FF spread   (ps)
   host       360         402.2     32.1        238.3     18.7
   dfi0       25          412.4     54.6        246.0     44.6
   dfi1       25          416.4     13.8        247.8      8.6
   dp0        320         401.5     35.0        236.9     19.4
   dp1        319         409.7     48.2        242.3     33.5
   reg        82          90.9      8.8         53.3       6.9
   mclk       16,790      407.7     146.8       242.4     125.4

Sign-off
========

``signoff run signoff/lodwar_mcs.toml -D flow=build/flow -j 10 --record`` ran
on this GDS in 4,952 s and wrote the first rows of ``runs/signoff.csv``:

.. code-block:: text

   FAIL  electrical   7 of 19 items passed, 1911 s
           fail slew/func/SS: 34 pins over; worst place31447/A 0.3447 ns (at most 0.32)
           fail slew/func/TT: 10 pins over; worst place31447/A 0.335 ns (at most 0.32)
           fail slew/func/FF: 11 pins over; worst place31447/A 0.3381 ns (at most 0.32)
   FAIL  slack        43 of 50 items passed, 1931 s
           fail hold/func/FF: -0.003471 ns (at least 0), u_write_data.wb_write[0]$_SDFF_PP0_/QN
                to g_channel[0].u_datapath.g_buffer[0].u_sram.u_macro/wen_in; 1 of 34784 endpoints miss
   OPEN  clocks       14 of 16 items passed, 3894 s
           fail slew/func/TT: 194.51 ps (at most 60), g_channel[1].u_channel.u_pool.g_fields[47].bank[1]$_DFF_P_/CLK;
                52 of 16880 pins over
   OPEN  sdc          22 of 23 items passed, 3896 s
   PASS  routing      6 of 6 items passed, 4952 s
   figures: ... power_mw=118.49 period_ns=1.25 setup_slack_ns=0.02414 hold_slack_ns=-0.003471 ...
   SIGNOFF FAIL lodwar_mcs (not signed off): 24 passed; failed: slack, electrical, record;
     open: clocks, sdc; not applicable: frozen, antenna, rebuilt, levels, faults

Setup passes in every mode and corner, at +24.1 ps at SS, the flow's own
figure. Hold misses at one endpoint at FF by 3.5 ps, equal to the flow's
extraction, and slew at the 34 pins of the flow's final report. DRC, LVS,
equivalence, gate-level simulation, crossings, power (118.5 mW), static IR
drop, placement and routing pass. The rest of the failures are rows of
``signoff/pending`` that nothing fails under any more (capacitance, hold at
SS and TT, the record), which are now removed.

The clock check is new: 52 clock pins are over 60 ps at TT, up to 194.5 ps.
A probe of the flow's extraction found 33 leaves with a clock pin over 45 ps
at SS. Fourteen are register leaves in the macro region (74 to 124 ps in
boxes of 5 to 34 um), the pattern that r11 traced to a write-buffer macro's
two clock pins on a leaf. Nineteen are gated leaves of the pool entry fields,
16 of them in channel 1, whose sinks spread over up to 100 um (g_fields[47],
208.6 ps). ``flow/split_clock_nets.tcl`` splits such leaves, but only in the
timing ECO stage's round with moves, and the clock tree stage does not run
it, so r14's tree kept them.

Not run or not checked
======================

* The views of this GDS (``make views``).
* Why the router takes 2.3 times r10's time on a count within 1.5% of r10's
  was not looked into.

Next
====

The hold miss and most of the slew misses are repaired by Vt swaps without
routing (r16). The clock leaves need new buffers, so either the tree stage
splits them before routing, or a timing ECO round with routing of the changed
nets does it on the routed database.

The route stage is now the longest of the flow. Its first iterations are
spent on M2 end-of-line keep-out and shorts among the cell pins, as in r10, so
the next change to the flow is one that gives M2 more room in the logic area
at global routing, judged by the first iteration's count and time.
