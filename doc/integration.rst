=================
Integration notes
=================

Lodwar-MCS is delivered as one hard block, closed flat, for two of the chip's
DDR4 channels. Four instances serve the eight channels. It sits between a
fabric mesh stop on its north side, the two channels' DFI PHYs at the die edge
to its south, and the two data-path blocks to its east. This note lists what
the chip level must do for it to work, and what it receives.


Integration rules
=================

* The host keeps the ID of every outstanding request unique. A request is
  outstanding until its tag has left on the data-path port. The block does not
  check IDs.
* The mesh stop's side of the host port is reset with ``mclk_rst_n``. A line
  whose first beat was taken before a reset would otherwise be completed by the
  mesh stop after it, and every later write would be shifted by one beat.
* The host sends the two beats of each write, mapped or not, in the order of
  the write requests, and never before the request. The error tag of an
  unmapped write waits until both its beats have been dropped, so a missing
  beat stalls every later error tag, and ``host_req_ready`` once eight error
  tags are waiting.
* The PHY's phase-1 chip selects are tied high. The block drives phase 0 only
  and issues at most one command per DFI cycle.
* The PHY owns DRAM initialization, training, CKE, ODT and the DRAM reset. It
  raises ``dfiN_init_complete`` when the channel is ready, and the block issues
  nothing on that channel before then. A later fall of ``dfiN_init_complete``
  is ignored, so the PHY must hold off traffic itself during retraining.
* Regions are programmed by software through the register port after every
  mclk reset, following the programming rules in *Interface*. Until then every
  request is unmapped and returns an error tag on ``dp0``.
* DRAM timing registers are written only while both channels are idle.
* An mclk reset during traffic loses every queued request. A WR registered at
  the last edge before ``mclk_rst_n`` falls, or at the first two edges after
  it, may leave its line undefined, so the data path and software must treat
  lines being written at that moment as lost.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Connection
   * - ``mclk``
     - the DFI clock of both channels, 800 MHz, phase-aligned with the PHYs'
       DFI clock, since the DFI ports are timed to it
   * - ``cfg_clk``
     - the configuration clock, 100 MHz, any phase (asynchronous inside)
   * - ``mclk_rst_n``
     - active low, may be asserted asynchronously, shared with the mesh stop's
       port logic
   * - ``cfg_rst_n``
     - active low, may be asserted asynchronously, shared with the register
       requester
   * - ``test_mode``
     - 0 in use, 1 in scan test (bypasses the reset synchronizers)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - chip scan control, seven chains on mclk and one (bit 7) on cfg_clk

Either reset may be asserted alone. What each does at the ports is given in
*Interface*. Both clocks must run during reset for the synchronous reset to
act. The port readies and ``reg_ack`` fall at the second rising edge of their
clock after the reset pin falls, and every other flop is reset at the third.
After an mclk reset the host port accepts its first transfer at the sixth
rising edge after ``mclk_rst_n`` rises.


Pins and port budgets
=====================

Every port is a flop at the block edge, with nothing but buffering between
pin and flop. The budgets below are the external share of the cycle, as input
or output delay against the clock at the pin.

.. list-table::
   :header-rows: 1
   :widths: 34 18 12 18 18

   * - Ports
     - Die edge
     - Direction
     - Base
     - ECO revision
   * - ``host_req_*``, ``host_wd_*`` inputs
     - north
     - in
     - 560 ps
     - 680 ps
   * - ``host_req_ready``, ``host_wd_ready``
     - north
     - out
     - 560 ps
     - 680 ps
   * - ``dfi0_*``, ``dfi1_*``
     - south, west half
     - out
     - 500 ps
     - 625 ps
   * - ``dp0_*``
     - east, north half
     - out
     - 500 ps
     - 500 ps
   * - ``dp1_*``
     - east, south half (base), south, east half (ECO)
     - out
     - 500 ps
     - 560 ps
   * - ``reg_*`` (cfg_clk)
     - west
     - in and out
     - 4 ns
     - 4 ns
   * - scan ports in shift (10 ns)
     - west
     - in and out
     - 4 ns
     - 4 ns
   * - ``mclk_rst_n``, ``cfg_rst_n``, ``dfiN_init_complete``
     - west, west, south
     - in
     - asynchronous, 1.25 ns to the synchronizer
     - unchanged

The outline is a 1.5:1 rectangle with its long sides north and south. It is
sized from the synthesized netlist for 47% utilization, and its measured size
is given in the README. Drivers are taken as BUFx2 and loads as 4 fF at every
port. Pins are on M4 on
the east and west edges and on M5 on the north and south edges. The east half
of the south edge carries no pin in the base design.

The top level keeps every third M7 track, counted from the block's west edge
with the first track inside it as track 0, for its fabric buses. The block
puts no metal on those tracks. Its supply pins are M7 straps between them.


Power
=====

The supply pins are the M7 straps of VDD and VSS. The block holds its own
static drop to 2.5% per rail (15.75 mV at 0.63 V) from those pins, with 2.0 mW
for each of the twelve 64x64 macros and 1.5 mW for each of the two 32x46
macros. The chip's drop down to the M7 pins adds to it and must come out of
the chip's budget, not ours. The standard cells' power is in the block's
sign-off report, from the activity of its workload run.


Hand-off views
==============

Both revisions, base and ECO, are handed over with the following views, all
built by the project's Makefile from a clean checkout (``make views`` writes
them to ``build/views``).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Notes
   * - GDS
     - the routed layout. The SRAM macros (``fakeregfile_64x64``,
       ``fakeregfile_32x46``) are placeholders with LEF and typical Liberty
       only, so their cells in the GDS are empty, and the chip merges the
       SRAMs' layout.
   * - abstract LEF
     - outline, pins and obstructions, with the reserved M7 tracks left open
   * - Liberty
     - one per corner (SS 0.63 V 100 C, FF 0.77 V 0 C), written with one
       corner per session and ideal drivers on every input, since the top
       level adds its own
   * - netlist
     - the final Verilog netlist, with scan inserted and without tap and
       filler cells
   * - SPEF
     - extracted parasitics; the kit has one set of extraction rules, used
       at both corners
   * - SDC
     - the ``func`` constraints as read at each corner, flattened, and the
       repository's SDC for ``func`` and ``shift``

The macros' Liberty is typical only and is used with a 10% derate, so timing
through a macro in these views is an estimate. The ECO revision comes with its
count of touched standard cells and a comparison showing its clock tree
unchanged from the base.


Later revision
==============

The top level's floorplan revision is not approved before our netlist freeze,
so the revised block is made as an ECO on the routed base database. It keeps
the base's RTL and scripts as they are.

* The mesh stop moves away, so the host input budget rises to 680 ps, and the
  readies, which share its wires, rise with it (about 530 ps left inside).
* The DFI output budget rises to 625 ps.
* Channel 1's write-data and tag bus (``dp1_*``) moves to the east half of the
  south edge at 560 ps, because its data-path block moves beneath us.

The clock tree is frozen. No clock cell is added, removed, resized or moved,
and every flop keeps its clock leaf. At most 3% of the standard cells may be
added, removed, moved or resized. The SRAMs, the outline and every other pin
stay where they are. Setup and hold must hold at both corners, and the revised
database passes the same sign-off, with the same limits, as the base.

Channel 1's data-path output register is placed at the south end of its
register channel in the base design so that the ECO reaches the new pins
without moving flops far from their clock leaves.
