=====================================================
r19: repeaters for net31447, and the full sign-off
=====================================================

r18's database, in the same build folder on the same machine. The timing ECO
stage (``make mend``) ran three times on r18's routed database with
``FLOW_KEEP=groute``: twice with repeaters (commits 30a0469 and 9b874d3),
both stopped, and once more with Vt swaps alone, from the files of 7fac3c1,
which then went to the final stage and the full sign-off run below.

Why
===

r18's sign-off left 17 pins over the 320 ps slew limit, 15 of them loads of
net31447 at 578 to 604 ps. The net's BUFx5 driver stands at x = 75 um beside
two of its loads, and the other 15 sit about 50 um east. The routed wire is
204 um long with 234 vias, and the extracted resistance from the driver to the
far loads is 6.7 to 8.0 kohm. No Vt flavour of the driver can mend that, so a
repeater is needed, and the new cell's nets must be routed among the kept
wires.

The repeater rule
=================

``flow/far_loads.tcl`` takes each data net with a pin over the slew limit,
picks the slow loads more than 20 um from the driver, clusters them (a load
joins any cluster with a load within 10 um of it) and puts a BUFx6f at the
centre of each cluster. ``MEND_ROUTE=repeaters`` runs it in the timing ECO
stage, legalizes the new cells among the locked ones and routes the changed
nets and those of their row neighbours.

The first attempt inserted the repeaters after the Vt rounds, and the first
``insert_buffer`` stopped:

.. code-block:: text

   Vt slew: 17 pins left over
   Far loads: 2 data nets with a pin over the slew limit
   [ERROR EST-0104] inconsistent parasitics state

A probe session had inserted the same buffers straight after reading the
extracted parasitics without error, so the repeaters now go in ahead of the
Vt swaps. The second attempt placed three:

.. code-block:: text

   Far loads: 3 data nets with a pin over the slew limit
   Far loads: net30510, 2 loads moved to repeater_mend_042099 at (90.6, 20.9)
   Far loads: _083613_, 1 loads moved to repeater_mend_142100 at (99.0, 16.1)
   Far loads: net31447, 15 loads moved to repeater_mend_242101 at (126.5, 97.9)
   Vt slew round 1: 0 pins over
   Fix: 104 cells added, moved or resized
   Fix: 11 nets to route again

On the placement estimate of the new nets no pin was left over the limit.

Routing among the kept wires
============================

The 11 nets got 403 guides from a global route, and 151,870 nets kept their
wires and gave up their guides. Pin access took 8 min. The first iteration
of the router covered the whole die in 37 min 54 s at 12 threads, with a peak
of 47.8 GB and up to 13 GB of swap, and left 1,496 violations, almost all
metal spacing on M1 and M2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1496.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0      6      0      3      0      2      0      1
   EOL                  0      5      0      3      0      2      0      1      0      1      0
   Metal Spacing      655    629      0      5      0      4      0      0      0      1      0
   Recheck              0     14      0     14      0      2      0      1      0      0      0
   Short                0     35      2     33      0     25      0      3      0      7      0
   eolKeepOut           0     21      0      9      0      6      0      3      0      3      0

The count rose in steps as the iteration's workers crossed the die (556 at
30%, 889 at 60%, 1,228 at 80%), so the markers stand all over the block and
not only at the three repeaters. The second iteration brought them to 1,438
in its first 19 minutes, and the run was stopped there. r12 (1,400) and r13
(about 900, with only the clock wires kept) stalled in the same way, and so
did the ECO revision's routing in r16, whose first iteration left 5,135.

To see whether the markers depend on the new nets, the same repaired database
was routed again in a probe session at 6 threads, with the output report
asked for after each iteration. Its first iteration took 1 h 21 min and read
1,525 violations, with exactly the same 655 M1 and 629 M2 spacing markers as
at 12 threads; only the shorts and cut spacing differed. The router wrote no
marker report before its second iteration, and the probe was stopped there
so that sign-off could use the memory. So the 1,284 spacing markers come from
the kept wires as the router reads them back, and they did not stop r18's
own routing, which ended with none.

After sign-off the probe ran once more at 14 threads with ``-droute_end_iter
0``, which ends after the first iteration and writes the marker report
(1,525 markers, 38 min). Grouped by rule, layer and nets:

