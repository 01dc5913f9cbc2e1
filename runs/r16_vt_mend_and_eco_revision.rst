==========================================================
r16: hold and slew by Vt swaps, and the first ECO revision
==========================================================

The flow of commit b11e40b on the frozen RTL of 8b2a9d6, in r15's build folder. The
runs were made on an earlier commit of the same flow files, lost with its
machine before it landed; b11e40b holds those files unchanged.
``make mend`` ran on r15's routed database, then ``make final THREADS=8``,
then ``make eco ROUTE_THREADS=9`` on the new final database, beside the full
sign-off run of the base.

Why
===

r15's full sign-off run failed hold by 3.5 ps at one macro input at FF and
slew at 34 pins, and the timing ECO stage's round on the routed database
swapped Vt for setup only. Buffers would need routing among the kept wires,
which stalled in r11 and r12. A change of Vt keeps every cell's layout, so it
needs no routing at all.

Timing ECO stage: Vt swaps for slew and hold
============================================

``flow/vt_swaps.tcl`` adds two repairs to the stage's Vt round. A driver of a
pin over the slew limit takes the SL flavour. For each endpoint under the
hold margin (5 ps), the cells of its worst early path take the next slower
flavour, from the launch side on, as long as the block's worst setup slack
and the cell's own stay at 20 ps or more. Clock tree cells and clock gates are
left alone.

.. code-block:: text

   Fix: before repair
   worst slack max 24.14
   worst slack min -3.47
   Vt slew round 1: 34 pins over
   Vt slew: place35247 to BUFx5_ASAP7_75t_SL for g_channel[0].u_channel.u_pool.g_fields[24].u_gate.u_icg/SE
   Vt slew round 2: 11 pins over
   Vt hold round 1: 82 endpoints below 5 ps
   Vt hold: u_write_data.wb_write\[0\]$_SDFF_PP0_ to SDFHx1_ASAP7_75t_R for
            g_channel[0].u_datapath.g_buffer[0].u_sram.u_macro/wen_in, hold slack 7.60 ps, worst setup 24.14 ps
   Vt hold round 2: 2 endpoints below 5 ps
   Vt hold: 0 endpoints left below 0 ps
   Fix: 88 cells added, moved or resized
   Fix: 0 nets to route
   Fix: after repair
   worst slack max 24.14
   worst slack min 2.46

Four drivers and 84 cells on hold paths changed flavour, most of them
launching scan flops (SDFHx1 from L to R, 7 to 11 ps later at FF). The stage
took 1,211 s, of which the two extractions took most. The 11 pins still over
the slew limit are loads of one net, net31447: its driver, already an SL
BUFx5, sits beside two of its loads and 15 others stand about 50 um east, so
the wire sets the slew and only a repeater can help.

A first trial of the hold repair, which checked only the setup slack at the
swapped cell's output, ended with the block's worst setup slack at
-1,778 ps. It was not traced. The repair now also reads the block's worst
setup slack after every swap and undoes a swap that takes it under the
floor; in the stage's run no swap came near it (every swap left 24.14 ps).

Final stage and sign-off of the base
====================================

``make final THREADS=8`` took 1,144 s. Its report read setup at +24.14 ps,
11 pins over the slew limit and one hold miss of 0.02 ps at FF, at a write
buffer macro's read address (``g_buffer[2]`` ``raddr_in[0]``), whose cells
were already RVT. Its clock leaf, ``clknet_leaf_513_mclk_regs``, carries
58.5 fF with the macro's clock pin. ``signoff run -j 6 --record`` on the new
GDS took 5,439 s, beside the ECO revision's first routing attempt:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 2533 s
           fail slew/func/SS: 11 pins over; worst place31447/A 0.3357 ns (at most 0.32)
           fail slew/func/TT: 7 pins over; worst place31447/A 0.33 ns (at most 0.32)
           fail slew/func/FF: 10 pins over; worst place31447/A 0.3356 ns (at most 0.32)
   FAIL  slack        45 of 47 items passed, 2592 s
           fail pending/hold/func/FF: nothing fails under the pending row lodwar_mcs:slack:hold/func/FF: remove the row
           fail pending/hold/shift/FF: nothing fails under the pending row lodwar_mcs:slack:hold/shift/FF: remove the row
   OPEN  clocks       14 of 16 items passed, 4410 s
           fail slew/func/TT: 194.51 ps (at most 60), g_channel[1].u_channel.u_pool.g_fields[47].bank[1]$_DFF_P_/CLK;
                52 of 16880 pins over
   OPEN  sdc          22 of 23 items passed, 4411 s
   figures: ... power_mw=118.48 period_ns=1.25 setup_slack_ns=0.02414 hold_slack_ns=0.005012 ...
   SIGNOFF FAIL lodwar_mcs (not signed off): 24 passed; failed: slack; open: clocks, electrical, sdc

Hold now passes in every mode and corner, at +5.0 ps, so the only failure is
the two pending rows that nothing fails under; with them removed the slack
group passes and the base's verdict is open on clock slew, data slew and the
``scan_en`` shift bound. Every other check passes as on r15, with IR drop at
1.97% on VDD and 1.46% on VSS.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r15
     - r16
   * - setup, worst (ps)
     - +24.1
     - +24.1
   * - hold, worst (ps)
     - -3.5 (1 endpoint at FF)
     - +5.0
   * - pins over the slew limit at SS, TT, FF
     - 34, 10, 11
     - 11, 7, 10
   * - clock pins over 60 ps at TT
     - 52
     - 52
   * - verdict
     - FAIL (slack, electrical, record)
     - FAIL on two stale pending rows; OPEN on clocks, electrical, sdc

