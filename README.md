# Lodwar-MCS

Lodwar-MCS is the request scheduler and address mapper for two DDR4-3200
channels of a 64-core server processor. It takes one request a cycle from the
fabric mesh stop, maps its address through eight programmable regions to a
channel, rank, bank group, bank, row and column, queues it in that channel's
read or write pool, and issues DRAM commands on one DFI 1:2 command interface
per channel. Write data waits in SRAM write buffers and leaves with its WR
command toward the channel's data-path block, and read tags leave with their
RD commands. It runs on the 800 MHz DFI clock and is closed flat in ASAP7 at
the slow corner (SS, 0.63 V, 100 C) with 14 two-port SRAM macros.

The design is **not signed off**. The RTL is at full size and frozen, every
bench run passes on the RTL and on both netlists, and the mutant and coverage
bars are met. One `make -j2 signoff` from an empty build folder (r21) took
the base to GDS with no routing violation, ran the project's own checks, which
pass, and the full `signoff run`, which gives SIGNOFF OPEN: 27 checks pass and
the one that fails, sdc, is on the pending list. Setup passes at +35.9 ps at
SS and hold at +4.8 ps at FF in both modes, no pin is over the slew limit,
clock slew at TT reads 38.0 ps against 60 ps, and DRC, LVS, routing,
equivalence, gate-level simulation, crossings, power and IR drop pass. What
stays open is the `scan_en` shift bound against the limits (below). The ECO
revision has no routed database yet: routing its 320 moved nets among the
base's kept wires ended with 1,546 shorts and spacing markers in r21, each
between a moved net and a kept one.

![Routed layout, runs r20 and r21](runs/final_r20.png)

The picture shows the routed block (257.58 x 171.72 um) with its standard-cell
density by tile: the 14 SRAM macros in two groups of seven in the east,
channel 0's in the north-east and channel 1's in the south-east, the logic
area at 50 to 80% with a few denser tiles, and the pins (host on the north
edge, DFI on the west half of the south edge, data paths on the east edge,
register, clock, reset and scan pins on the west edge).

## Targets

Each figure names the run record in `runs/` and the commit it was measured on.

