============
ECO revision
============

The ECO revision is Lodwar-MCS as the top level's revised floorplan needs it.
The mesh stop moves away from the north edge, and channel 1's data-path block
moves beneath the block. The revision is made by a script on the routed base
database, so the base's RTL, constraints and flow scripts stay as they are and
``make final`` still rebuilds the base. Logic and clock tree are the base's,
and only the port budgets, the place of channel 1's data-path pins and the
timing repair that follows from them differ.


Ports
=====

.. list-table:: Port budgets in func (output and input delay against mclk)
   :header-rows: 1
   :widths: 36 32 16 16

   * - Ports
     - Die edge in the revision
     - Base
     - Revision
   * - ``host_req_*``, ``host_wd_*`` inputs, and the two readies
     - north
     - 560 ps
     - 680 ps
   * - ``dfi0_*``, ``dfi1_*``
     - south, west half
     - 500 ps
     - 625 ps
   * - ``dp0_*``
     - east, north half
     - 500 ps
     - 500 ps
   * - ``dp1_*``
     - south, east half
     - 500 ps
     - 560 ps

The readies get the host budget because they cross the same wires. Every
other budget, both modes' clocks and exceptions, and the whole of mode shift
are the base's. ``eco/lodwar_mcs_eco.sdc`` holds only the four raised budgets
and is read after the base SDC of the mode (``constraints/lodwar_mcs_func.sdc``
for sign-off, ``constraints/lodwar_mcs_flow.sdc`` for the repair). It takes the
budgets from the mean clock arrival at the registers, as the base does.

The 320 ``dp1_*`` pins move to the south edge under channel 1's macros, on M5
with the base's pin shape (0.024 by 0.240 um, on M5 tracks). They are found by
name, and the stretches come from the macros' places.

.. list-table:: ``dp1_*`` pins on the south edge (west to east)
   :header-rows: 1
   :widths: 46 20 34

   * - Pins, each bus in bit order
     - Count
     - Stretch
   * - ``dp1_wr_data``, ``dp1_wr_be``, ``dp1_wr_valid``, ``dp1_wr_last``
     - 290
     - under the write-buffer columns, 184.84 to 242.73 um
   * - ``dp1_tag_valid``, ``_write``, ``_id``, ``_source``, ``_qos``,
       ``_critical``, ``_error``
     - 30
     - under the payload column, 242.73 to 255.42 um

No pin is on M7, and the reserved M7 tracks keep the base's routing
blockages, so the router leaves them free in the revision too.


Building it
===========

.. list-table:: Make targets
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it does
   * - ``make eco``
     - builds the base to ``final`` if needed, extracts its ``final.odb`` in a
       session of its own, then runs ``eco/eco.tcl`` and writes
       ``build/eco/eco.odb`` with its SDC
   * - ``make eco-timing``
     - mode func with the revision's budgets on a database of the ECO
       (``ECO_TIMING_DB``, by default ``eco_timing.odb``, which the ECO
       writes as the repair leaves it)
   * - ``make eco-final``
     - ORFS's finish and GDS steps on ``eco.odb`` in the ECO's own work
       area, then ``final.odb``, ``.gds``, ``.spef``, ``.v`` and ``.sdc`` in
       ``build/eco``
   * - ``make eco-views``
     - GDS, abstract LEF, netlist, SPEF, Liberty and SDC of each corner in
       ``build/eco/views``, as ``make views`` writes them for the base
   * - ``make eco-signoff``
     - ``signoff run signoff/lodwar_mcs_eco.toml`` on that folder

``eco`` and ``eco-final`` are stages with keys like the flow's: each runs again
when the base's final stage or its own scripts and settings change, and not
for a new date. ``ECO_STOP_BEFORE_ROUTE=1`` stops after the repair and its
global routing and keeps ``eco_repaired.odb``. ``ECO_RESUME=1`` goes on from
that database to detailed routing.

``eco/eco.tcl`` reads the base database with both corners loaded and the flow
SDC with the revision's budgets. It moves the pins (``eco/pins.tcl``) and takes
up the wires of their nets. Timing then runs on the
extracted parasitics of every net that keeps its wires, and on Steiner-tree
estimates for the others, with 1.25 times the platform's wire capacitance
(the ratio that the timing ECO stage of the base measured against extraction).

The repair takes out fill and runs ``repair_design`` and setup repair.
Setup repair runs in rounds, and the parasitics are read again after each one,
until the slack is met or stops improving. Hold is repaired to 5 ps. Only the
new and resized cells are legalized, because every other cell is locked for
``detailed_placement`` and placed again afterwards.

Every wire is then taken up, the block is routed globally for new guides, and
detailed routing routes every net again (``ECO_ROUTE=all``), as the base's
timing ECO stage does in its fix round (``FIX_REROUTE=1``). Kept wires stalled the router at M1 and M2 spacing beside
the changed cells in the base's runs r11 and r12, so ``ECO_ROUTE=changed``,
which routes only the changed nets, is kept for a small change. The clock tree keeps its cells, places and sinks, which is
what the limit and sign-off's comparison cover, and its wires are routed again
with the rest. Antenna check, fill and ``global_connect`` follow.


Limits and how they are held
============================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Limit
     - How it is held
   * - no clock cell added, removed, resized or moved
     - every clock net, every cell that drives one and the tree's dummy loads
       are dont_touch for the repair and locked for ``detailed_placement``.
       The script stops if one of them has changed. Sign-off compares the tree
       with the base (``[frozen]`` clock_tree).
   * - every flop keeps its leaf
     - the clock nets are dont_touch, so no register changes leaf. A resized
       register takes its leaf's wire with it, and the script counts those
       leaves.
   * - at most 3% of the standard cells touched
     - the script counts the cells added, removed, resized and moved against
       the base's standard cells (fill, decap and taps aside) and stops above
       3%. Sign-off computes the same share as the goal ``eco_touched_pct``.
   * - SRAMs, outline and all other pins stay
     - the macros are dont_touch and fixed, and only ``dp1_*`` pins are
       placed. Sign-off holds ports, pins and outline to the base with
       ``dp1_*`` excepted.
   * - setup and hold at both corners
     - the repair sees both corners. The sign-off configuration
       ``signoff/lodwar_mcs_eco.toml`` has the base's limits and modes and the
       revision's port budgets.


Status
======

The repair has run once, on the base database of run r10 with the scripts
before the calibrated estimate and the full reroute. It touched 3,906 cells
(2.65% of the standard cells): 3,491 added, 1,460 of them hold buffers, 6
removed and 409 resized. Setup read a TNS of -2.98 ps before routing, with
21,472 nets to route. Detailed routing, ``eco-final``, the views and
``eco-signoff`` have not been run, so no figure here is a sign-off figure.
