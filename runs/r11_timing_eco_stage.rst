=================================================
r11: the timing ECO stage on r10's routed database
=================================================

Commits 7fa62dd to 46bf3a4 on the frozen RTL of 8b2a9d6. The stages up to
detailed routing were taken from r10 as they stood (``make fix
FLOW_KEEP="synth floorplan place cts groute route" ROUTE_THREADS=10``), so the
routed database is r10's, built with the flow SDC of 2ee1268. The timing ECO
stage ran on it with the flow SDC of 7fa62dd, which keeps hold and removal
checks on the reset and DFI init inputs. A clean rebuild applies that SDC from
synthesis on; it has not been run.

Cause and fix
=============

r10's sign-off run failed setup by 100.7 ps at SS, slew at 319 pins, hold by
0.7 ps at FF, clock slew at TT at 39 pins, and in shift the removal and hold
checks of the reset and DFI init inputs by up to 47 ps. The stage that repairs
such misses on the routed database (``flow/fix_timing.tcl``) had not run past
its first extraction. Four faults of the stage came to light in this run, each
found from the tool's own lines:

* ``extract_parasitics`` only fills the extraction database, so timing ran on
  no wire parasitics at all and read +340 ps of setup slack. The stage now
  writes a SPEF and reads it for each corner, and then reads -100.70 ps and
  TNS -8.748 ns, exactly sign-off's figures.
* ``detailed_route -bottom_routing_layer`` is refused (DRT-0509). The layers
  come from ``set_routing_layers``.
* Every net of the routed database keeps the guides of its global route, so
  the router routed all 149,915 nets again beside their old wires (1,330,000
  track-assignment wires, as in a full route). Nets that keep their wires now
  give up their guides first, and the router gets 308,000 guides.
* Extraction in the same session reorders every wire into a tree, which the
  router then reads as some 2.4 million violations in its first iteration, with
  or without the guides. Extraction now runs in a session of its own
  (``flow/extract.tcl``), as the routed database must stay as the router wrote
  it.

The clock slew misses were read on r10's final database at TT and SS. Two
kinds of leaf exceed the limit. Thirteen leaves of the register tree also
drive a write-buffer macro's two clock pins (25 fF each), so a BUFx12 drives
57 fF and every flop on the leaf sees 61 to 80 ps at TT. Six leaves behind the
pool entry fields' clock gates spread their 8 or 9 flops over 26 fF of wire,
and the far ones see up to 81 ps. At SS the same pins read 1.24 to 1.36 times
their TT figure. ``flow/split_clock_nets.tcl`` now splits every leaf with a
clock pin over 60 ps at SS: the macro pins go to a buffer of their own beside
the macro, otherwise the far half of the loads goes to a new buffer at their
centre.

The DRT-1231 stop (a pin without an access point, on a net the repair had not
touched) came at the same flop in every attempt. The stage saves the repaired
database ahead of detailed routing, and ``make fix`` starts again from it with
the nets of that pin's cell taken up, as the tool's messages suggest.

Repair
======

.. code-block:: text

   Fix: before repair
   worst slack max -100.70
   worst slack min -33.04          (shift-style hold on the reset inputs, now in the flow SDC)
   tns max -8747.60
   Clock split: 19 leaves over 60.0 ps
   [INFO RSZ-0034] Found 52 slew violations.
   [INFO RSZ-0038] Inserted 36 buffers in 52 nets.
   [INFO RSZ-0094] Found 212 endpoints with setup violations.
       final |  0 | 732 | 3 | 7 | 47 | +0.0% | 0.136 | ... | 0 |
   [INFO RSZ-0051] Resized 732 instances: 211 up, 0 up match, 0 down, 521 VT
   [INFO RSZ-0046] Found 3703 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1539 hold buffers.   (worst hold +10.99 ps against the 15 ps margin)
   Fix: 3938 cells added, moved or resized, 5921 cells beside them, 13154 nets to route again

Setup repair took every endpoint to +0.136 ps on the extracted parasitics of
the untouched nets and estimates for the changed ones. Hold repair stopped at
its cap of 1% of the instances with the worst hold at +11 ps, inside the 15 ps
margin but met.

Routing
=======

The router took 6 minutes for pin access and then ran its first iteration
over the whole die, as in a full route, for 45 minutes at 10 threads:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     308417
   [INFO DRT-0199]   Number of violations = 66564.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   2246      0   2008      0    476      0    194      0
   EOL                  0      0    880      0    993      0   1064      0    292      0    234      0     14
   Metal Spacing      629      0   1537      0   1827      0   1034      0    297      0    223      0     14
   Recheck             12      0   3118      0   2476      0   1929      0    821      0    209      0     11
   Short                0      1   6192    438   7125    108   6292    391   3392     62   2376     19     13
   eolKeepOut           0      0   6000      0   4139      0   5235      0   1422      0    771      0     48

That is more than r10's full route left after its first iteration (60,620),
with shorts on every layer up to M6, where the new wires of the 13,154 nets
meet the old ones in the dense logic tiles. The next iterations converge
faster than r10's did:

.. code-block:: text

   iteration     0        1        2       3       4       5
   violations    66,564   5,119    2,975   1,356   1,191   1,171
   minutes       45       47       33      20      14      14
   r10           60,620   11,675   10,193  382     9       2

The router's resident size reached 47.5 GB, as in
r10's full route, so the worker data follows the die and not the nets routed.
A second swap file of 32 GB was added by hand beside r10's 16 GB one, outside
the flow.

From the fourth iteration on the count stopped falling, and the run was
stopped in its seventh iteration, 3 h 15 min into the stage, before fill, its
closing extraction or the database it writes. What is left is metal spacing on
M1 and M2 and did not move between the last two iterations:

.. code-block:: text

   Viol/Layer          M1     M2     M3     M4     M5
   EOL                  0      1      0      5      0
   Metal Spacing      572    527      0      1      0
   Short                0     38      2      0      1
   eolKeepOut           0      9      0     15      0

The router places no wire on M1, so the M1 markers are pin shapes of the cells
and the landing pads of vias on them. Our reading is that they stand between
the new or moved cells and the vias of nets that kept their wires: those nets
gave up their guides, and the router does not rip up a net without guides, so
it cannot move those vias. The nets of cells that abut a changed cell in its
row were routed again, but not those of the rows above and below, nor wires
that only pass over a changed cell. The markers themselves were not read,
because the router writes its report only at its end.

What we take from this
======================

An ECO of this size on a design this dense costs as much routing as the
whole block. The repair is large because the routed database missed by
100 ps and the hold margin of 15 ps asked for 1,539 buffers, and the nets of
5,921 neighbouring cells were taken up as a guard against DRT-1231, which did
not prevent it. A smaller ECO needs the route stage to leave less to repair:
global-route parasitics that read closer to extraction (r10 lost 80 ps
between them) and a hold margin nearer the 8 ps of uncertainty.

The next attempt should take up every net with a shape over or beside a
changed cell, found by a query of the routed shapes rather than by the cells'
rows, and read the router's markers after its second iteration
(``-drc_report_iter_step``) before it runs on.

Not run or not checked: a routed database with the repair, so the final stage,
views and sign-off on it; a clean rebuild with the new flow SDC from
synthesis.
