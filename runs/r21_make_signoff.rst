===========================================
r21: one make signoff from an empty build
===========================================

The machine was replaced again, so the build folder started empty. This run
is the first ``make signoff`` as one command: ``make -k -j2 signoff
SIGNOFF_ARGS=--record`` at 8 threads (14 for detailed routing), from 1604c66
with RTL 8b2a9d6. It takes the base to GDS, runs the project's own checks
and the full ``signoff run`` of the base, and routes the ECO revision beside
that sign-off.

Two faults of the Makefile showed in the first minutes. Under ``-j2`` the
ORFS make ran the steps of the placement stage side by side, so detailed
placement read a database that global placement had not yet written, and the
own checks ran before the final database existed. ORFS's make now runs with
``-j1``, and the base's sign-off target starts the checks once the final
stage is made (1604c66). The run was started again from there, with synthesis
and floorplan kept by their keys.

Base flow
=========

Every stage repeated r20 exactly at the same thread counts, so r20's record
holds the detail:

.. code-block:: text

   synth 234 s   floorplan 68 s   place 524 s   cts 431 s   groute 3704 s
   route 5899 s  mend 530 s       final 671 s

   after the tree        worst slack max 12.75   worst slack min 1.24
   global route round 1  worst slack max -361.67 (GRT-0116, every net routed again)
   end of groute         worst slack max 17.69   worst slack min 5.01
   Route: before the slew repair, 38 pins over the slew limit
   Route: after the slew repair, 0 pins over the slew limit
   detailed routing      Number of violations = 0.  Total wire length = 1432551 um.
   mend                  worst slack max 35.91 (Vt hold: 114 endpoints, 2 left below 0)

The stages took 12,061 s (3 h 21 min) against r20's 12,435 s. CI ran
beside the global-route stage in a separate checkout of 1604c66 with an
empty HOME, and passed its seven steps in 1,051 s.

Own checks
==========

.. code-block:: text

   XCHECK PASS: 620 cycles with every control output known
   check_floorplan: all passed        (floorplan, placed and final databases)
   ok   Vt mix LVT 34057, RVT 104088, SLVT 13461 (8.9%)
   ok   1342 reserved M7 tracks free, blocked and off the track grid; 4822 M7 shapes between them
   ok   8 scan chains hold all 16864 scan flops
   SCAN PASS

``make port-clocks`` at SS:

.. code-block:: text

   interface registers      min     mean      max   spread
   host        360    392.5    399.4    414.0     21.5
   dfi0         25    379.0    404.0    420.8     41.9
   dfi1         25    406.2    413.7    418.5     12.3
   dp0         320    393.8    400.8    408.1     14.4
   dp1         319    397.1    407.5    420.3     23.3
   reg          82     87.1     90.6     95.4      8.4
   mclk      16790    351.0    406.2    544.5    193.5

Sign-off of the base
====================