| target | specification | measured | run, commit |
|---|---|---|---|
| mclk | 800 MHz (1.25 ns) at SS, 0.63 V, 100 C | placed, before the clock tree, on wire estimates with 1.25 times the platform's capacitance: WNS -3.2 ps after the placement's setup repair (-148.3 ps before it), -5.96 ps after detailed placement | r14, f7697b9 |
| mclk after the tree | the same, propagated clock | +12.75 ps setup, +1.24 ps hold on placement estimates (4,540 hold buffers); on the first global route -361.7 ps, and after three repair rounds with incremental routing, aiming 20 ps past zero, +17.69 ps setup (TNS 0) and +5.01 ps hold; the slew round ahead of detailed routing ends at +17.90 ps with no pin over the slew limit | r21, 1604c66 (as r20) |
| mclk after routing | the same, extracted parasitics, both corners, both modes | `signoff run` on the final GDS: setup +35.9 ps at SS with no violation, hold +13.6 ps at SS and +4.8 ps at FF, in both modes (the flow's own extraction: +35.91 ps setup, -2.10 ps hold) | r21, 1604c66 |
| timing ECO stage | Vt swaps on the routed database (`make mend`) | 114 cells change flavour for hold (114 endpoints under 5 ps before, two left under 0 ps on the flow's extraction, which sign-off reads at +4.8 ps); no pin over the slew limit, so no repeater | r21, 1604c66 |
| port-register clocks | skew and insertion delay at the port registers | sign-off's port skew at SS 24.5 ps on the mclk port registers (limit 62.5 ps), mean arrival 380.8 ps; `make port-clocks` at SS: mean insertion 399.4 to 413.7 ps on the mclk interfaces (spread 12.3 to 41.9 ps, dfi0 widest), 90.6 ps on the register port, all 16,790 mclk registers 351.0 to 544.5 ps | r21, 1604c66 |
| scan chains | every chain shifts on the final netlist (`make scan-shift`) | 8 chains, 16,864 flops, 512 bits through each (SCAN PASS) | r21, 1604c66 |
| cfg_clk, scan shift | 100 MHz, asynchronous to mclk; 100 MHz shift | both modes constrained; early sign-off passes constrained and exceptions; sdc fails the shift bound on `scan_en` against the limits' 1.25 ns (pending) | r08, dd073c0 |
| uncertainty | 38 ps setup, 8 ps hold | in both modes' SDC, held to the limits by early sign-off | r08, dd073c0 |
| host ports, north | 560 ps input delay (ready outputs too) | met at placement, 424 ps to spare | r08, dd073c0 |
| DFI ports, south | 500 ps output delay | met at placement | r08, dd073c0 |
| data-path ports, east | 500 ps output delay | met at placement | r08, dd073c0 |
| register port, west | 4 ns in and out | met at placement | r08, dd073c0 |
| outline | 1.5:1, long sides north and south, 47% starting utilization | 257.58 x 171.72 um, 47.0% at floorplan (r10), 50.7% placed, 53.0% after the tree | r14, f7697b9 |
| layers | M1 to M7, every third M7 track free | `make check-final` on the routed database passes: signal wires on M2 to M7 only, the reserved M7 tracks free; routed with no violation (1 h 38 min at 14 threads); sign-off's routing group passes | r21, 1604c66 |
| macro region (review R8) | pin channels that route | global route: busiest 10 um tile of the macro region 78%, of the whole block 93% (`make congestion`); routed with no violation | r20, ca22e9b |
| Vt mix | SLVT at most 25% of cells | 8.9% SLVT on the final database (13,461 of 151,606 cells; LVT 34,057, RVT 104,088), no flop in SLVT, clock gates and tree in LVT (`make check-final`) | r21, 1604c66 |
| static IR drop | 2.5% per rail | 1.97% on VDD, 1.46% on VSS at the workload's power of 118.6 mW, fed over the M7 pins (signoff ir; macro power from the specification's figures, so an estimate) | r21, 1604c66 |
| idle latency | at most 7 cycles | 6 cycles (`FIGURE idle_latency_cycles`) | bench, 8f04b67 |
| read bandwidth | 25.6 GB/s per channel | 25.60 GB/s (`FIGURE read_gbps`) | bench, 8f04b67 |
| size | about 50,000 cells (limits' setting 100,000, which sign-off's size check allows 1.5 times) | 138,567 synthesized cells at READ_POOL_DEPTH 24 (sign-off's count), 151,606 on the final database (sign-off's size check passes) | r21, 1604c66 |
| mutants | 85% of all, and 70% in control logic (the limits' bars) | 30 of 30 (100%) and 19 of 20 (95%); the survivor is proved equivalent | signoff mutants, r21, 1604c66 |
| coverage | 90% of lines and branches | 100% of lines (1,101) and of branches (332) | signoff coverage, r21, 1604c66 (RTL 8b2a9d6) |
| sign-off | SIGNOFF PASS at every level, base and ECO | base, full `signoff run --record` on the final GDS within one `make -j2 signoff` (80 min at 6 jobs): SIGNOFF OPEN, 27 checks pass (DRC, LVS, routing, electrical, equivalence, gate-level simulation, crossings, clocks, slack, power, IR drop and goals among them); open: sdc (the `scan_en` shift bound); the ECO revision has no routed database, so its sign-off has not run | r21, 1604c66 |


Figures marked bench come from `signoff run signoff/lodwar_mcs.toml --only
lock,design,bench,mutants`. The SRAM macros have a typical-only Liberty view,
so every timing figure that crosses a macro is an estimate with the 10%
derate on that view.

## RTL freeze

The RTL is frozen at commit 8b2a9d6, the RTL of every physical run from r08
on. From here an RTL change needs a reason from a report, a review finding or a
failing test, and the run record in `runs/` that gives it. CI runs coverage
from the freeze on.

## Open items

* The slew of long nets after detailed routing (r18 and r19: 17 pins, up to
  603.8 ps on net31447) is closed by a slew repair round on the final global
  route ahead of detailed routing (`flow/pre_route.tcl`, r20): 38 pins over
  the limit went to none with 15 buffers, and sign-off reads no pin over the
  limit, the worst at 307.8 ps (r21).
* ECO revision: the revision's budgets meet setup and hold at both corners
  with no cell touched (r16, r21), so only the 320 moved `dp1_*` nets need
  routing, among the base's kept wires. With the tree builder's non-default
  rule cleared on the 364 kept clock nets, the M1 and M2 spacing markers of
  r16 and r19 are gone (M2 27, M1 none), but the first iteration still left
  3,971 violations, shorts and cut spacing on M3 to M6 where the new wires
  cross kept ones over channel 1's macros, and the count stayed at 1,546 from
  the third iteration to the 64th (r21). Every marker pairs a moved net with
  a kept net, which the router does not take up. Taking up the kept nets
  named in the marker report has not been tried. Routing every net again (`ECO_ROUTE=all`, about 1 h 40 min at 14
  threads on this machine's base routing) has not been run. The revision's
  GDS, views and sign-off do not exist yet.
* Size: the synthesized netlist is about 2.8 times the planned 50,000 cells
  and over the limits' setting of 100,000, within the 1.5 times that the
  sign-off size check allows. The pools' full-line compares, the per-entry
  lookups of per-bank timing and the age order are the floor of the logic, and
  each flop brings an inverter, since the kit's scan flops have only QN.
* The shift-mode bound on `scan_en` (one 10 ns shift period) breaks the
  limits' `max_delay_ns` of 1.25 ns, which their own comment gives as one mclk
  period. No bound under the 4 ns shift budget can be met by an input that
  reaches both clocks' scan flops, so the item stands in `signoff/pending`.
* Run time: from an empty build folder the base's stages take 3 h 21 min at
  8 threads (detailed routing 1 h 38 min at 14 threads, with a peak of
  47.8 GB, so the machine needs a swap file beside the flow), and its full
  sign-off 80 minutes beside the ECO's routing (r21). `make -j2 signoff`
  reached the base's verdict about 5 h after its start; the ECO part did not
  end, so the whole command has not finished.
* In r11 the router stopped on one pin of a pool flop with DRT-1231 (no
  access point) in every attempt to route the changed nets, though a separate
  `pin_access` run found an access point for it. The full reroutes did not
  stop so; the cause is not known.
* The hold repair after the tree needs about 4,500 buffers (3% of the
  instances), since the tree's arrivals at SS spread over 80 ps or more and the
  5% derate adds about 40 ps between branches.
* CI took 1,051 s (17.5 minutes) from an empty build folder with an empty
  HOME, in a separate checkout of 1604c66 beside the global-route stage of
  r21, and 1,292 s on an idle machine in r20 (7ad138b). The flow steps set
  the time: the flow through placement 835 s, early sign-off 118 s and the
  floorplan checks 94 s, while the function sign-off beside them ended within
  that time.
* One control mutant survives in the draws of r19 and r21: the REF term of a
  channel's bank-busy flags stuck at 0. Sign-off proves it equivalent. A REF
  only goes out with every bank of its rank closed and the rank still blocked
  in the cycle of its broadcast, so the term changes nothing at the ports.

## Using it

The tools are the machine's own: Yosys with `read_slang`, Verilator, OpenROAD
and OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), KLayout,
Icarus Verilog, and the sign-off command `signoff`, which the project needs and
does not contain. The Murphi models need Debian's `rumur`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command of CI: `signoff run signoff/lodwar_mcs.toml --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | every bench run on the RTL, through `signoff` |
| `make model` | the two Murphi models of the ordering protocol (outside CI) |
| `make synth floorplan place cts groute route mend final` | the physical flow, one database per stage under `build/flow`; `mend` is the timing ECO on the routed database (Vt swaps; `MEND_ROUTE=repeaters` adds repeaters for far loads); with `FIX_REROUTE=1` the `fix` round, which repairs with every move and routes every net again, comes ahead of it |
| `make views` | the hand-off views: GDS (the placeholder SRAM macros have LEF and typical Liberty only, so their cells are empty and the chip merges the SRAMs' layout), abstract LEF, netlist, SPEF, and Liberty and SDC for each corner |
| `make check-floorplan` | the project's check of floorplan, pins, macros, keep-outs, M7 reservation, Vt mix and scan chains |
| `make scan-shift` | a shift simulation through every scan chain of the final netlist |
| `make port-clocks` | clock insertion delay at each interface's port registers |
| `make congestion` | the global router's usage by tiles of 10 um, from the route guides |
| `make xcheck` | the four-state simulation: no control output unknown after reset |
| `make eco eco-final eco-views` | the ECO revision, a script on the base's routed database, with its GDS and views under `build/eco` |
| `make signoff` | everything from a clean checkout to GDS, the ECO revision included, then `signoff run` on the base and the revision |

`build/` is the only output folder. Point it at a cache with
`ln -s /var/cache/lodwar-mcs/build build` before the first run, or let make
create it in the checkout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lodwar_mcs` is the top |
| `tb/` | the self-checking bench, its DDR4 monitor and the reference model; `tb/macros/` holds the SRAM models with the macros' LEF pins; `tb/unit/` holds unit smoke benches |
| `model/` | Murphi models of the request messages and of the compare-to-pick pipeline |
| `constraints/` | SDC for the sign-off modes `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `eco/` | the ECO revision: its port budgets, pin move and repair script on the base's routed database |
| `signoff/` | the sign-off configurations of the base and the ECO revision, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review and the protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
