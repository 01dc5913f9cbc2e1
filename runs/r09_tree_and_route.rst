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

The macro region's congestion (review finding R8) is read from the route
guides of this database by ``scripts/report_congestion.tcl`` (``make
congestion``): each guide uses a track on every gcell edge it crosses along
its layer, against the tracks less the 0.25 adjustment, in tiles of 10 um.
The macro region is east of the bar. Its busiest tile uses 74% of its busiest
layer, against 94% in the logic area, where M3 peaks in most tiles.

.. code-block:: text

   Global-route usage of build/flow_r09/grouted.odb, tiles of 10.0 um, highest layer in percent
   (north at the top; | marks the west edge of the macro region)
      0   0   0   0   0   0   0   6   6   1   1   0   0   0   0   0   0   1   9|  15  12   8   3   3   3   1
      1   0   0   0   1   6   7   8   7   6  11   4  10  35  41  37  22  45  30|  36  39  12  18  58  13  13
      9   7  16  14  14   9   6   7   5   6  17  47  68  65  57  52  45  48  31|  33  40  17  13  53  14  23
     20  21  51  44  44  47  27  56  68  73  69  85  80  84  76  56  42  46  30|  40  50  27  18  61  36  29
     20  22  52  46  48  51  58  78  81  84  69  81  83  79  80  72  65  51  34|  35  49  49  44  55  44  36
     28  19  50  41  49  43  82  78  86  84  82  79  74  76  78  83  74  78  34|  40  49  32  54  66  28  46
     20  22  46  41  48  46  82  88  86  90  76  83  78  78  81  82  75  73  30|  47  47  44  45  57  46  37
     23  37  41  42  51  51  72  77  85  92  83  79  78  74  83  76  72  65  54|  51  59  62  54  44  38  16
     35  48  58  60  64  65  74  75  83  85  83  75  76  75  79  81  75  69  68|  61  59  43  52  42  19   8
     27  48  54  52  52  49  56  56  73  86  79  77  80  74  79  81  75  71  72|  74  62  33  34  27   6   4
      9  27  44  44  51  45  45  37  58  77  76  74  68  70  77  74  74  54  36|  46  41  10  16  12  15   9
     18  46  53  54  60  60  63  54  79  93  89  89  70  75  86  80  82  68  46|  59  62  35  32  24  25  13
     34  45  52  53  60  53  63  76  81  87  82  83  68  78  77  81  75  65  24|  44  51  26  22  34  19  10
     25  36  36  43  52  43  74  88  86  92  90  88  65  81  80  78  71  67  18|  26  42  18  28  36  29   9
     34  57  61  45  44  43  83  82  83  86  82  83  71  79  76  68  49  54  32|  44  50  32  28  35  24  15
      7  16  20  15  11  10  54  84  86  94  85  88  81  77  77  67  60  55  45|  48  46  24  24  20  30  11
      0   0   0   1   1  27  67  83  81  87  81  83  78  83  75  77  61  52  25|  26  24  11   9   9  24  12
      0   0   0   0   0  14  48  85  87  91  72  79  86  73  55  47  36  27   4|   2   1   2   1   0   6   4
   highest tile 94%, highest in the macro region 74%; 1176220 guides
   layer that peaks in each tile: M4 118 M5 14 M2 35 M3 243 M6 40

Detailed routing was started on this database, and these misses were left to
the timing ECO stage on the routed database (``make fix``). The flow now
repairs in two rounds after global routing, the second on the routes of the
first.

Detailed routing, stopped
=========================

Detailed routing ran at 12 threads. Pin access took about 6 minutes, and the
first iteration was still at 70% after 50 minutes, with 42,733 violations
open and the router's resident size at 44.6 GB of the machine's 47 GB:

.. code-block:: text

    Completing 30% with 21940 violations.
    elapsed time = 00:10:52, memory = 32166.11 (MB).
    Completing 60% with 42733 violations.
    elapsed time = 00:31:12, memory = 37246.75 (MB).
    Completing 70% with 42733 violations.
    elapsed time = 00:49:55, memory = 39313.84 (MB).

It was stopped there, because it could not finish before this round of work
had to end, and the memory left no room for anything else. Detailed routing of
the block needs fewer threads (the router's memory grows with them) and, at
about 50% use of M2 and M3 in global routing, probably more room for pin
access than the stock 0.25 adjustment leaves. The flow now routes at 6
threads unless ``ROUTE_THREADS`` says otherwise; neither change has been
tried.

Not run in r09: the rest of detailed routing, the timing ECO, fill, GDS, the
hand-off views, the scan shift on the final netlist and the full sign-off.