``signoff run signoff/lodwar_mcs.toml -j 6 --record`` ran on the final GDS
beside the ECO's routing and took 4,786 s:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1731 s
   PASS  slack        45 of 45 items passed, 1744 s
   PASS  drc          3 of 3 items passed, 2480 s
   PASS  routing      6 of 6 items passed, 4786 s
   SIGNOFF OPEN lodwar_mcs (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

   pass setup/func/SS | 0.035906 ns (at least 0)
   pass hold/func/FF | 0.004799 ns (at least 0), host_wd_data[244] to u_write_data.beat_pin[244]$_DFF_P_/D
   pass slew/func/SS | 0 pins over; worst _187644_/B2 0.3078 ns (at most 0.32)
   pass port_skew/func/SS/mclk | 0.024544 ns (at most 0.0625)
   pass slew/func/TT | 38.048 ps (at most 60)
   pass drop/VDD | 1.9673 % (at most 2.5)
   pass drop/VSS | 1.4567 % (at most 2.5)
   pass total | 118.6 mW on the run test=workload, mode func, corner TT
   fail limits/shift | set_max_delay: 10 (at most 1.25)

So the slew round ahead of detailed routing closed the electrical group, and
the only open item is the shift bound on ``scan_en``, which stands in
``signoff/pending`` with its reason. runs/signoff.csv was renewed by this run.

ECO revision
============

The revision's Vt repair touched no cell, as in r16, and left the 320 moved
``dp1_*`` nets to route among the kept wires:

.. code-block:: text

   ECO: 2278 clock nets and 2774 clock cells set dont_touch
   Vt slew round 1: 0 pins over
   Vt hold: 2 endpoints left below 0 ps
   ECO: touched cells 0 (0 added, 0 removed, 0 resized, 0 moved) of 151606 standard cells, 0.00%
   ECO: 151893 nets keep their wires
   ECO: 364 kept nets lose their non-default rule

The first attempt stopped near the end of its first iteration with DRT-1231 at
a scan flop's scan-enable pin in channel 0, far from the moved nets, as in
r16. The stage took up that cell's four nets and routed again. The second
attempt's first iteration took 36 min at 8 threads and left 3,971
violations:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0     48      0    343      0     62      0     45      0
   Metal Spacing       27      0     54      0     51      0     22      0     26      0      3
   Short              117     10    330      4    320     72    734      7    418      0      4
   eolKeepOut          87      0    189      0    240      0    137      0     87      0      9
   Total wire length = 1456716 um.

With the non-default rule cleared, the M1 and M2 spacing markers that r16
(595 and 1,000) and r19 (655 and 629) showed are gone: M1 has none and M2 has
27. What is left are shorts and cut spacing on M3 to M6 where the new wires,
about 24,000 um, cross the kept ones over channel 1's macros, the pattern
r16 also showed. The next iterations brought the count to 1,611, 1,573 and
then 1,546, where it stayed through iteration 64, each later iteration taking
no time:

.. code-block:: text

   violation type: Short
           srcs: net:dp1_wr_data[48] net:net34619
           bbox = (194.4960, 17.0130) - (194.5200, 17.1010) on Layer M5
   violation type: Short
           srcs: net:dp1_wr_data[182] net:g_channel\[1\].u_datapath.g_buffer\[1\].u_sram.read_data\[11\]
           bbox = (232.1640, 32.7730) - (232.1820, 32.8130) on Layer M3

Every one of the 1,546 markers has a moved ``dp1_*`` net on one side and a
kept net on the other. The router does not take up a kept net, which has no
guides, and does not move the new wire off it either. The next attempt should
take up the kept nets named in the marker report, give them guides and route
again, or route every net again (``ECO_ROUTE=all``).

The stage then went on as if routing had ended clean, because it checked only
that every net had wires, and wrote ``eco.odb`` with those markers. The final
stage of the revision had started on it when the run was stopped to land the
work. ``route_taken_up`` now fails when the router's marker report lists any
violation. Its count was run by hand on this report (1,546) and has not yet
failed inside a flow run.

Not run or not checked
======================

- A clean routed ECO database, its GDS, views and sign-off.
- ``make views`` ran on the base (the hand-off views); their content was not
  read.
- The one ``make signoff`` did not end, because it was stopped in the ECO's
  final stage, so its total time is not known. The base part, from the empty
  folder to the verdict, took about 5 h (12:27 to 17:27) at ``-j2``.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (sign-off on r18's database)
     - r21
   * - verdict
     - SIGNOFF OPEN, electrical and sdc open
     - SIGNOFF OPEN, sdc open
   * - setup at SS
     - +34.0 ps
     - +35.9 ps
   * - hold at FF
     - +5.1 ps
     - +4.8 ps
   * - pins over the slew limit
     - 17
     - 0 (worst 307.8 ps)
   * - IR drop VDD / VSS
     - 1.97% / 1.46%
     - 1.97% / 1.46%
   * - ECO routing, M1 and M2 spacing markers after the first iteration
     - 1,284 (r19's repeaters), 1,595 (r16's revision)
     - 27
