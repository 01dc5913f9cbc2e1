==================================================
r20: rebuild with a slew round before routing
==================================================

The machine was replaced again and its build cache lost, so the flow was
rebuilt from an empty build folder at 8 threads from commit 7ad138b (RTL
8b2a9d6). CI ran first on the same checkout with an empty HOME, and its
placement was the rebuild's.

CI and the stages up to global routing
======================================

CI passed its seven steps in 1,292 s on the idle machine, with each step
timed by ``.ci/run``:

.. code-block:: text

   ok    xcheck (3 s)
   ok    xcheck-fault (4 s)
   ok    flow-place (1037 s)
   ok    signoff-early (138 s)
   ok    check-floorplan (16 s)
   ok    check-floorplan-faults (94 s)
   ok    signoff-function (1292 s since the start)
   ci: 7 passed, 0 failed, 1292 s

The function sign-off (lock, design, bench, coverage, mutants at 4 jobs)
ended at 908 s beside the flow, so the flow steps set the time: synthesis
308 s, floorplan 72 s and placement 657 s.

Synthesis to the tree repeated r18 exactly: placed setup +0.32 ps, 4,540 hold
buffers and RSZ-0060 after the tree, and +12.75 ps setup and +1.24 ps hold
after it. The first global route read -361.67 ps, as in r18, and the first
repair round inserted the same 439 setup buffers and resized the same 2,206
cells. This machine is about twice as fast: the tree stage took 524 s (r18:
874 s) and that round's setup repair 1,310 s (r18: 2,637 s).

Global-route rounds
===================

The first round's incremental route now ended with GRT-0116, which 31b6f5b
catches, and this is the first run of that path:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Global-route repair: round 1 ended with overflow, routing every net again
   Global-route repair, round 2
   worst slack max -235.47

The full global route that follows printed nothing and wrote no congestion
report, so whether it routed every net again, or returned at once, is not
known. The incremental routes of rounds two and three ended without GRT-0116,
so the router saw no overflow at the end of the stage.

.. list-table::
   :header-rows: 1

   * - round
     - setup at start (ps)
     - repair
     - r18 at start (ps)
   * - 1
     - -361.67
     - 189 slew violations; setup 439 buffers, 2,206 resized (1,565 Vt); 8 hold buffers
     - -361.67
   * - 2
     - -235.47
     - 93 slew violations; setup 128 buffers, 1,108 resized (786 Vt); 1 hold buffer
     - -210.79
   * - 3
     - -76.29
     - setup 9 buffers, 64 resized (44 Vt); 3 hold buffers
     - -126.41

The stage ended at +17.69 ps setup (TNS 0) and +5.01 ps hold (r18: +19.23 and
+5.01) after 3,895 s (r18: 7,470 s). ``make congestion`` reads 93% in the
busiest 10 um tile and 78% in the macro region (r18: 94% and 78%).

Slew on the final global route
==============================

A probe session read the final global route with both corners loaded. It
listed nets whose worst load is over the slew limit, which the third round,
with setup and hold repair only, had left:

.. code-block:: text

   net33910   spread 70.6 um, 11 loads, 451.0 ps at _164565_/A
   net31445   spread 73.0 um, 18 loads, 387.7 ps at _219261_/B
   net34324   spread 59.2 um, 11 loads, 356.9 ps at _148918_/A1
   net30507   spread 76.3 um,  4 loads, 353.6 ps at _165129_/A1
   net29918   spread 88.3 um,  8 loads, 336.4 ps at _243893_/B
   net32627   spread 73.1 um, 13 loads, 330.9 ps at _148758_/B

r18's net31447, whose loads broke the limit at up to 604 ps after routing,
reads 143.4 ps here, and 154.0 ps at the tree on placement estimates. Its
detour happens in detailed routing, and no estimate before it sees it.

So the route stage now starts with one more round (``flow/pre_route.tcl``,
the stage's PRE_DETAIL_ROUTE_TCL): ``repair_design`` with the stage's 10%
margins, the capped setup and hold repair, legalization and an incremental
route. On this global route:

.. code-block:: text

   Route: before the slew repair, 38 pins over the slew limit
   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0038] Inserted 15 buffers in 11 nets.
   Route: after the slew repair, 0 pins over the slew limit
   worst slack max 17.90
   worst slack min 5.01
   tns max 0.00

