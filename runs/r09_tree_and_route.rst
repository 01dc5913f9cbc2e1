=============================================
r09: tree with the SRAM join fixed, and route
=============================================

Commits 0dfc09a (tree), 441dccf (global-route repair) and 2cfc667 (timing
ECO stage), on r08's synthesis, floorplan and placement, which the stage keys
showed unchanged. ``make groute THREADS=6``, then ``make final THREADS=12``.

Tree
====

The SRAM clock pins now join only ungated leaves, one macro to a leaf. The
tree then met setup (+1.0 ps) and hold (+0.2 ps) on placement parasitics, as
in r08, in 708 s, with 4,435 hold buffers and three endpoints mended by an HB2
cell each.

Global routing
==============

No overflow in the first pass of global routing, in 11 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1036937        545595           52.62%             0 /  0 /  0
   M3             1423019        718331           50.48%             0 /  0 /  0
   M4             1094659        456190           41.67%             0 /  0 /  0
   M5             1083692        298540           27.55%             0 /  0 /  0
   M6              719454        241385           33.55%             0 /  0 /  0
   M7              230430          7822            3.39%             0 /  0 /  0
   Total          5588191       2267863           40.58%             0 /  0 /  0

The repair round on global-route parasitics took setup from -239 ps to 0 in
799 s and hold to +5.0 ps within 1% of the instances in buffers (258 s). Once
the round's cells were placed and their nets routed again, setup read
-108.8 ps and TNS -0.74 ns at 25 endpoints, led by channel 0's ready bits and
refresh side command, on pool entry fields whose output nets had grown to
about 26 fF with slews over 300 ps:

.. code-block:: text

   Startpoint: g_channel[0].u_channel.u_pool.g_fields[26].bank[4]$_DFF_P_
   Endpoint: g_channel[0].u_channel.u_bank_pick.candidate_ready[26]$_SDFF_PP0_
        7   26.2  337.7  192.7  646.4 ^ ...g_fields[26].bank[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       15    9.9  201.4  226.6  873.0 v _161066_/Y (INVx1_ASAP7_75t_R)
                                -108.8   slack (VIOLATED)

Detailed routing was started on this database, and these misses are left to
the timing ECO stage on the routed database (``make fix``).
