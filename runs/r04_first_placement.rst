====================================================
r04: first placement of the full block, 222,778 cells
====================================================

Netlist of r02 (RTL of commit 3fce11e), ``make floorplan place`` on 8 threads,
SS corner, placement parasitics, ideal clocks.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die, core
     - 321.57 x 214.38 um, core 66,641 um2
   * - utilization
     - 44.2% at floorplan, 44.6% after placement (target 47%)
   * - scan
     - 25,359 SDFH, seven mclk chains of 3,604 flops and one cfg_clk chain of 131
   * - Vt mix
     - 9.4% SLVT, 23.6% LVT, 67% RVT
   * - global route
     - no overflow; M2 53%, M3 49%, M4 41%, M5 20%, M6 31%, M7 2.5%
   * - setup at SS
     - WNS -366 ps, TNS -64.2 ns
   * - stage times
     - synthesis 17.5 min, floorplan 12 min (10 in the stock metrics report), placement 53 min (global 42)

The worst path (-366 ps, about 45 cells) starts at the age-cap register bit in
the west strip, crosses the die on about 270 ps of repeaters, and goes through
the combinational over-age compare of all 64 entries, the forcing logic and the
oldest-forcing pick into ``u_mode.column_held``. Registering the over-age flag
in the pool takes the register file out of that path, since ages count in
steps of 16 cycles and a flag one cycle late changes nothing. The channel-pick
loop itself was -89.5 ps here (``u_pick.broadcast_bank[0]`` to
``u_pick.dfi_address[3]``, 26 cells with 7 repeaters).

Utilization came out under target because the die was sized before ABC's
buffers were removed; ``flow/floorplan.tcl`` now sizes from the netlist after
that step. The placed database passed ``scripts/check_floorplan.tcl`` and the
four faulty copies were rejected. Clock tree, routing and IR drop were not run
on this netlist, because the cell count needs the RTL change of r02 first.