.. code-block:: text

   499  Metal Spacing  M2  a clknet_0_*gated_clk net against VDD or VSS
   339  Metal Spacing  M1  a clknet_0_*gated_clk net alone
   316  Metal Spacing  M1  a clknet_0_*gated_clk net against VDD or VSS
   121  Metal Spacing  M2  a gated clock net against a data net
    29  Short          M2  _081824_ and net_mend_042098 (a repeater's net)
    28  Short          M3  _040685_ and net31447

So almost all of the markers sit on the first net of a gated clock's tree, at
its M1 and M2 pin shapes beside the rails. The routed database gives 364
clock nets a non-default rule from the tree builder (``CTS_NDR_1`` on
``mclk_regs``, ``CTS_NDR_8`` on ``clknet_0_...g_fields[54].gated_clk`` and so
on), and the router holds the kept wires of those nets to that rule's wider
spacing when it reads them back. The remaining markers, about 240, are where
the new nets meet kept wires, which the router can move.

Vt swaps alone, and the final stage
===================================

The default went back to Vt swaps alone (``MEND_ROUTE=vt``), and ``make final
FLOW_KEEP=groute THREADS=8`` ran the stage and the final stage on the files
of 7fac3c1. The stage repeated r18's exactly: 103 cells swapped, 17 pins left
over the slew limit, setup +33.96 ps and hold -1.81 ps on the flow's
extraction after it, and the final stage's report again reads +33.96 ps, TNS
0 and 0.149 W at SS. The final stage took 1,332 s. ``make check-final``
passes (SLVT 9.3%, 14,098 of 151,271 cells; 8 chains with all 16,864 scan
flops) and ``make scan-shift`` passes (512 bits through each chain, 162 s).

Sign-off
========

``signoff run signoff/lodwar_mcs.toml -j 12 --record`` on that final
database took 62 minutes, alone on the machine after the probe was stopped:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 2084 s
           fail slew/func/SS: 17 pins over; worst place31447/A 0.6038 ns (at most 0.32), _219335_/B 0.6025 ns (at most 0.32)
           fail slew/func/TT: 15 pins over; worst place31447/A 0.6017 ns (at most 0.32), ...
           fail slew/func/FF: 15 pins over; worst place31447/A 0.6162 ns (at most 0.32), ...
   PASS  slack        45 of 45 items passed, 2110 s
   PASS  drc          3 of 3 items passed, 2208 s
   PASS  mutants      2 of 2 items passed, 2348 s
   PASS  ir           2 of 2 items passed, 2478 s
   PASS  clocks       16 of 16 items passed, 3648 s
   OPEN  sdc          22 of 23 items passed, 3649 s
           fail limits/shift: set_max_delay: 10 (at most 1.25) [open: ...]
   PASS  routing      6 of 6 items passed, 4645 s
   figures: ... power_mw=118.55 period_ns=1.25 setup_slack_ns=0.033957 hold_slack_ns=0.005085 ...
   SIGNOFF OPEN lodwar_mcs (not signed off): 26 passed; open: electrical, sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the first full run of the rebuilt flow that ended, and the first
whose verdict is open rather than failed: every miss is on the pending list.
Setup reads +34.0 ps at SS in mode func (worst path from a pool entry's bank
field to a bank candidate's ready flag), hold +13.2 ps at SS and +5.1 ps at
FF, clock slew at TT 40.1 ps at worst, mclk port skew 21.3 ps at SS, static
IR drop 1.97% on VDD and 1.46% on VSS, coverage 100% of lines and branches,
and mutants 30 of 30 and 19 of 20 in control logic, the survivor proved
equivalent. The electrical rows in ``signoff/pending`` still carried r16's
and r18's figures when the run started; they now give this run's.
``make port-clocks`` reads a mean insertion delay of 400.5 to 419.1 ps at SS
on the mclk interfaces, spread 12.0 to 45.2 ps (dfi0 widest), and ``make
views`` wrote GDS, abstract LEF, netlist, SPEF, and Liberty and SDC for each
corner from this database.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r16
     - r19
   * - setup at SS (ps)
     - +24.1
     - +34.0
   * - hold at FF (ps)
     - +5.0
     - +5.1
   * - pins over the slew limit at SS
     - 11 (worst 335.7 ps)
     - 17 (worst 603.8 ps)
   * - clock pins over 60 ps at TT
     - 52 (worst 194.5 ps)
     - 0 (worst 40.1 ps)
   * - verdict
     - FAIL (two stale pending rows), OPEN on clocks, electrical, sdc
     - OPEN on electrical and sdc

Not run or not checked
======================

* Whether clearing the non-default rule of the kept clock nets, or building
  the tree without one, lets the router finish among the kept wires. Neither
  was tried.
* The repeaters' effect after routing: the stage never reached extraction.
* The global route that gave the 11 nets their guides printed nothing and
  wrote no congestion report, so its overflow was not read.

Next
====

Routing a few nets among 151,870 kept ones has now failed on this database
for the repeaters, and on r16's for the ECO revision, on markers that the
kept wires bring. Both can route every signal net again on its guides
instead, as the fix round (``FIX_REROUTE=1``) and ``ECO_ROUTE=all`` do, at
about four hours each with the present router run time. Since the markers sit on clock nets with the tree builder's non-default
rule, the cheaper next attempt is to route among the kept wires with that
rule cleared on the kept clock nets, which are never routed again there, and
to see whether the router then ends with no violation.
