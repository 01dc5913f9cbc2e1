==========================================================================
r13: the timing ECO repair with estimated wires, and routing on new guides
==========================================================================

Commits 176b99e to 332fa64 on the frozen RTL of 8b2a9d6. The stages up to
detailed routing are r10's, as in r11 and r12 (``FLOW_KEEP="synth floorplan
place cts groute route"``, 10 routing threads). The repair ran with the working
tree between 1381db8 and 422e11b, whose repair steps 422e11b commits as they
ran. Its routing was started again from the saved repaired database
(``FIX_RESUME=1``) with the script of 422e11b.

Cause
=====

r12's repair took setup from -100.7 to +0.14 ps and its full reroute gave back
almost all of it (-125.4 ps, 214 endpoints, TNS -7.25 ns against -8.75 ns
before the repair). The HB1xp67 repeaters explain the three worst paths, not
the other 200. The stage's log explains the rest:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The repair read the extracted SPEF, and every net that it touched then lost
its parasitics, since no estimate had been set up and the platform has no wire
load model. A resized gate's nets, and every new buffer's, carried no wire at
all, so the repair saw gains that routing does not give.

We loaded r12's fixed database with its extraction and compared each net's
wire capacitance from a placement estimate with the extracted one (147,546
nets with both):

.. code-block:: text

   pins per net   nets     extracted / estimated (sum)   median
   2              90,288   1.17                           0.98
   3              18,917   1.18                           1.05
   4 to 5         22,640   1.22                           1.13
   6 to 10         9,364   1.27                           1.23
   11 to 30        4,467   1.21                           1.21
   all           147,546   1.20

Estimating every net instead of reading the SPEF gave, against the SPEF's own
-114.5 ps and TNS -3.06 ns on the same netlist:

.. code-block:: text

   wire R x   wire C x    WNS (ps)    TNS (ns)
   1.00       1.00        +17.5         0.00
   1.00       1.25        -66.7        -4.08
   1.25       1.25       -100.1       -24.26
   1.50       1.25       -143.1      -105.26

The stage now sets up placement estimates with 1.25 times the platform's
signal wire capacitance before it reads the SPEF, which replaces them on every
routed net (``flow/routed_session.tcl``). Over the whole block the estimate
now reads slightly worse than extraction.

Repair
======

.. code-block:: text

   Fix: before repair
   worst slack max -100.70
   worst slack min -33.04
   tns max -8747.60
   Clock split: 19 leaves over 60.0 ps
   [INFO RSZ-0038] Inserted 49 buffers in 52 nets.
   [INFO RSZ-0094] Found 249 endpoints with setup violations.
       final | 0 | 798 | 90 | 2 | 35 | +0.1% |  2.757 | ...
   [INFO RSZ-0051] Resized 798 instances: 226 up, 0 up match, 0 down, 572 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 3774 endpoints with hold violations.
       final | 0 | 198 | 0 | +1.7% | 15.007 | 0.000 | ...
   [INFO RSZ-0032] Inserted 198 hold buffers.
   Fix: 8245 cells added, moved or resized

Setup repair reached +2.8 ps, short of its new 10 ps margin (RSZ-0062), and
hold repair met its 15 ps margin with 198 buffers where r11's took 1,539 on
no wire estimate. With the estimates in place, repair_design inserted 49
buffers (r11: 36). The 8,245 cells include those that legalization moved,
since in a full reroute no cell is locked.

The first attempt ran the repair inside incremental global routing, as r11
and r12 did. With the changed nets now estimated from placement, setup repair
stopped at its 70th iteration:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The repair now runs outside incremental global routing.

First routing: stalled
======================

.. code-block:: text

   iteration     0        1       2       3       4
   violations    41,346   4,569   2,811   1,022   929
   minutes       34       51      35      12      9

   Viol/Layer          M1     M2     M3     V3     M4     (after iteration 3)
   Metal Spacing      522    410     15      0      3
   Short                0      9      3      0     14
   eolKeepOut           0     27      0      0     10

   Total wire length = 1157630 um       (r12: 1422182 um)

The count fell faster than in r10 or r12 and then stopped at the M1 and M2
spacing pattern of r11 and of r12's mend round. The run was stopped in its
sixth iteration. Two things were wrong with it. The 1,386 clock nets whose pins
had not changed kept their wires and gave up their guides, which was meant to
keep the tree's routed skew. And 16,176 nets had no guides at all: with the
repair outside incremental global routing, connecting one pin of each changed
net again after ``global_route -start_incremental`` did not make the router
take them up, and a separate session showed the same count before and after
``-end_incremental``. The router routed none of them, so 265,000 um of wire
are missing against r12. Which of the two caused the stall was not separated.

Since 422e11b the stage takes up every wire, clocks included, and routes the
whole block globally whenever a net to route has no guides
(``guide_unrouted_nets``). The resumed routing read 1,712,581 guides (first
attempt: 1,339,758) and started at 12:00.

Other changes in this round
===========================

* ``mend`` swaps Vt only by default (``MEND_ROUTE=vt``), which changes no
  layout and routes nothing. Its routing of a few hundred changed nets among
  kept wires stalled in r12.
* The ECO revision's scripts (``eco/``) landed, routed like the fix stage:
  every wire again, on guides from a global route of the whole block. Their
  repair ran once, on r10's database, before these changes.
* ``make signoff`` also builds the ECO revision and runs its configuration.

Not run or not checked
======================

* The resumed routing had not finished when this record was written, and it
  was lost with its machine, together with every database of r10 to r13. No
  routed database with this repair exists, so setup and hold after routing,
  the final stage, views and sign-off are not measured.
* The calibration of 1.25 rests on r12's database alone. Wire resistance was
  not scaled, because the whole-net comparison above did not single it out.
* The cause of the stall (kept clock wires or unguided nets) was not
  separated.
