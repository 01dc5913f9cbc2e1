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
     - builds the base to ``final`` if needed, extracts its ``final.odb``, then
       runs ``eco/eco.tcl`` (pins and repair), ``eco/route.tcl`` (routing) and
       ``eco/finish.tcl`` (repair on the routed wires and fill), each in a
       session of its own, and writes ``build/eco/eco.odb`` with its SDC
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
for a new date. The three sessions save ``eco_repaired.odb`` and
``eco_routed.odb`` on the way, and ``ECO_FROM=route`` or ``ECO_FROM=finish``
starts the stage again from the session whose script changed.

``eco/eco.tcl`` reads the base database with both corners loaded and the flow
SDC with the revision's budgets. It moves the pins (``eco/pins.tcl``) and takes
up the wires of their nets. Timing then runs on the
extracted parasitics of every net that keeps its wires, and on Steiner-tree
estimates for the others, with 1.25 times the platform's wire capacitance
(the ratio that the timing ECO stage of the base measured against extraction).

The repair takes out fill and, by default (``ECO_REPAIR=vt``), swaps Vt alone:
setup repair limited to Vt swaps, then ``flow/vt_swaps.tcl`` for slew and hold,
as in the base's timing ECO stage. A swap keeps the cell's layout. On the
bases of r16 to r23 the revision's budgets needed no swap at all.

``ECO_REPAIR=moves`` runs ``repair_design`` and setup repair with every move
instead, in rounds, with the parasitics read again after each one, and
repairs hold to 5 ps with buffers. Only the new and resized cells are then
legalized, because every other cell is locked for ``detailed_placement``.
By default (``ECO_ROUTE=all``) every wire is then taken up, clock nets
included, the block is routed globally for new guides, and every net is
routed again. The clock tree keeps its cells, places and sinks, and its nets
keep the tree builder's non-default rule. The new global route differs from
the base's wires on every net, so it gets the repair that the base gets after
its own global route: ``repair_design`` with a 20% slew margin, setup repair
with every move to 0 ps (the global route reads setup about 40 ps worse than
extraction of the routed wires), and hold repair to 8 ps with at most 1% of
the cells in buffers. Clock buffers stay dont_touch, and registers and clock
gates keep their masters, so that every leaf keeps its load. The new and resized cells are
legalized among the locked rest, and their nets are routed globally again
before detailed routing. Routing only the moved nets among
the kept wires (``ECO_ROUTE=changed``) never gave a clean database: in r21
the router left 1,546 shorts and spacing markers between new and kept wires,
which it does not move, and in r22 it stopped three times with DRT-1231 (a
pin without an access point) at flops that no ECO step had touched. In that
mode the nets taken up get new guides, every net that keeps its wires gives
its guides up, a cell where the router stops with DRT-1231 has its nets
taken up for the next attempt, and the nets that the markers name are taken
up and routed again for up to four rounds.

Detailed routing moves every path by a few picoseconds, so the routed
database is extracted and timed again with the revision's budgets in
``eco/finish.tcl``. Setup, slew and hold are repaired there by Vt swaps, and
by HB delay cells that fit a buffer's wires, so that no wire changes, and the
touched cells are counted against the base once more. That session never
routes and loads no routing settings: with them, the global router's
callbacks mark a swapped cell's nets for routing again, which took up the
wires of 94 nets in r23. It stops if any net has no wires. Fill and
``global_connect`` follow.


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

r24 made the revision from r24's base with the default settings. On the new
global route the repair took setup from -70.9 to -26.6 ps and hold from
-10.1 to +8.0 ps on the flow's estimates, and put 141 buffers on 74 nets
that were over the slew limit at a 20% margin. Detailed routing took 2 h 37
min at 10 threads and ended with no violation (1,406,425 um of wire). On the
extracted wires setup read +2.1 ps at SS and hold +0.4 ps at FF before the
finish session's Vt swaps, and +6.9 ps and +0.8 ps after them, with no pin
over the slew limit. The ECO touched 532 of the base's 152,177 standard cells
(0.35%: 459 added, 1 removed, 72 resized, none moved). ``eco-check-final``
and the view checks pass. The sign-off figures are in the README and in
``runs/r24_capture_flop_vt_and_eco_sessions.rst``.
