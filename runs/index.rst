====
Runs
====

One row per run that decided something. Setup figures are at SS with 38 ps of
uncertainty and 5% derate; hold is at FF.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - GR overflow
     - DRC
     - cells
     - cell area (um2)
   * - r01
     - 3fce11e
     - synthesis stopped in ABC
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r02
     - 3fce11e
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 222,778
     - 26,440
   * - r03
     - 9f21234
     - one channel, trial placement
     - -532 to -712
     - n/a
     - n/a
     - n/a
     - n/a
     - about 80,000
     - about 10,900
   * - r04
     - 3fce11e
     - detailed placement
     - -366
     - -64.2
     - not run
     - 0
     - not run
     - 222,778
     - 28,286 after scan swap
   * - r05
     - 9d2cda6
     - one channel, trial placement with repair_timing
     - +5.9
     - 0
     - n/a
     - n/a
     - n/a
     - 45,803 (read pool 32)
     - n/a
   * - r06
     - 9d2cda6, read pool 32
     - detailed placement
     - -75
     - -3.15
     - not run
     - not completed
     - not run
     - 147,523
     - 19,454
   * - r07
     - 8f04b67
     - detailed placement
     - -103.5
     - -4.90
     - not run
     - not completed
     - not run
     - 135,036
     - 17,704
   * - r08
     - 8b2a9d6, dd073c0
     - global route; stopped in its hold repair
     - +7.9 placed (-21.1 before setup repair); +1.0 after the tree; -239.2
       at global route before repair, +0.02 after
     - 0 placed and after repair
     - -90.5 at SS after the tree before repair, +0.2 after
     - 0 (placement and after the tree)
     - not run
     - 138,581
     - 17,933
   * - r09
     - 0dfc09a, 441dccf
     - detailed routing, stopped at 70% of its first iteration
     - +1.0 after the tree; at global route 0 after repair, -108.8 once the
       repair's nets were routed
     - -0.74 at global route
     - +0.2 after the tree, +5.0 at global route
     - 0 (after the tree); macro region's busiest tile 74%
     - 42,733 open in the first iteration of detailed routing
     - 138,581
     - not measured

   * - r10
     - 2ee1268 (RTL 8b2a9d6)
     - GDS, without the timing ECO stage; first full sign-off run
     - +3.2 placed; +0.4 after the tree; -22.1 at global route after two
       repair rounds; -100.7 on extracted parasitics (flow report)
     - -8.75 on extracted parasitics (219 endpoints)
     - +0.8 after the tree, +5.0 at global route, -1.5 extracted (3 endpoints)
     - 0 (after extra iterations); macro region's busiest tile 75%
     - 0 after 2 h 35 min of detailed routing
     - 138,570
     - 18,020 placed
   * - r11
     - 7fa62dd, 46bf3a4 (RTL 8b2a9d6), on r10's routed database
     - timing ECO stage: repair done; routing of the changed nets stopped in
       its seventh iteration, no longer converging
     - -100.7 on extracted parasitics before repair; +0.14 after repair on
       extraction and estimates, before routing
     - -8.75 before repair, 0 after repair before routing
     - +11 after hold repair (1,539 buffers), before routing
     - n/a (incremental global route of 13,154 nets)
     - 66,564 after the router's first iteration, 1,171 after its sixth
     - r10's and 1,604 new (1,539 hold, 39 repair, 7 clones, 19 clock)
     - not measured
   * - r12
     - d8d07c6, b27fd02 (RTL 8b2a9d6), on r10's routed database
     - timing ECO: r11's repair with every net routed again, final stage and
       GDS, timing group of sign-off on it; then the mend round's repair,
       and its routing of the changed nets, stopped in its third iteration
     - +0.14 after r11's repair; -125.4 once every net was routed again;
       +5.1 after mend's repair, before its routing
     - -7.25 after the full reroute (214 endpoints)
     - -21.6 after the full reroute (5 endpoints at FF), +5.1 after mend's
       repair
     - n/a (incremental global route)
     - 0 after the full reroute (eight iterations, 3 h 2 min); mend:
       11,997 after its first iteration, 1,477 after its second
     - r10's, 1,604 of r11 and 40 of mend
     - not measured
   * - r13
     - 176b99e to 332fa64 (RTL 8b2a9d6), on r10's routed database
     - timing ECO: repair on extraction with calibrated estimates for the
       changed nets; first routing stalled in its sixth iteration; routing
       of every net on new guides started again
     - -100.7 before repair; +2.8 after repair on extraction and estimates,
       before routing
     - -8.75 before repair
     - +15.0 after hold repair (198 buffers), before routing
     - n/a (global route of the whole block for new guides)
     - first routing: 41,346 after its first iteration, 929 after its fifth
     - r10's and 8,245 added, moved or resized
     - not measured
   * - r14
     - f7697b9 (RTL 8b2a9d6), clean rebuild
     - global routing; detailed routing stopped after its first iteration
       (61,049 violations), since it could not reach sign-off in the session
     - -5.96 placed; +0.55 after the tree; +7.98 at global routing, all on
       estimates with 1.25 times the platform's wire capacitance
     - 0 at global routing
     - +5.01 at global routing (4,539 + 32 hold buffers)
     - 0 (16 extra iterations)
     - 61,049 after the first iteration
     - 142,492 placed, 149,544 after the tree
     - 18,280 placed, 19,278 after the tree
   * - r15
     - f7697b9 (RTL 8b2a9d6), detailed routing of r14's global route
     - GDS; the timing ECO stage's Vt round found nothing to swap; full
       sign-off run: SIGNOFF FAIL, 24 checks pass, hold (1 endpoint at FF),
       slew (34 pins) and clock slew at TT (52 pins) miss
     - +24.14 on the flow's extraction (r14: +7.98 at global routing)
     - 0 on the flow's extraction
     - -3.47 on the flow's extraction (worse of SS and FF); -4.86 at FF in
       the final report
     - 0 (r14)
     - 0 after eight iterations (6 h 13 min at 10 threads; 61,049 after the
       first)
     - 151,282 at global routing (r14)
     - 19,500 (sign-off)
   * - r16
     - b11e40b (RTL 8b2a9d6), on r15's routed database
     - timing ECO stage's Vt round with slew and hold swaps; GDS; full
       sign-off run: slack passes once two stale pending rows go; open on
       clock slew (52 pins at TT), slew (11 pins of one net) and sdc
     - +24.14 (sign-off)
     - 0
     - +5.0 (sign-off; r15: -3.5 at FF)
     - n/a (no routing)
     - 0 (r15's wires; no cell moved)
     - 151,282 (88 Vt swaps)
     - 19,500 (sign-off)
   * - r16 (ECO)
     - b11e40b (RTL 8b2a9d6), ECO revision on r16's final
       database
     - repair by Vt swaps (no cell touched); routing of the 320 moved nets
       stopped twice with DRT-1231, then stopped by hand in its second
       iteration
     - +24.14 on the base's extraction with the moved nets estimated
     - 0
     - met (0 endpoints below 0 ps)
     - n/a (global route for guides only)
     - 5,135 after the first iteration
     - 151,282 (0 touched)
     - not measured
   * - r17
     - b11e40b to f198751 (RTL 8b2a9d6), clean rebuild on a new machine
     - global routing; macro clock buffers and the first leaf split, which
       built buffer chains; setup fell after the repair because incremental
       routing started after it; the rerun with the reworked split and
       incremental routing ahead of the repair stopped with GRT-0116
     - +0.32 placed; +12.87 after the tree; -150.45 at global routing
     - -5,863 at global routing
     - +2.53 at global routing
     - 0
     - not run
     - not counted
     - not measured
   * - r18
     - 3c9d4b2 (RTL 8b2a9d6) to global route, then ceebd51's later stages
       with FLOW_KEEP=groute; clean rebuild on a new machine
     - final database and GDS, sign-off in two runs (clocks, sdc and ir
       apart, r19's session); detailed routing 0
       violations after 3 h 21 min; each global-route round's incremental
       route ended with overflow (GRT-0115), which the stage did not measure
     - +12.75 after the tree; -361.67 on the first global route; +19.23
       after the third round; +33.96 on the final stage's extraction
     - 0 at global routing and after final
     - +5.01 at global routing; -1.81 after the timing ECO stage
     - overflow after the incremental routes, size not printed; 94% in the
       busiest 10 um tile
     - 0 after detailed routing
     - 151,271
     - not measured
   * - r19
     - 30a0469 and 9b874d3 (repeaters, stopped), then 7fac3c1 (Vt swaps
       alone) on r18's routed database
     - timing ECO stage with repeaters: routing of 11 nets among the kept
       wires stopped at 1,438 violations; with Vt swaps alone, final
       database, GDS and the full sign-off run (SIGNOFF OPEN on electrical and sdc)
     - +33.96 on the flow's extraction; +34.0 in sign-off at SS
     - 0
     - +5.1 in sign-off at FF; -1.81 on the flow's extraction
     - r18's
     - 1,496 after the repeaters' first routing iteration; 0 on the final
       database
     - 151,271
     - not measured
   * - r20
     - ca22e9b (RTL 8b2a9d6), clean rebuild on a new machine, with the
       slew round ahead of detailed routing
     - final database and GDS, own checks; the full sign-off run was cut
       off with the machine before its verdict
     - +12.75 after the tree; -361.67 on the first global route; +17.69
       after the third round; +17.90 after the slew round; +35.91 on the
       final stage's extraction
     - 0 at global routing and after final
     - +5.01 at global routing; -2.10 after the timing ECO stage
     - GRT-0116 after round 1's incremental route, none after rounds 2
       and 3; 93% in the busiest 10 um tile
     - 0 after detailed routing
     - 151,606
     - 22,752 (54% of the core)
   * - r21
     - 1604c66 (RTL 8b2a9d6), one ``make -j2 signoff`` from an empty build
       folder on a new machine
     - final database, GDS, own checks and the base's full sign-off
       (SIGNOFF OPEN on sdc); the ECO revision's routing among kept wires
       ended with 1,546 markers
     - +35.91 on the final stage's extraction; +35.9 in sign-off at SS
     - 0
     - +4.8 in sign-off at FF; -2.10 on the flow's extraction
     - as r20
     - 0 on the base; 1,546 left by the ECO routing (3,971 after its first iteration)
     - 151,606
     - 22,752 (54% of the core)
   * - r22
     - aa5cc1b (RTL), then 7ec2a65 and a603cdc; clean rebuild on a new
       machine after two RTL mends
     - final database, GDS, views, own checks and the base's full sign-off
       (SIGNOFF FAIL on one hold endpoint at FF, sdc open); the ECO
       revision's routing rounds among kept wires not finished
     - +29.74 on the final stage's extraction; +29.7 in sign-off at SS
     - 0
     - -0.155 in sign-off at FF (one endpoint); -0.22 on the flow's extraction
     - none after three global-route repair rounds
     - 0 on the base; 4,801 after the ECO's first routed iteration
     - 152,177
     - 22,791 (54% of the core)
   * - r23
     - bcd4905 to 59bc684 (timing ECO stage and ECO scripts); r22's stages
       up to detailed routing kept
     - base final, views and two full sign-offs (SIGNOFF FAIL on 2 M1
       spacing markers at a moved via); the ECO revision routed in full, with
       views and sign-off (SIGNOFF FAIL on 94 open nets, 5 slew pins and one
       hold endpoint)
     - +29.74 on the base's extraction; the revision -28.86 after routing,
       +14.64 after its Vt swaps
     - 0
     - +5.00 on the base's extraction, passing in its sign-off; the
       revision -0.085 in sign-off at FF
     - none
     - 2 M1 spacing markers in the base's sign-off; 0 from the revision's
       router
     - 152,177
     - 22,791 (54% of the core)
   * - r24
     - 127b00c (base) and 64f39d3 (ECO); r22's stages
       up to detailed routing kept
     - base final, views, own checks and full sign-off (SIGNOFF OPEN, sdc
       only); the ECO revision routed in full from r24's base, with views,
       own checks and full sign-off (SIGNOFF OPEN, sdc only)
     - base +29.7 in sign-off at SS; the revision +6.9 in sign-off at SS
     - 0
     - base +0.79 in sign-off at FF; the revision +1.36
     - none
     - 0 on both
     - 152,177 (base), 152,635 (revision)
     - 22,791 (54% of the core)
   * - r25
     - 976c9ca (RTL and stages), 4108539 (sign-off)
     - base rebuilt from an empty build folder to final, views, own checks and
       full sign-off (SIGNOFF FAIL: electrical, 2 slew pins 0.4 and 0.2 ps
       over at SS; sdc open); the ECO revision's repair and global route
       only, stopped at detailed routing
     - +33.5 in sign-off at SS
     - 0
     - +5.09 in sign-off at FF
     - none
     - 0
     - 152,610
     - 22,845 (54% of the core)
