=================================================================
r14: a clean rebuild with wire estimates calibrated to extraction
=================================================================

Commit f7697b9 on the frozen RTL of 8b2a9d6, from an empty build folder on a
new machine, since no earlier database was left: ``make route THREADS=8
ROUTE_THREADS=10``, with the route stage started again at 14 threads once
global routing had ended (``make route THREADS=8 ROUTE_THREADS=14``). Func mode
at SS with scan flops, clock gates, 5% derate and 38 ps of uncertainty.

Cause and fix
=============

r10's stages up to global routing met setup on their own estimates (-22.1 ps
after the global-route repair), and extraction then read -100.7 ps. r13
measured why on r12's routed netlist: the platform's signal wire gives 1.20
times too little capacitance over all nets, and its estimates of every net read
the worst path at +17.5 ps where the SPEF read -114.5 ps. The timing ECO
stage could repair that gap only with a full reroute of three hours, which
then moved every path again (r12, r13).

This run moves the correction ahead of routing. ``flow/parasitics.tcl``, which
every stage from placement on reads, now raises the capacitance of M2 to M7 and
of the placement estimate by 1.25, and keeps the platform's M5 values for the
clock wires. With that capacitance r12's netlist still read its worst path 48 ps
better than extraction, so setup repair after the tree and after global
routing now aims 20 ps past zero (``SETUP_SLACK_MARGIN = 20``). The timing ECO
stage no longer routes every net again by default: ``mend`` swaps Vt on the
routed database, and ``fix`` runs ahead of it only with ``FIX_REROUTE=1``.

Placement and tree
==================

.. code-block:: text

   repair_timing after repair_design (3_4):   -148.3 ps -> -3.2 ps (r10: -8.6 -> +3.2)
   scripts/report_placed.tcl on the placed database:
   standard cells 142492 (buffers 13493, flops 16876), taps 6257, macros 14
   cell area 18280 um2, macro area 3013 um2
   die 257.58 x 171.72 um, core 42396 um2, utilization 50.7% (cells, taps and macros)
   Vt mix: LVT 22.5%, RVT 70.3%, SLVT 7.2%
   wns max -5.96        (func, SS, placement estimates, ideal clocks, after detailed placement)

After the tree, setup read -244.1 ps on placement estimates with propagated
clocks, and repair took it to +0.55 ps with 1,842 cells resized (1,689 of them
Vt swaps). Hold repair stopped at its cap with 4,539 buffers (r10: 4,462) and
left no endpoint below zero (+1.24 ps). The stage took 1,001 s. On the tree's
database: 149,544 standard cells, 19,278 um2, 53.0% utilization, SLVT 8.1%.

Global routing
==============

Global routing took 20 minutes (r10: 10) and ended with no overflow after 16
extra iterations, with 1,740,579 um of wire:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   r10 usage (%)
   M2        807012   506084      62.71%       62.15%
   M3       1185737   702354      59.23%       58.75%
   M4       1094659   539302      49.27%       48.50%
   M5       1210067   395418      32.68%       31.73%
   M6        821915   319504      38.87%       38.26%
   M7        230430    10899       4.73%        3.71%

The repairs on global-route parasitics had much more to do than r10's, since
they now see the raised capacitance:

.. code-block:: text

                                       r14          r10
   round 1, before repair_design       -622.2 ps    -504 ps
   round 1, before setup repair        -441.7 ps    -249.6 ps
   round 1, after setup repair           -1.1 ps      -0.19 ps
   round 2, cells placed, nets routed  -202.3 ps    -101.0 ps
   round 2, after setup repair          +20.0 ps     +0.34 ps
   end of stage                          +7.98 ps    -22.1 ps
   hold at the end of stage              +5.01 ps     +5.0 ps

The first round's setup repair resized 2,780 cells (2,045 Vt swaps), added
500 buffers and took 55 minutes, where r10's took 19. The whole stage took
7,787 s (2 h 10 min). The stage's database holds 151,282 standard cells, of
which 9.2% are SLVT (LVT 22.4%, RVT 68.4%), read by a short script that counts
the cells' masters.

Detailed routing: stopped after its first iteration
===================================================

Detailed routing was started at 14 threads, against r10's 10, to finish within
the working session. Its first iteration took 64 minutes (r10: 35) and left a
count like r10's:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 61049.        (r10: 60,620)
   [INFO DRT-0267] cpu time = 13:13:23, elapsed time = 01:03:58, memory = 42302.41 (MB), peak = 45341.20 (MB)
   Total wire length = 1443448 um.                         (r10 at its end: 1,418,016 um)
   Total number of vias = 1948233.

