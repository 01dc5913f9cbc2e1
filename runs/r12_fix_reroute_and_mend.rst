=====================================================================
r12: the timing ECO routed in full, then mended on the routed database
=====================================================================

Commits d8d07c6 and b27fd02 on the frozen RTL of 8b2a9d6. As in r11 the
stages up to detailed routing are r10's, built with the flow SDC of 2ee1268
(``FLOW_KEEP="synth floorplan place cts groute route"``). The first round
started from the repaired database that r11 saved ahead of its routing
(``FIX_RESUME=1``), so its repair is r11's.

Round one: every net routed again
=================================

r11's routing of the 13,154 changed nets among the old wires stalled at about
1,170 spacing violations. This round takes up every signal wire and routes on
the guides that the database holds, as the route stage does. It converged as
r10's route did, in eight iterations and 3 h 2 min at 10 threads, with a
resident peak of 47.3 GB and up to 19 GB in swap:

.. code-block:: text

   iteration     0        1        2        3      4     5     6     7
   violations    61,827   12,281   10,051   469    14    4     4     0
   minutes       41       60       46       25     4     1     1     4
   r10 route     60,620   11,675   10,193   382    9     2     1     0

   Total wire length = 1422182 um       (r10: 1418016 um)
   Total number of vias = 1920257       (r10: 1904826)
   [INFO ANT-0002] Found 0 net violations.

The new wires undid the repair. Before routing the repair read +0.14 ps on
r10's wires and estimates for the changed nets. On the new wires it read:

.. code-block:: text

   Fix: after repair
   worst slack max -125.38
   worst slack min -21.59
   tns max -7248.69                   (214 setup endpoints)

Each of the three worst paths runs through an HB1xp67 that the round's
``repair_design`` had placed as a wire repeater (``wire34588``, ``wire34590``,
``wire34602``):

.. code-block:: text

     5   31.7  518.7  211.0 1177.1 ^ wire34588/Y (HB1xp67_ASAP7_75t_SL)
     1    0.9   89.7  125.5 1302.7 v _195008_/Y (INVx1_ASAP7_75t_R)
   ...
                            -125.4   slack (VIOLATED)

The HB delay cells are freed from the clock tree on for hold repair, and
``repair_design`` took the smallest of them for 16 repeaters. Four of those
drive 25 to 33 fF, over the 23 fF limit, at up to 640 ps of slew. r10's routed
database has no HB cell used so. Since this round the HB cells are barred
during ``repair_design`` and setup repair and freed again for hold repair. The
other setup misses end at the same bank pick ready bits as r10's; how many of
their paths also pass such a repeater was not counted.

Round two: mend
===============

A new stage, ``mend``, repairs what the full route leaves, with margins of
5 ps for setup and hold, and routes again only the nets whose pins were added,
removed, moved or resized, with the nets of the cells that abut a changed cell
in its row. A change of Vt alone keeps the cell's layout and needs no routing.
Unchanged cells are locked while the new ones are legalized.

.. code-block:: text

   Fix: before repair
   worst slack max -125.38
   Clock split: 2 leaves over 60.0 ps
   [INFO RSZ-0034] Found 31 slew violations.
   [INFO RSZ-0039] Resized 9 instances.
   [INFO RSZ-0038] Inserted 14 buffers in 32 nets.
   [INFO RSZ-0094] Found 169 endpoints with setup violations.
       final |  0 | 257 | 1 | 5 | 53 | +0.0% | 5.082 | ...
   [INFO RSZ-0051] Resized 257 instances: 86 up, 0 up match, 0 down, 171 VT
   [INFO RSZ-0046] Found 18 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 18 hold buffers.
   Fix: 265 cells added, moved or resized
   Fix: 633 nets to route again
   Fix: 148747 nets keep their wires

The router's first iteration again ran over the whole die (31 minutes) and
left far more violations than 633 nets should, on every layer up to M6. The
second brought them down to the pattern that stalled r11, metal spacing on M1
and M2 beside the changed cells:

.. code-block:: text

   iteration     0        1       2 (at 30%)
   violations    11,997   1,477   1,421
   minutes       31       34

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing      395    637     32      0      4      0      1      0      4
   Short                0     72     43      0     19      0     10      0      3
   eolKeepOut           0     60     25      0     40      0      3      0     12

The run was stopped in its third iteration, 1 h 15 min into the stage, and
wrote no routed database. The repaired database that it saved ahead of
routing (``mended_repaired.odb``) is kept. With 265 changed cells against
r11's 3,938 the plateau is as high, so its size does not follow the number of
changes. Our reading is that the router cannot rip up a net without guides,
and that the markers stand where kept wires meet a changed cell's pins. What
exactly they touch was not read, since the router writes its report only at
its fifth iteration.

The final stage ran on the first round's database (``make final``), and a
sign-off run of the timing group on its GDS gave:

.. code-block:: text

   FAIL  slack        38 of 48 items passed
     fail setup/func/SS: -0.12538 ns, channel_config[11] to u_bank_pick.candidate_ready[3]; 214 of 34790 endpoints miss
     fail hold/func/FF: -0.021587 ns, u_pool.entry_valid[6]/QN to u_pool.g_fields[10].row[9]/SI; 5 of 34784 endpoints miss
     fail pending/removal/shift/SS: nothing fails under the pending row ...: remove the row
   FAIL  electrical   1 of 13 items passed
     fail capacitance/func/SS: 4 pins over; worst wire34596/Y 32.8 fF (at most 23.04)
     fail slew/func/SS: 194 pins over; worst place24527/A 0.6771 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed

Against r10, the shift-mode removal and hold misses of the reset and DFI init
inputs are gone (the flow SDC now keeps those checks and the round repaired
them), and slew misses fell from 319 to 194 pins. Setup is worse, the hold
misses moved to one scan path into a pool entry field, and the four HB1xp67
repeaters break the capacitance limit. The setup and hold figures equal the
stage's own after its extraction.

.. code-block:: text

   OPEN  clocks       14 of 16 items passed
     fail slew/func/TT: 76.888 ps (at most 60), g_channel[1].u_channel.u_pool.g_fields[47].row[17]$_DFF_P_/CLK; 1 of 16880 pins over
   SIGNOFF FAIL lodwar_mcs (not signed off): 4 passed; failed: slack, electrical; open: clocks, sdc

The clock-leaf split took r10's 39 clock pins over 60 ps at TT down to one.
The run took 27 minutes (``--only timing -j 8``).

A clean rebuild
===============

Beside these rounds, a clean checkout of f5071d6 was built to global routing
in a folder of its own, at four threads. Its flow SDC keeps the hold and
removal checks of the reset and DFI init inputs from synthesis on. Global
routing ended at -1.19 ps of setup and +5.03 ps of hold after its repair
(r10: -22.13 and +5.04), in 74 minutes. It was not routed, because detailed
routing needs the whole machine's memory.

Not run or not checked
======================

* No routed database with the mend round's repair exists, so the timing ECO
  has not been signed off, and the views are still r10's.
* The full sign-off run was not repeated on the first round's GDS; only its
  timing group ran. DRC, LVS and the other groups stand as in r10.
* The HB barring of the first round has not run: the first round of this
  record is r11's repair, made before it.
* The markers of the mend round's routing were not read.
