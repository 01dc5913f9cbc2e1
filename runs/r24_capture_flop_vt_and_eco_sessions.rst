==================================================================================
r24: the capturing flop's Vt for the last hold miss, and the ECO in three sessions
==================================================================================

r23 left the base failing routing on two M1 spacing markers at the via that
its timing ECO stage had moved for an HB1xp67 delay cell, and the ECO
revision failing on 94 open nets, 5 slew pins and one hold endpoint. This run
mends the base's hold without touching a wire and splits the ECO into three
sessions, with a repair on the revision's new global route.

The base kept r22's stages up to detailed routing (RTL aa5cc1b). ``mend`` and
``final`` ran again at 4 threads on 127b00c.

Base: the capturing flop takes RVT
==================================

The via markers were a notch. The moved via's M1 box reached 11 nm below the
HB1xp67's Y bar and stood 15 nm from the pin's vertical bar, under the 18 nm
spacing rule. The landing rule only held the via clear of other pins and
obstructions. It now holds it clear of the same pin's bars that it does not
touch, and no shift within 30 nm then fits HB1xp67 there, so the delay cell
is rejected.

The hold repair by Vt now tries the capturing register last. SDFHx1's SI hold
time at FF is 6.8 ps in LVT and 0.8 ps in RVT, so a slower flop gains about
6 ps:

.. code-block:: text

   Vt hold: scan_in_buffer_7 to BUFx2_ASAP7_75t_R for u_reg_port.reg_rdata[0]$_SDFFE_PP0P_/SI, hold slack -0.22 ps
   Vt hold: u_reg_port.reg_rdata\[0\]$_SDFFE_PP0P_ to SDFHx1_ASAP7_75t_R for u_reg_port.reg_rdata[0]$_SDFFE_PP0P_/SI, hold slack 0.73 ps
   Vt hold: 0 endpoints left below 0 ps
   Delay cell hold: 1 endpoints below 5 ps
   Delay cell hold: 0 buffers swapped, 0 endpoints left below 0 ps
   Fix: 76 cells added, moved or resized
   Fix: 0 nets to route again

Every own check passed (xcheck, check-floorplan, check-final, scan-shift,
check_views), and the full sign-off at 5 jobs, beside the revision's routing,
gave:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1891 s
         hold/func/FF 0.000788 ns, scan_in[7] to u_reg_port.reg_rdata[0]$_SDFFE_PP0P_/SI
         setup/func/SS 0.029741 ns
   PASS  electrical   13 of 13 items passed (worst slew 287.3 ps, limit 320)
   PASS  drc          3 of 3 items passed, 2735 s
   PASS  routing      6 of 6 items passed, 3830 s
   OPEN  sdc          22 of 23 items passed
   SIGNOFF OPEN lodwar_mcs (not signed off): 27 passed; open: sdc

The hold margin on that endpoint is 0.79 ps, against 5.0 ps with r23's delay
cell.

A crash in the setup repair by Vt
=================================

``repair_timing -setup -sequence vt_swap`` crashed at its first swap on a
routed database read in a fresh session, while ``replace_cell`` from Tcl on
the same database did not:

.. code-block:: text

   0# ... 2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
   4# odb::dbInst::swapMaster(odb::dbMaster*)
   5# rsz::BaseMove::replaceCell(...)  6# rsz::VTSwapSpeedMove::doMove(...)

The base's timing ECO stage had never hit it, because its setup had no
endpoint under the margin. ``repair_setup_by_vt`` in ``flow/vt_swaps.tcl``
makes the same swaps with ``replace_cell``, from the endpoint back, and keeps
a swap only where the endpoint gains and hold at the cell's output stays above
the reserve. It serves the base's stage, the ECO's repair and its finish.

ECO in three sessions
=====================

``eco/eco.tcl`` moves the pins and repairs on the base's extraction,
``eco/route.tcl`` routes, and ``eco/finish.tcl`` repairs on the routed wires.
The finish session loads no routing settings and stops if a net has no
wires, since r23's repair in the routing session had taken up 94 nets.

The finish session was first tried on r23's routed revision (a copy, 4
threads). It kept every wire and wrote its database, and showed that Vt swaps
cannot mend slew on those wires:

.. code-block:: text

   Vt setup round 1: 16 endpoints below 5 ps
   Vt setup round 2: 0 endpoints below 5 ps
   Vt slew round 1: 28 pins over
   Vt slew: 19 pins left over
   Vt hold round 1: 125 endpoints below 5 ps
   Vt hold: 0 endpoints left below 0 ps
   ECO: touched cells 151 (0 added, 0 removed, 151 resized, 0 moved)

So the routing session now repairs the new global route before detailed
routing, as the base's flow does after its own. Three attempts stopped before
detailed routing and were started again:

- ``repair_design`` refused a buffer before a register's scan enable, which
  the session had set dont_touch to keep the leaves' loads (RSZ-3006). The
  registers' masters are now barred instead.
- The same at a clock gate's enable pin. Macros and clock gates lose
  dont_touch for the repair, and their masters are barred.
- The cell count stopped at a clock gate whose enable took a buffered net.
  Only a change at a clock net now stops it.

The revision was then made again from r24's base. On the new global route,
before and after its repair (SS setup, FF hold, the flow's estimates):

.. list-table::
   :header-rows: 1

   * - global route
     - setup WNS
     - setup TNS
     - hold WNS
   * - before repair
     - -70.85 ps
     - -3,679 ps
     - -10.12 ps
   * - after repair
     - -26.55 ps
     - -297 ps
     - +8.02 ps

``repair_design`` found 80 slew violations at a 20% margin, resized 8 cells and put 141
buffers on 74 nets; setup repair resized 48 cells (28 by Vt alone); hold repair put in 286
buffers for 317 endpoints. The count came to 508 touched cells (459 added, 1
removed, 48 resized), 0.33% of the base's 152,177.

Detailed routing started at 16:41 at 10 threads, beside the base's sign-off
(up to 28 GB of swap), and ended with no violation after 17 iterations in
2 h 37 min, 1,406,425 um of wire and 1,891,247 vias:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 56636.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 10918.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 9030.     (iteration 2)
   [INFO DRT-0199]   Number of violations = 0.        (iteration 17)
   [INFO DRT-0267] cpu time = 22:36:15, elapsed time = 02:36:34, peak = 47179.06 (MB)

The finish session, on the flow's extraction of the new wires:

.. code-block:: text

   Timing: ECO constraints, routed       setup +2.08 ps (SS), hold +0.38 ps (FF)
   Vt setup round 1: 1 endpoints below 5 ps
   Vt slew round 1: 0 pins over
   Vt hold round 1: 24 endpoints below 5 ps
   Vt hold: 0 endpoints left below 0 ps
   Delay cell hold: 0 buffers swapped, 0 endpoints left below 0 ps
   Timing: ECO constraints, routed and repaired   setup +6.89 ps, hold +0.77 ps
   ECO: touched cells 532 (459 added, 1 removed, 72 resized, 0 moved) of 152177 standard cells, 0.35%

eco-final took 718 s. eco-views wrote the revision's budgets (host 680 ps,
DFI 625 ps, dp1 560 ps) and check_views passed them; eco-check-final passed
with the dp1 pins on the south edge's east half and 7.5% SLVT.

ECO sign-off
============

The full sign-off of the revision ran at 10 jobs once the base's had ended
(48 min):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        45 of 45 items passed
         setup/func/SS 0.006892 ns, broadcast_pre_all to issue_entry[4]/D
         hold/func/FF 0.001363 ns, scan_in[7] to u_reg_port.reg_rdata[0]$_SDFFE_PP0P_/SI
   PASS  electrical   13 of 13 items passed (worst slew 285.2 ps)
   PASS  routing      6 of 6 items passed (0 of 153438 signal nets open)
   PASS  goals        3 of 3 items passed (eco_touched_pct 0.35485, at most 3)
   OPEN  sdc          22 of 23 items passed
   SIGNOFF OPEN lodwar_mcs_eco (not signed off): 28 passed; open: sdc

Sign-off counts 8 moved cells where the ECO's own count finds none; which
cells those are was not looked into.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - r23
     - r24
   * - base routing (sign-off)
     - 2 M1 spacing markers
     - pass
   * - base hold at FF (sign-off)
     - +5.0 ps
     - +0.79 ps
   * - base verdict
     - FAIL (routing)
     - OPEN (sdc, pending)
   * - revision's open nets (sign-off)
     - 94
     - 0
   * - revision's slew pins over 320 ps (sign-off)
     - 5
     - 0 (worst 285.2 ps)
   * - revision's setup at SS / hold at FF (sign-off)
     - pass / -0.085 ps
     - +6.9 ps / +1.36 ps
   * - revision's touched cells
     - 139 (0.09%)
     - 532 (0.35%)

Not run or not checked
======================

- ``make signoff`` did not run in one piece: the base's stages up to detailed
  routing are r22's, and the parts after them ran by hand in the same build
  folder. The three ECO attempts that stopped began from r23's base,
  the final one from r24's, on 64f39d3.
- The base's timing ECO stage kept ``repair_timing -setup -sequence vt_swap``
  in its first r24 run (0 moves, no crash); its second run, whose database
  was signed off, used ``repair_setup_by_vt``.
- CI was not run by hand on these commits.