Four more threads did not make the iteration faster. For its last 20 minutes
a probe session of 6 GB ran beside it (below), the machine's 47 GB were full
and the router used up to 4 GB of swap. The remaining iterations took about
two hours in r10, so the run could not reach the final stage and sign-off in
this session, and it was stopped after the first iteration. No routed
database of this run exists, and setup and hold after routing are not
measured.

Placement estimates against global-route estimates
==================================================

The tree's stage met setup on placement estimates, and the first global route
read -441.7 ps after ``repair_design``. A probe session loaded the tree's
database with the flow SDC and ``flow/parasitics.tcl`` (WC corner) and read
both estimates on the same netlist:

.. code-block:: text

   placement estimate:      worst slack +3.82 ps, TNS 0
   global-route estimate:   worst slack -365.35 ps, TNS -50.87 ns, 664 endpoints

Over all nets the global route gives 1.11 to 1.29 times the placement
estimate's wire capacitance (same capacitance per micron in both), so the
routes are about a fifth longer than their Steiner trees:

.. code-block:: text

   pins per net   nets     global-route / placement wire capacitance
   2              90,885   1.28
   3              19,746   1.23
   4 to 5         23,172   1.19
   6 to 10        10,104   1.16
   11 to 30        5,722   1.11
   over 30           708   1.29

The average does not explain -365 ps. The two worst paths, from a pool
entry's bank field to a bank pick's ready bit, show two other causes. A few
nets on them are routed far longer than estimated, and their small drivers
then see hundreds of picoseconds of slew:

.. code-block:: text

   driver                        wire (placement)   wire (global route)   slew (global route)
   _221208_/Y   NOR2x1, 3 pins   12.01 fF           48.05 fF              786.7 ps
   _220312_/Y   AND5x1, 3 pins    9.76 fF           24.96 fF              415.9 ps
   place31326/Y BUFx2, 6 pins    10.60 fF           34.27 fF              255.3 ps

And the tree, built and repaired on placement estimates with the clock wire of
M5, reads later and wider on the global route, where the clock nets take the
layers' raised capacitance:

.. code-block:: text

   clock pin arrival (ps)   median   90%     max
   placement estimate       425.6    434.8   474.3
   global-route estimate    499.4    514.2   626.4

The worst path is launched at 549.7 ps and captured at 449.4 ps. The 293
clock pins that arrive after 540 ps on the global route sit on 39 clock nets.
The wires of most of them grow by 10 to 35%, and two nets behind one pool
entry's clock gate about double. On the latest pin's clock path every stage
takes 33 to 54 ps, except the leaf buffer behind one trunk net:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        5   51.1   33.7   40.1 1653.4 ^ clkbuf_7_31__f_mclk_regs/Y (BUFx12_ASAP7_75t_L)
       12   11.6   32.5  147.5 1800.9 ^ clkbuf_leaf_115_mclk_regs/Y (BUFx12_ASAP7_75t_L)

That net, ``clknet_7_31__leaf_mclk_regs``, joins a driver and five loads
within a band from y = 76 to 85 um (x from 71 to 127 um), and its guides reach
up to y = 132.8 um, a detour of about 50 um to the north, mostly on M4 and M5.
Its wire is 11.5 fF on the placement estimate and 45.9 fF on the global route.
It carries no non-default rule (364 nets of the tree have the tree's double
spacing, this one not), so its spacing does not explain the detour, and why
the router took it was not found. The guide map (``scripts/report_congestion.tcl``
on the probe's database, highest layer per 10 um tile) shows the tiles along
its pins at 37 to 85% and those of the detour at 60 to 91%, so the map does
not explain it either. The global-route
repair mended the paths behind such leaves by sizing and buffering the data
paths, which is where its 55 minutes went. Whether
extraction agrees with either estimate is not known until the routing is done.

Not run or not checked
======================

* Detailed routing, the timing ECO, the final stage, views and sign-off of
  this run. The stages up to global routing took 2 h 57 min from an empty
  build folder (synthesis 556 s, floorplan 138 s, placement 1,138 s, tree
  1,001 s, global routing 7,787 s).
* The 14-thread route was not compared with a 10-thread one on the same
  database, so the slower first iteration is not explained. Swap and the probe
  beside it may account for part of it.
* The probe read the WC corner with the flow SDC only, on the tree's
  database routed globally once, without the stage's repairs.

Next
====

Detailed routing of this global route at 10 threads, the timing ECO's Vt
swaps and the final stage, then the full sign-off run. Extraction will show
whether the calibrated estimates hold. The detoured trunk nets of the tree
are to be routed ahead of the signal nets, or given room, before the tree's
repair, so that the global route does not move clock arrival by 150 ps.
