==============================================================
r23: a delay cell for the last hold miss, and the revision rerouted
==============================================================

r22's base failed sign-off on one hold endpoint at FF (-0.155 ps): the path
from ``scan_in[7]`` through its port buffer ``scan_in_buffer_7`` to the SI pin
of ``u_reg_port.reg_rdata[0]``, the first flop of the cfg_clk chain. The
timing ECO stage (``make mend``) repairs hold by Vt swaps alone, and the
buffer was already RVT. Its revision's routing among the base's kept wires
had also never ended clean. This run mends the first in the timing ECO stage
and routes the revision's every net again.

The base kept r22's stages up to detailed routing (RTL aa5cc1b), so only
``mend`` and ``final`` ran again, at 8 threads (routing sessions at 14).

Timing ECO stage: a delay cell over the buffer's wires
======================================================

After the Vt swaps, a hold endpoint still under the margin whose early path
runs through an RVT buffer gets an HB delay cell of the same flavour and no
greater width in the buffer's place (bcd4905). The cell must take the vias of
the buffer's wires, so that nothing is routed again:

.. code-block:: text

   Vt hold round 1: 77 endpoints below 5 ps
   Vt hold: 1 endpoints left below 0 ps
   Delay cell hold: 1 endpoints below 5 ps
   Delay cell hold: scan_in_buffer_7 as HB1xp67_ASAP7_75t_R, hold slack 16.10 ps, setup at its output 5819.20 ps
   Delay cell hold: 1 buffers swapped, 0 endpoints left below 0 ps
   Fix: 0 nets to route
   Fix: after repair      worst slack max 29.74   worst slack min 5.00

HB2xp67 has the BUFx2's width but an internal M1 shape where the output via
stands. HB1xp67 is one site narrower, and the fill closes the gap.

The first acceptance rule only asked each via's M1 box to overlap its pin and
keep M1 spacing from every other shape. The base's sign-off on that database
(the first of this run, 4,009 s at 5 jobs beside the revision's routing)
passed hold, and failed routing on one marker at the moved buffer:

.. code-block:: text

   FAIL  slack        45 of 46 items passed, 1737 s
         fail pending/hold/*/FF: nothing fails under the pending row lodwar_mcs:slack:hold/*/FF: remove the row
   FAIL  routing      5 of 6 items passed, 4009 s
         fail rules/NS_Metal/M1: 1 in .../routing/violations.txt: scan_chain_7_in at 2.747 76.910 um

   violation type: NS Metal
       srcs: net:scan_chain_7_in
       bbox = (2.7400, 76.9050) - (2.7540, 76.9160) on Layer M1

The router had put the output via 1 nm west of the BUFx2's Y pin, so the two
overlapped by 17 nm. HB1xp67's Y pin starts 3 nm further east, and the kept
via met it over 14 nm only. The rule now asks that a via meet the new pin
exactly as it met the old one, shifted along its M2 track by at most 30 nm
where needed, with M1 spacing kept. The stage moves the via by that shift in
the net's wire and joins it to its old place with an M2 segment (59bc684).
Here the output via moved 3 nm east, and the input via stayed. The pending
row for hold went (1ec6efb).

Base sign-off
=============

The second base sign-off (59bc684, -j 5) passed slack, electrical, LVS, DRC
and IR, and failed routing on two M1 spacing markers at the moved via:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1986 s
   FAIL  routing      5 of 6 items passed, 4211 s
         fail rules/Metal_Spacing/M1: 2 ...: scan_chain_7_in at 2.764 76.905 um, scan_chain_7_in at 2.764 76.909 um
   SIGNOFF FAIL lodwar_mcs (not signed off): 26 passed; failed: routing; open: sdc

So the 3 nm shift meets the pin but puts the via's M1 within spacing of
another shape. The move rule is not yet right, and the base is not signed off.

ECO revision
============

``make eco`` (ECO_ROUTE=all, 10 threads) routed every net again in 2 h 36 min
to 0 violations (1,406,470 um, 1.3% over the base). On its extraction setup
read -28.9 ps at SS before, +14.6 ps after 139 Vt swaps; 13 pins stayed over
the slew limit and one hold endpoint at -0.08 ps. eco-final, eco-views (the
revision's budgets) and eco-check-final passed. Its sign-off:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   FAIL  lvs / routing / parasitics: 94 nets open (no wire in the database)
   FAIL  electrical   slew 5 pins over, worst 347.7 ps (at most 320)
   FAIL  slack        hold/func/FF -0.085 ps, forced_entry[25] to g_fields[32].bank[0]/SI
   FAIL  sdc          limits/shift (no pending row under the revision's name)
   SIGNOFF FAIL lodwar_mcs_eco: 23 passed

The 94 open nets had wires in ``eco_routed.odb`` and none in the final: the
post-route Vt swaps ran in the session that had routed globally, and the
swapped cells' nets lost their wires. The repair on the routed revision must
run in a session of its own, as the base's timing ECO stage does, with a
check that every net is routed before the database is written.

Before and after
================

Base: hold at FF from -0.155 ps (r22) to passing; routing from pass to 2 M1
spacing markers. ECO: from no routed database to a routed one with 94 open
nets.

Not run or not checked
======================

- A base sign-off with a correct via move, and the revision's repair in its
  own session; neither was run. CI was not run by hand on these commits.
