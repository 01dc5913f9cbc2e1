=============================================
r18: global-route repair in three rounds
=============================================

The machine was replaced again and its build cache lost, so the flow was
rebuilt from an empty build folder at 8 threads, from commit 3c9d4b2 (RTL
8b2a9d6). Synthesis to the tree repeated r17's second form exactly: placed
setup +0.32 ps, 37 split buffers on 18 slow leaves in the tree stage, and
+12.75 ps setup and +1.24 ps hold after the tree (4,540 hold buffers, then
RSZ-0060 as in every run since r09). The tree stage took 874 s. r17's record
gives 66 split buffers for the same stage, while this run's log names 37
(``clkbuf_split_cts_0`` to ``_36``), with the same slack, so r17's count is
taken to be wrong.

Why
===

r17's second global route stopped in its first round with GRT-0116, because
incremental routing, started ahead of the repair, reroutes only the nets that
the repair changes and cannot move others aside. 3c9d4b2 ends each round with
``-allow_congestion``, meant to follow a round that leaves overflow with a
full global route, and adds a third round that repairs setup and hold only.

Global route
============

Pin access took 445 s and the first global route 989 s, with no overflow
after its extra iterations (M2 62.6%, M3 58.6%, M4 49.0% of the derated
capacity in use). Setup on that route read -361.7 ps. The worst path crosses
net27296, whose BUFx6f driver stands at x = 154.9 um while 32 of its 33 loads
sit in a 12 by 3 um cluster at x = 77 to 89 um. The global route gives it
281.6 um of wire (87.2 um on M2, 127.1 um on M3), 64 fF, and 765 ps of slew at
the far loads:

.. code-block:: text

    33   64.0   32.7   34.1  982.4 v place27297/Y (BUFx6f_ASAP7_75t_L)
               765.3  255.3 1237.7 v _218609_/B2 (AO32x1_ASAP7_75t_R)
     1   10.0  126.2  232.0 1469.7 v _218609_/Y (AO32x1_ASAP7_75t_R)

Placement estimates a Steiner tree of about 100 um on the mean wire, so the
tree stage did not see this. The stage's ``repair_design`` found 189 such
slew violations and buffered them.

The three rounds, each read on a fresh ``estimate_parasitics -global_routing``:

.. list-table::
   :header-rows: 1

   * - round
     - setup at start (ps)
     - clock leaves split
     - repair
     - setup at end of repair (ps)
     - time of the setup repair
   * - 1
     - -361.67
     - 28 leaves, 29 buffers
     - 355 slew buffers; setup 439 buffers, 2,206 resized (1,565 Vt)
     - +11.98
     - 2,637 s
   * - 2
     - -210.79
     - 17 leaves, 7 buffers
     - 46 slew buffers; setup 43 buffers, 1,451 resized (1,317 Vt); 84 hold buffers
     - -17.46
     - 1,659 s
   * - 3
     - -126.41
     - none
     - setup 16 buffers, 68 resized (47 Vt)
     - +20.08
     - 114 s

After the third round's legalization (at most 0.7 um of movement) and its
incremental route, setup read **+19.23 ps** (TNS 0) and hold +5.01 ps. Rounds
one and two lost 220 to 240 ps between the end of the repair and the next
round's first reading, while legalization moved no cell more than 1.4 um. So
the repair judges the nets it changes on parasitics that the incremental
route then changes, and only a round with few changes (the third) keeps its
result. The whole stage took 7,470 s, of which 5,880 s were the project's
repair rounds.

Each incremental route ended with a warning, and the overflow test of
3c9d4b2 never fired:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The global router writes no congestion report for an incremental route, so a
test on that file cannot see overflow. The route guides therefore carry some
overflow, of a size that the router did not print. The project's usage map
(``make congestion``, 10 um tiles, highest layer) reads 94% in the busiest
logic tile and 78% in the macro region, so no tile is over its tracks at that
scale, and detailed routing was started on these guides.

