=====================================================
r17: rebuild on a new machine, clock leaves reworked
=====================================================

The machine was replaced and its build cache lost, so the flow was rebuilt
from an empty build folder at 8 threads, from commit b11e40b for synthesis to
placement and with the tree and global-route changes of f198751 (first form)
after it. This machine is faster: synthesis took 211 s (r14: 556), floorplan
63 s (138), placement 483 s (1,138), the tree 410 s (1,001) and the global
route stage 2,827 s (7,787).

Why
===

r15 and r16 left 52 clock pins over sign-off's 60 ps at TT: register leaves
that also drive a write-buffer macro's two clock pins, and gated leaves of the
pool entry fields whose flops spread over up to 100 um. The leaf split existed
only in the timing ECO stage's round with moves, whose routing stalls. So the
tree stage now gives each macro's clock pins a BUFx12 of their own, fed from
the net that feeds the nearest register leaf, and splits slow leaves before
the repair, and the global-route stage splits again on the global route.

First tree and global route
===========================

The macro buffers were placed 1.4 to 5.9 um from the leaf they stand beside:

.. code-block:: text

   CTS: g_channel\[0\].u_datapath.g_buffer\[0\].u_sram.u_macro clock pins on clkbuf_macro_0,
        fed from clknet_7_111__leaf_mclk_regs beside clkbuf_leaf_498_mclk_regs, 1.6 um away

The split, which moved the farther half of a slow leaf's loads to a new
buffer, did not work. It found 18 leaves over 45 ps (SS, placement
estimates), then 34 and 62 in its second and third passes, and at global
routing 28 and 25 more, 14 of them the macro buffers' own nets at 51 ps, which
a buffer in series cannot make faster. On the global route a pool field's
flop read 233.9 ps behind six split buffers in series:

.. code-block:: text

     2    7.4   16.9   26.9 1688.2 ^ clkbuf_split_cts3_335696/Y (BUFx12_ASAP7_75t_L)
     2   11.3   21.4   29.3 1717.5 ^ clkbuf_split_cts2_435663/Y (BUFx12_ASAP7_75t_L)
     ...
     2   55.3   55.9   40.1 1861.8 ^ clkbuf_split_cts3_3635729/Y (BUFx12_ASAP7_75t_L)
               232.3   69.7 1931.4 ^ g_channel[1].u_channel.u_pool.g_fields[47].row[15]$_DFF_P_/CLK

The slew at the buffers' outputs is 17 to 56 ps, and the last net carries
55 fF to a flop that stands far from the rest of its field. Halving the loads
puts each new buffer between near and far loads, so the far flop stays on a
long wire. Nine flops read over 45 ps at SS, where r15 had 33 leaves.

Setup at the end of global routing read -150.5 ps (79 endpoints, TNS
-5.86 ns), where the second repair round had ended at +7.3 ps:

.. code-block:: text

   Global-route repair, round 2
   worst slack max -188.03
       final |  0 |  777 |  87 |  5 |  77 | +0.1% |  7.286 | ...
   worst slack max -150.45          (after legalization and incremental routing)

The worst path crosses a net of 57 fF between cells 106 um apart (x = 162.6
and 56.4 um). The stage started incremental global routing only after the
repair, so the repair read the nets it changed on their old routes. Hold
ended at +2.5 ps, and global routing had no overflow.

Fix
===

* The split now moves the loads more than 20 um from the driver to one
  buffer per 20 um tile at their centre, in a single pass, and leaves nets
  with macro loads alone unless registers share them.
* Incremental global routing starts before the repair in each round, as in
  the platform flow's own global-route repair.
* The global-route repair keeps 10% below the slew and capacitance limits.

The global route with these changes was run at the end of the session. Its
tree stage found the same 18 leaves over 45 ps and split them with 66
buffers, one per tile of far loads, and ended at +12.75 ps setup and +1.24 ps
hold. The first global-route round began at -361.7 ps, repaired with
incremental routing running, and stopped when the incremental route ended:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: global_route.tcl, 121 GRT-0116

So starting incremental routing ahead of the repair, as committed in
f198751, fails on this database, and the congestion it reports was not read
before the session ended. The order of f198751 therefore needs another look
before the next run: either its congestion is read and removed, or the
repair goes back after the incremental start with a third round.

Not run or not checked
======================

* The congestion map of the failed incremental route, detailed routing, the timing ECO,
  final stage, views and sign-off. There is no routed database of this run.
* Whether a 20 um tile is the right reach was not compared with others.
* The ECO revision, which needs a routed base.
