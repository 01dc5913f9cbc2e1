===============================================
r15: detailed routing of r14's global route
===============================================

Commit f7697b9 (the flow) on the frozen RTL of 8b2a9d6, in r14's build folder,
which the machine kept: ``make route THREADS=8 ROUTE_THREADS=10``. Every stage
up to global routing reported its inputs unchanged against r14's keys, so the
route stage started from r14's global-route database. Commits after f7697b9
change documents and the bench only.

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

The third left 10,333 (r10: 10,193) after 96 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10333.
   [INFO DRT-0267] cpu time = 15:09:08, elapsed time = 01:36:17, memory = 43880.70 (MB), peak = 47822.98 (MB)

   iteration       0        1        2        3 ...
   violations      61,049   11,860   10,333   running
   minutes         81       122      96
   r10 violations  60,620   11,675   10,193   382
   r10 minutes     35       52       40       21.5

The counts follow r10's to within 1.5%. In r10 the fourth iteration, with the
router's heavier penalties on markers, took the count to 382 and the run ended
clean after 2 h 35 min. This run's fourth iteration was running at 5 h 17 min
when these figures were committed.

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

Not run or not checked
======================

* The end of detailed routing. The stage writes its database only at its end,
  so the timing ECO's Vt swaps, the final stage, the views and the full
  sign-off run of this route have not been run, and setup and hold after
  routing are not measured.
* The routing log was read at the end of each iteration. The guides and the
  congestion of the iterations after the first were not looked at.
* Why the router takes 2.3 times r10's time on a count within 1.5% of r10's
  was not looked into.

Next
====

Once the route has ended: ``make final`` (the Vt swaps of ``mend``, then fill,
the final report and GDS), ``make views check-final scan-shift port-clocks``,
and ``signoff run signoff/lodwar_mcs.toml -D flow=build/flow --record``, which
gives the first row of ``runs/signoff.csv``. The ECO revision starts from that
database.

The route stage is now the longest of the flow. Its first iterations are
spent on M2 end-of-line keep-out and shorts among the cell pins, as in r10, so
the next change to the flow is one that gives M2 more room in the logic area
at global routing, judged by the first iteration's count and time.