The incremental route ended without GRT-0116.

Detailed routing
================

Detailed routing ran at 14 threads on these guides and ended with no
violation after 1 h 33 min (19.7 CPU hours, peak 47.8 GB with up to 12 GB in
the swap file). The whole route stage, with the slew round and fill, took
6,019 s (r18: 12,680 s).

.. code-block:: text

   iteration      0       1       2      3     4    5    6    7
   violations     60,354  11,982  10,192 329   26   2    2    0
   minutes        20.3    30.0    25.5   12.7  2.2  1.1  0.0  1.0

   Total wire length = 1432551 um.                           (r18: 1,433,027 um)

Timing ECO stage
================

``make mend MEND_ROUTE=repeaters`` read the routed database on fresh
extraction at both corners. No data net had a pin over the slew limit, so
the far-load step placed no repeater and nothing was routed, and the stage
did what ``MEND_ROUTE=vt`` does:

.. code-block:: text

   Fix: before repair
   worst slack max 35.92
   worst slack min -6.80
   Far loads: 0 data nets with a pin over the slew limit
   [INFO RSZ-0098] No setup violations found
   Vt slew round 1: 0 pins over
   Vt hold round 1: 114 endpoints below 5 ps
   Vt hold round 2: 2 endpoints below 5 ps
   Fix: 114 cells added, moved or resized
   Fix: 0 nets to route
   Fix: after repair
   worst slack max 35.91
   worst slack min -2.10

r19's stage on r18's database left 17 pins over the slew limit, 15 of them on
net31447. So the slew round ahead of detailed routing, together with this
route, leaves none, and the kept-wire routing of the repeaters, with the
non-default rule of the kept clock nets now cleared (5442982), did not have
to run. The 114 cells are Vt changes, which keep every cell's layout. The
stage took 438 s.

Final stage and the project's own checks
========================================

``make final MEND_ROUTE=repeaters`` (522 s) wrote fill, extraction and GDS:
setup +35.91 ps with TNS 0, 0.149 W, IR drop 1.82% and 1.36% in the flow's
own report, and a standard-cell area of 22,752 um2 at 54% of the core.
``make check-final`` passed every item: 13,461 SLVT cells (8.9%), 34,057 LVT
and 104,088 RVT, no flip-flop in SLVT, and eight chains with 16,864 scan
flip-flops. ``make scan-shift`` printed SCAN PASS in 84 s. ``make
port-clocks`` was started and its log was not read before the machine was
shut down.

Sign-off
========

The whole ``signoff run signoff/lodwar_mcs.toml -j 12 --record`` started on
this database, and the machine was shut down before its verdict. Of the
groups it printed, lock, design, placement, size, structure, grid, equiv,
bench, coverage, crossings, lvs (349 s), gatesim, macros, power, parasitics,
slack (45 of 45 items) and corners passed, and antenna, rebuilt and frozen
were N/A. electrical failed only because the six pending slew rows of r19 were
still listed: sign-off reported that nothing fails under them and that they
should be removed. They were removed from signoff/pending. drc, clocks, sdc,
ir, routing and mutants had not reported, and runs/signoff.csv was not renewed
by this run.

Not run or not checked
======================

- The verdict of the full sign-off, and the groups named above that had not
  reported. The next rebuild runs them.
- ``make port-clocks`` on this database (log not read).
- Routing among kept wires with the non-default rules cleared (5442982): no
  net needed it.
- The ECO revision: ``make eco`` was not started on this database.
- Whether the full global route after GRT-0116 in round 1 routed every net.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - r18 / r19
     - r20
   * - setup, flow extraction, after the timing ECO stage
     - +34.0 ps
     - +35.91 ps
   * - pins over the slew limit after routing
     - 17 (15 on net31447)
     - 0
   * - global-route stage
     - 7,470 s
     - 3,895 s
   * - route stage
     - 12,680 s
     - 6,019 s
   * - wire length
     - 1,433,027 um
     - 1,432,551 um