On the same final database ``make check-final`` passes with the Vt rule as
the plan now states it (75 launching flops in RVT, no flop in SLVT, clock
gates and tree in LVT, SLVT 9.2%), ``make scan-shift`` passes (512 bits
through each of the eight chains, 177 s), and ``make views`` wrote the GDS,
abstract LEF, netlist, SPEF, and Liberty and SDC of each corner. The clock
tree did not change, so r15's port-register clock figures stand.

ECO revision
============

The revision's budgets (host 680 ps, DFI 625 ps, channel 1's data-path bus
at 560 ps on the east half of the south edge) were first read on r15's routed
database in a probe session: with the 320 nets of the moved ``dp1_*`` ports
estimated and every other net on the flow's extraction, no setup path failed
(mclk +24.14 ps, TNS 0), and hold stood as in the base. The revision therefore
needs no new cell, so ``eco/eco.tcl`` now repairs by Vt swaps alone
(``ECO_REPAIR=vt``) and routes only the nets that it takes up
(``ECO_ROUTE=changed``). The earlier repair with buffers and moves, and the
full reroute that went with it, stay behind ``ECO_REPAIR=moves`` and
``ECO_ROUTE=all``.

``make eco ROUTE_THREADS=9`` on r16's final database:

.. code-block:: text

   Pins:  290 dp1_wr_data*             south  184.84 to  242.73 um
   Pins:   30 dp1_tag_valid            south  242.73 to  255.42 um
   ECO: 2178 clock nets and 2674 clock cells set dont_touch
   Parasitics: build/eco/start.spef, 320 nets without wires estimated
   tns max 0.00
   tns min 0.00
   [INFO RSZ-0098] No setup violations found
   Vt slew round 1: 11 pins over
   Vt hold round 1: 2 endpoints below 5 ps
   Vt hold: 0 endpoints left below 0 ps
   ECO: touched cells 0 (0 added, 0 removed, 0 resized, 0 moved) of 151282 standard cells, 0.00%

So the revision meets setup and hold at both corners on extraction and
estimates with no cell touched; the 11 slew misses are the base's. The
resumed runs below overwrote the stage's log, and the lines above were read
from it before that.

Routing the moved nets among the kept wires went wrong three ways:

1. The 320 nets kept the base's route guides, which lead to the old pins on
   the east edge, so no global route was made for them. The run was stopped
   in pin access. Nets taken up now lose their guides first.
2. Resumed from the repaired database (``ECO_RESUME=1``), the router stopped
   at the end of its first iteration, 41 minutes in, with DRT-1231 at a pin
   of a cell whose nets had kept their wires, in channel 0, far from the moved
   nets:

   .. code-block:: text

      [ERROR DRT-1231] Pin g_channel\[0\].u_channel.u_open_rows.g_row\[22\].row\[0\]$_DFF_P_/SE does not have access point
          Completing 50% with 918 violations.
      Error: eco.tcl, 313 DRT-1231

   The stage now takes up the signal nets of such a cell and routes again, at
   most four times, and ``ECO_ACCESS_PINS`` names pins that an earlier attempt
   stopped at.
3. With that cell's four nets taken up, the next attempt stopped at another
   flop's scan enable in channel 0, 30 minutes in:

   .. code-block:: text

      [ERROR DRT-1231] Pin g_channel\[0\].u_channel.u_timing.g_bank\[8\].u_column.count\[0\]$_SDFF_PP0_/SE does not have access point
          Completing 60% with 1713 violations.

   One of the four nets was the first flop's scan-enable net, which reaches
   many other flops, so taking up a whole cell can move the stop rather than
   remove it. Whether the second stop is on that net was not checked.

The third attempt did not stop. Its first iteration took 46 minutes (peak
47.5 GB) and left 5,135 violations, shorts on M3 to M6 where the 320 new
wires, 24,085 um in all, cross kept wires, and metal spacing on M1 and M2,
the pattern that stalled r11 and r12:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5135.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     51      0    326      0     42      0     42      0
   Metal Spacing      595   1000      0     77      0     51      0     16      0     37      0      0
   Short                0    112     14    262      5    366     31    574      1    470      2     10
   eolKeepOut           0     60      0    177      0    234      0     87      0    141      0      0
   Total wire length = 1463968 um.

The run was stopped two minutes into the second iteration, so that the work
could land within the session; it wrote no routed database.

Not run or not checked
======================

* The ECO revision's routed database, GDS, views and sign-off.
* The base's clock leaves and the one slow data net, which need new cells and
  therefore routing.
* Which nets the ECO router's markers touch: the router writes its report
  only after its fifth iteration.
* The cause of the first trial's setup figure of -1,778 ps in the hold repair.

Next
====

Routing a few hundred nets among 151,000 kept ones has now failed in three
runs (r11, r12, r16), on markers beside kept wires and on pins that lose their
access. Two ways remain. The revision can route every net again
(``ECO_ROUTE=all``), about six hours here, which the Vt repair makes safe
because no cell moves. Or the kept nets can be made special wires in a
scratch session, so that the router neither touches them nor needs access to
their pins, and only the moved nets are routed and spliced back. The base's
clock leaves are best split by the tree stage before routing, which needs a
rebuild from the tree on, about nine hours to GDS with the route stage's
present run time.
