=================================================
r10: spread placement, and the first detailed route
=================================================

Commits 2ee1268 (flow and flow SDC) on the frozen RTL of 8b2a9d6, run from an
empty build folder: ``make groute THREADS=8``, then ``make route
ROUTE_THREADS=10``. Func mode at SS with scan flops, clock gates, 5% derate and
38 ps of uncertainty; hold at FF.

Cause and fix
=============

r09's detailed routing crawled through the centre of the logic area, where the
guides used up to 94% of a tile's M3 while the west columns stood at 20 to
50%, and it was stopped at 70% of its first iteration. Two changes went into
this run. The placement density went from 0.62 to 0.52, near the 46% that the
cells and taps fill of the core beside the macros, so that the placer spreads
the logic rather than packing it. The global router keeps more of M2 (0.40)
and M3 (0.35) back for pin access and less of M5 and M6 (0.15), so that longer
connections climb (``flow/fastroute.tcl``). The flow SDC also bounds the test
inputs' paths into cfg_clk registers at eight mclk periods, as it already did
into mclk registers, because the one-period bound between the clocks had made
the tree's repair buffer the ``scan_en`` tree.

Placement and tree
==================

.. code-block:: text

   repair_timing after repair_design (3_4):   -8.634 ps -> +3.182 ps, 0 violating endpoints
   scripts/report_placed.tcl on the placed database:
   standard cells 139953 (buffers 10954, flops 16876), taps 6257, macros 14
   cell area 18020 um2, macro area 3013 um2
   die 257.58 x 171.72 um, core 42396 um2, utilization 50.0% (cells, taps and macros)
   Vt mix: LVT 21.1%, RVT 71.6%, SLVT 7.2%

The tree met setup (+0.40 ps) and hold (+0.78 ps) on placement parasitics in
590 s. Hold repair found 7,706 endpoints, stopped at its cap with 4,462
buffers, and the four endpoints left were mended by one HB2 cell each.

Global routing
==============

The first pass left overflow, and the router's extra iterations removed it
(twelve iterations, 10 minutes in all). The usage moved up the stack as
intended:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   r09 demand
   M2        807308   501746      62.15%       545595
   M3       1185737   696604      58.75%       718331
   M4       1094659   530906      48.50%       456190
   M5       1210067   383953      31.73%       298540
   M6        821915   314439      38.26%       241385
   M7        230430     8540       3.71%         7822

The wire length grew to 1,713,760 um with the spread cells. On the guide map
(``make congestion``, usage against the tracks less a flat 0.25) the busiest
tile of the logic area is 93% (r09 94%) and of the macro region 75% (74%). The
west columns rose from 20 to 50% to 30 to 60%, but the centre stays at 80 to
93%, because the timing-driven placer keeps the pick logic of both channels
together.

Setup on global-route parasitics was -504 ps before ``repair_design`` and
-249.6 ps after it (r09 -239 ps), and the first repair round took it to
-0.19 ps in 1,165 s. With the round's cells placed and its nets routed it read
-101.0 ps, and the second round took that to +0.34 ps in 169 s. After the
second incremental route the stage ended at -22.1 ps and TNS -0.056 ns, against
-108.8 ps and -0.74 ns in r09, with hold at +5.0 ps.

Detailed routing
================

Detailed routing ran at 10 threads. The first iteration took 35 minutes (r09
was at 70% after 50 minutes at 12 threads) and left 60,620 violations, most of
them end-of-line keep-out and shorts on M2:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0    828      0    560      0
   EOL                  0      0   3385      0    669      0    634      0     72
   Metal Spacing      686      0   1547      0   3012      0   1691      0    202
   Recheck             26      0   7089      0   4665      0   1950      0    600
   Short                0      1   4524    181   1143     43   1606     68    350
   eolKeepOut           0      0  18303      0   2348      0   3193      0    322

The second and third iterations took 52 and 40 minutes and left 11,675 and
10,193 violations, spread over the logic area. The fourth, with the router's
heavier penalties on markers, took 21 minutes to 382, and the fifth to 9.
Routing ended with no violation after 2 h 35 min, with 1,418,016 um of wire and
1,904,826 vias, and the antenna check found none.

.. code-block:: text

   iteration     0        1        2       3     4    ...    last
   violations    60,620   11,675   10,193  382   9    2, 1   0
   minutes       35       52       40      21.5  4

The router's resident size reached 46.1 GB in the first iteration and peaked
at 47.8 GB in the second, on a machine of 47 GB. A 16 GB swap file on the
cache disk, set up by hand for this run and not part of the flow, took up to
6.8 GB and kept it alive, with the router still using its ten threads. The
memory follows the design, not the threads: r09 at 12 threads was at the same
size at the same point.

Fill, final report and GDS
==========================

``make final FIX_TIMING=0`` took the routed database to fill, extraction and
GDS in 803 s, without the timing ECO stage, which has not been run yet. The
flow's own final report, on extracted parasitics with the flow SDC (test inputs
free), gives:

.. code-block:: text

   wns max -100.70         tns max -8747.60       setup violation count 219
   hold violation count 3  (worst -1.54 ps, a scan shift path into a gated pool field)
   max slew violation count 319 (worst 347.55 ps against 320)
   mclk period_min = 1350.70 fmax = 740.36

   Startpoint: g_channel[1].u_channel.u_pick.write_credit_return$_SDFF_PP0_
   Endpoint: g_channel[1].u_channel.u_bank_pick.candidate_ready[28]$_SDFF_PP0_
    30   64.19   52.53   45.07 1321.86 ^ place20220/Y (BUFx10_ASAP7_75t_L)
                406.07  135.24 1457.10 ^ _189106_/A2 (AOI22x1_ASAP7_75t_R)
                                -100.70   slack (VIOLATED)

Setup lost about 80 ps from global routing to extraction. The worst paths end
at the bank pick's ready bits, as before, and the largest single step is a
buffer that drives 30 loads over 64 fF, whose far end sees 406 ps of slew and
135 ps of wire. The slew misses are of the same kind, on the pool entry fields'
output nets. These are what the timing ECO stage on the routed database
(``make fix``: repair on extracted parasitics, then routing only the changed
nets again) is for, and it is the next run.

Sign-off
========

``signoff run signoff/lodwar_mcs.toml -D flow=build/flow -j 6`` on the final
database, GDS and netlists, both modes at SS, TT and FF on extracted
parasitics:

.. code-block:: text

   PASS  size, equiv, bench, coverage, mutants, gatesim (24 of 24, both netlists, random starts)
   PASS  placement, macros, grid, lvs, drc, power, ir, parasitics, corners
   PASS  constrained, exceptions;  N/A antenna (no rules in the kit), frozen, rebuilt
   FAIL  slack        setup/func/SS: -0.1007 ns ... 219 of 34790 endpoints miss, by 8.748 ns in all
                      hold/func/FF: -0.000692 ns ... 3 of 34784 endpoints miss
                      removal/shift/SS: -0.046828 ns, mclk_rst_n to u_mclk_reset.sync_n[0]$_DFF_PN0_/RESETN
                      hold/shift/SS: -0.036636 ns, dfi1_init_complete to u_init_sync_1.first_stage$_DFF_P_/D
   FAIL  electrical   slew/func/SS: 319 pins over; worst _189526_/A2 0.4064 ns (at most 0.32)
   FAIL  clocks       slew/func/TT: 81.292 ps (at most 60) ... 39 of 16880 pins over
   OPEN  sdc          limits/shift (pending: the limits' 1.25 ns crossing bound in shift)
   FAIL  structure    dp1_tag_error constant, host_req_addr[4:0] and reg_wdata[31] unread
   FAIL  crossings    3 unlisted: u_reg_port.access_address[6] (cfg_clk) to _257779_ (mclk)
   FAIL  rtl          registers: 1 of 17108 ... differ: g_channel[0].u_datapath.dp_tag[27]
   ir: VDD 1.97%, VSS 1.46% at the workload's power

Three of the failures were the configuration's. The unread inputs and the
constant output are the function's (whole-line requests, no register field at
bit 31, error tags on channel 0 only) and are now listed under ``[[allow]]``.
The three unlisted crossings end at copies of ``u_reg_file.address[6:4]`` that
synthesis keeps under names of its own, with the named flops' D inputs, and
are listed as a qualified crossing of their own. The ``rtl`` difference comes
from the error-tag FIFO, whose error bit is written 1 in every entry, so
synthesis removed those eight flops; they are listed under ``[[retimed]]``.
``--only structure,crossings,rtl`` was run again with these entries and
passed all three; ``rtl`` proved all but 11 of 53,971 compare points, which
rest on 20,000 random cycles.

The rest are the design's and stand in ``signoff/pending``. Setup, hold at FF
and the slew misses are for the timing ECO stage. The shift-mode misses on the
reset and DFI init inputs come from the flow SDC, which takes the hold checks
off those inputs as asynchronous inputs of func, while in shift the tester
drives them as inputs of their clock, so no repair saw them. The clock slew
misses sit behind the pool entry fields' clock gates.

The whole run took 60.6 minutes at six jobs and ended ``SIGNOFF FAIL`` with
21 checks passed. Routing passed with no marker (the router's checker run
afresh took 60 minutes of it), as did goals (25.6 GB/s, 6 cycles). Power at
the workload is 118.1 mW, of which 89.1 mW is the macros' stated figures,
and utilization with repair and hold buffers is 52.6%. ``record`` has no row
in ``runs/signoff.csv`` yet, because the run was not made with ``--record``.

``make views FIX_TIMING=0`` then wrote the GDS, abstract LEF, netlist, SPEF,
and Liberty and SDC for each corner from this database, one corner a session.

Not run or not checked: the timing ECO stage, an ECO revision, and a routed
database with a signal wire on a reserved M7 track, so the new routed-wire
part of the M7 check has not yet been seen to fail.