The clock tree on the global route (SS, the flow's parasitics) has 33 of
17,084 clock pins over 45 ps in 17 leaves, worst 64.9 ps at
``g_channel[1].u_channel.u_pool.g_fields[47].row[12]``, where r17's first form
read 233.9 ps and r15 had 33 leaves with pins up to 208.6 ps.

Detailed routing
================

Detailed routing ran at 14 threads on these guides and ended with no
violation after 3 h 21 min (41.6 CPU hours, peak 47.8 GB with up to 6 GB in
the swap file). It tracked r15, which routed r14's guides without overflow:

.. code-block:: text

   iteration           0        1        2        3      4     5, 6    7
   violations          60,883   12,169   10,691   511    17    5, 5    0
   minutes             41.7     63.6     48.2     29.0   about 10 for 4 to 7
   r15 violations      61,049   11,860   10,333   411    35    7, 7    0
   r15 minutes         81       122      96       61     8.5   1.6     2.2   (10 threads, old machine)

   [INFO DRT-0267] cpu time = 41:38:13, elapsed time = 03:21:28, memory = 41118.40 (MB), peak = 47809.29 (MB)
   Total wire length = 1433027 um.                           (r15: 1,439,883 um)
   Total number of vias = 1936346.                            (r15: 1,942,006)
   [INFO ANT-0002] Found 0 net violations.

So the overflow that the incremental routes left did not show in the
router's counts. The route stage, fill included, took 12,680 s.

Timing ECO stage and final
==========================

The later stages ran with ``FLOW_KEEP=groute``, because 31b6f5b had changed
the global-route script after this global route was built. The timing ECO
stage (``mend``, Vt swaps only) read the routed database on its own extraction
at both corners:

.. code-block:: text

   Fix: before repair
   worst slack max 33.96
   worst slack min -6.52
   Vt slew round 2: 17 pins over
   Vt slew: 17 pins left over
   Vt hold round 1: 95 endpoints below 5 ps
   Vt hold round 2: 5 endpoints below 5 ps
   Vt hold: 1 endpoints left below 0 ps
   Fix: 103 cells added, moved or resized

The final stage (1,048 s) then reported setup at +33.96 ps and hold at
-1.81 ps, with 151,271 standard cells (9.3% SLVT, no flop in SLVT, clock
gates and tree in LVT) and 0.149 W. ``make check-final`` passed the layer,
pin, macro, M7 and Vt checks. Setup gained 14.7 ps from the global route to
extraction, where r14 and r15 gained 16.

.. image:: final_r18.png

Sign-off
========

``signoff run signoff/lodwar_mcs.toml -D flow=build/flow -j 10 --record`` was
started on the final database at the end of the session. Its groups that
ended before the landing:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 108 s
   PASS  structure    7 of 7 items passed, 123 s
   PASS  placement    4 of 4 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 339 s
   PASS  bench        16 of 16 items passed, 404 s
   PASS  coverage     3 of 3 items passed, 412 s
   PASS  grid         7 of 7 items passed, 431 s

In mode shift its timing reports read setup and hold met at SS and TT, and 17
pins over the 320 ps slew limit at SS, 15 of them loads of net31447:

.. code-block:: text

   place31447/A                            0.320000    0.603787   -0.283787 (VIOLATED)
   _219335_/B                              0.320000    0.602503   -0.282503 (VIOLATED)
   ...
   _147156_/A1                             0.320000    0.346597   -0.026597 (VIOLATED)

In mode func at SS, sign-off's setup report reads its worst slack at
+34.0 ps with no violation, and hold at SS +13.2 ps; the same 17 pins break
the slew limit. Hold at FF reads +5.1 ps, and the slack group passed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1729 s
   PASS  lvs          7 of 7 items passed, 1767 s
   PASS  macros       11 of 11 items passed, 1777 s
   PASS  crossings    12 of 12 items passed, 1931 s
   PASS  power        4 of 4 items passed, 2042 s
   PASS  drc          3 of 3 items passed, 2320 s
   OPEN  electrical   7 of 13 items passed, 2362 s
   PASS  parasitics   3 of 3 items passed, 2371 s
   PASS  slack        45 of 45 items passed, 2379 s
   PASS  corners      11 of 11 items passed, 2381 s
   PASS  mutants      2 of 2 items passed, 2444 s

r16 read the same net at 335.7 ps after its Vt swaps. The global-route repair
kept 10% below the limit on the global route, so the global route
underestimates this net by nearly a factor of two. ``make scan-shift`` passed
on the final netlist (8 chains, 16,864 flops, 512 bits each, 183 s).

The run stopped with the session before its clocks, sdc and ir groups ended.
They ran again on the same final database in the next session, with
``--only clocks,sdc,ir -j 4`` in a folder of their own:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2316 s
   FAIL  clocks       16 of 18 items passed, 3385 s
           fail pending/slew/func/TT: nothing fails under the pending row lodwar_mcs:clocks:slew/func/TT: remove the row
           fail pending/slew/shift/TT: nothing fails under the pending row lodwar_mcs:clocks:slew/shift/TT: remove the row
   OPEN  sdc          22 of 23 items passed, 3387 s
           fail limits/shift: set_max_delay: 10 (at most 1.25) [open: ...]

Clock slew at TT now reads 40.1 ps at worst (``g_fields[47].row[12]``), with
none of 16,880 clock pins over the 60 ps limit, where r15 and r16 had 52 pins
up to 194.5 ps. The tree stage's leaf buffers and splits are the change, so
the two pending rows went. Port skew reads 21.3 ps at SS on the mclk port
registers (limit 62.5 ps), and static IR drop 1.97% on VDD and 1.46% on VSS.
The sdc group stays open only on the ``scan_en`` shift bound.

Net31447's wire, read from the routed database: 204 um of wire with 234 vias
for 17 loads, 15 of them in a cluster about 50 um east of the driver. The
extracted path resistance from the driver to those loads is 6.7 to 8.0 kohm,
about three times what the platform's M2 and M3 resistance gives for the
Manhattan distance, so the detailed router's detour through the pool area,
not the layer's resistance, sets the slew.

Fix for the next run
====================

* Each round now ends its incremental route without ``-allow_congestion``,
  so the router stops with GRT-0116 where overflow remains. The stage catches
  that error and routes every net again, and that full route stops the stage
  if overflow remains. This path has not run yet, because it needs a round
  that overflows.

Not run or not checked
======================

* The overflow that GRT-0115 reports, in gcells, was not measured.
* The 17 pins that stay over the slew limit and the hold endpoint left
  below zero were not named in the stage's log; sign-off's reports name them.
* Whether fewer, larger rounds or a smaller setup margin (20 ps here) would
  reach the same end in less time was not tried.
