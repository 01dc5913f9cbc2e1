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
bench run passes on the RTL and on both netlists from random starts, the
mutant and coverage bars are met, and the block routes with no violation and
reaches GDS (r10). The first full `signoff run` on that GDS passes DRC, LVS,
equivalence, gate-level simulation, power and static IR drop, and fails setup
by 100.7 ps at SS, with slew misses on the same nets. Repairing the routed
database and routing every net again moved every path (r12, r13), so the flow
now repairs ahead of routing on wire estimates calibrated to extraction. A
clean rebuild with them (r14) met setup at +8.0 ps and hold at +5.0 ps on
global-route parasitics, where r10 read -22.1 ps. Its detailed routing
(r15) ended with no violation after 6 h 13 min. The timing ECO stage then
swapped Vt on 88 cells for hold and slew, which needs no routing (r16). On
that GDS the full `signoff run` reads setup at +24.1 ps and hold at +5.0 ps in
every mode and corner, and passes DRC, LVS, routing, equivalence, gate-level
simulation, crossings, power and IR drop. It stays open on clock slew at TT
(52 clock pins over 60 ps, up to 194.5 ps), on the slew of one long net
(11 pins, up to 335.7 ps) and on the `scan_en` shift bound. Every open item
stands in `signoff/pending` and in the table below.

![Routed layout, run r18](runs/final_r18.png)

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
| mclk after the tree | the same, propagated clock | +12.75 ps setup, +1.24 ps hold on placement estimates (4,540 hold buffers); on the first global route -361.7 ps, and after three repair rounds with incremental routing, aiming 20 ps past zero, +19.23 ps setup (TNS 0) and +5.01 ps hold, with overflow left by the incremental routes (GRT-0115, size not printed) | r18, 3c9d4b2 |
| mclk after routing | the same, extracted parasitics, both corners, both modes | `signoff run` after the timing ECO stage's Vt swaps: setup +24.1 ps at SS, hold +5.0 ps, in both modes (r15 before them: hold -3.5 ps at FF) | r16, b11e40b |
| mclk after the timing ECO | the same | r11's repair (setup -100.7 to +0.14 ps, 1,539 hold buffers) with every net routed again: 0 routing violations, setup -125.4 ps (214 endpoints, TNS -7.25 ns), hold -21.6 ps at FF on the stage's extraction; sign-off's timing group on its GDS read the same setup and hold (5 endpoints on one scan path), shift removal met, slew over at 194 pins, capacitance at 4 HB1xp67 repeaters, clock slew at TT over at 1 pin (r10: 39); the mend round then read +5.1 ps setup and hold before routing (265 cells, 633 nets), and its routing stalled at about 1,400 violations; r13's repair with calibrated wire estimates: +2.8 ps setup and +15.0 ps hold before routing (198 hold buffers); its routing was lost with the machine before it finished | r12, b27fd02; r13, 422e11b |
| port-register clocks | skew and insertion delay at the port registers (`make port-clocks`) | mean insertion at SS 401.5 to 416.4 ps on the mclk interfaces (spread 13.8 to 54.6 ps, dfi0 widest), 90.9 ps on the register port; all 16,790 mclk registers 351.1 to 497.9 ps | r15, f7697b9 |
| scan chains | every chain shifts on the final netlist (`make scan-shift`) | 8 chains, 16,864 flops, 512 bits through each (SCAN PASS) | r16, b11e40b |
| cfg_clk, scan shift | 100 MHz, asynchronous to mclk; 100 MHz shift | both modes constrained; early sign-off passes constrained and exceptions; sdc fails the shift bound on `scan_en` against the limits' 1.25 ns (pending) | r08, dd073c0 |
| uncertainty | 38 ps setup, 8 ps hold | in both modes' SDC, held to the limits by early sign-off | r08, dd073c0 |
| host ports, north | 560 ps input delay (ready outputs too) | met at placement, 424 ps to spare | r08, dd073c0 |
| DFI ports, south | 500 ps output delay | met at placement | r08, dd073c0 |
| data-path ports, east | 500 ps output delay | met at placement | r08, dd073c0 |
| register port, west | 4 ns in and out | met at placement | r08, dd073c0 |
| outline | 1.5:1, long sides north and south, 47% starting utilization | 257.58 x 171.72 um, 47.0% at floorplan (r10), 50.7% placed, 53.0% after the tree | r14, f7697b9 |
| layers | M1 to M7, every third M7 track free | `scripts/check_floorplan.tcl` on the routed database (`make check-final`): signal wires on M2 to M7 only, 1,342 reserved M7 tracks free with 5,583 M7 shapes between them; routed with no violation | r15, f7697b9 |
| macro region (review R8) | pin channels that route | global route: busiest tile of the macro region 75%, of the logic area 93% (`make congestion`) | r10, 2ee1268 |
| Vt mix | SLVT at most 25% of cells | 7.2% SLVT placed, 8.1% after the tree (r14); 9.2% on the routed database after the timing ECO stage's Vt round (13,927 of 151,282 cells, `make check-final`); clock gates and tree in LVT, 75 launching flops moved to RVT for hold, no flop in SLVT | r16, b11e40b |
| static IR drop | 2.5% per rail | 1.97% on VDD, 1.46% on VSS at the workload's power, fed over the M7 pins (signoff ir; macro power from the specification's figures, so an estimate) | r16, b11e40b |
| idle latency | at most 7 cycles | 6 cycles (`FIGURE idle_latency_cycles`) | bench, 8f04b67 |
| read bandwidth | 25.6 GB/s per channel | 25.60 GB/s (`FIGURE read_gbps`) | bench, 8f04b67 |
| size | about 50,000 cells (limits' setting 100,000, which sign-off's size check allows 1.5 times) | 138,570 synthesized cells at READ_POOL_DEPTH 24 (sign-off's size check passes) | r10, 2ee1268 |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 (100%) and 19 of 20 (95%) | signoff mutants, b165595 |
| coverage | 90% of lines and branches | 100% of lines, 99.4% of branches; two branches unreached (the reset synchronizers' test-mode bypass) | signoff coverage, 2ee1268 (RTL 8b2a9d6) |
| sign-off | SIGNOFF PASS at every level, base and ECO | base, full run on r16's GDS (`--record`, 91 min): 24 checks pass (DRC, LVS, routing, equivalence, gate-level simulation, crossings, power 118.5 mW, IR drop, goals among them) and slack passes once two stale pending rows are removed; open: clock slew at TT at 52 pins (worst 194.5 ps against 60 ps), slew at 11 pins of one net (worst 335.7 ps), sdc (the `scan_en` shift bound); the ECO revision's sign-off not yet run | r16, b11e40b |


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

* Rebuild (r17, r18): the build folder is lost with each machine, so the flow
  has been rebuilt twice. The tree stage gives each SRAM its own clock leaf
  buffer and splits slow clock leaves, and on r18's global route 33 of 17,084
  clock pins read over 45 ps at SS (worst 64.9 ps), where r15 had pins up to
  208.6 ps. The global-route stage repairs in three rounds with incremental
  routing and ended at +19.23 ps setup and +5.01 ps hold (r18), but each
  incremental route warned of overflow that the stage did not measure; the
  flow now catches that case and routes every net again, which has not run
  yet. r18 then routed with no violation in 3 h 21 min and its final stage
  read +33.96 ps setup and -1.81 ps hold. Its `signoff run` was started at
  the end of the session; the groups that ended passed, and shift-mode slew
  reads 603.8 ps on net31447. The table's routed and sign-off figures still
  come from r15 and r16, whose full run ended.
* Size: the synthesized netlist is about 2.8 times the planned 50,000 cells
  and over the limits' setting of 100,000, within the 1.5 times that the
  sign-off size check allows. The pools' full-line compares, the per-entry
  lookups of per-bank timing and the age order are the floor of the logic, and
  each flop brings an inverter, since the kit's scan flops have only QN.
* Timing on the routed database: r10's routed database missed setup by
  100.7 ps at SS in `signoff run`, and repairing it after routing moved every
  path (r12, r13). The flow now repairs ahead of routing with the platform's
  wire capacitance raised by 1.25, and r14 and r15 met setup with 24.1 ps to
  spare on extraction. The timing ECO stage (`make mend`) mends hold and most
  slew misses by Vt swaps alone (r16). The 11 loads of net31447 still break
  the slew limit, because the net's driver stands about 50 um from them and
  only a repeater, which needs routing, can help.
* Clock slew at TT reaches 194.5 ps against 60 ps at 52 clock pins (r15, r16).
  Fourteen register leaves in the macro region and 19 gated leaves of the
  pool entry fields are over 45 ps at SS. The timing ECO stage's round with
  moves splits such leaves (`flow/split_clock_nets.tcl`), but its routing
  among the kept wires stalled in r11 and r12, and the tree stage does not
  split them.
* In mode shift, the reset and DFI init inputs missed removal and hold by up
  to 47 ps (r10), because the flow SDC took their hold checks off as
  asynchronous inputs of func. The flow SDC keeps them since 7fa62dd, and the
  timing ECO stage repairs them on r10's database; a clean rebuild applies the
  SDC from synthesis on and has not been run.
* Detailed routing peaks at 47.8 GB (r15) on a machine of 47 GB, so it runs
  with a swap file made by hand outside the flow. r10 routed in 2 h 35 min at
  10 threads. r14's global route took 6 h 13 min at 10 threads (r15), with
  the first three iterations at 81, 122 and 96 minutes, and the first took
  64 at 14 threads (r14), now the default. With the calibrated estimates the global-route
  stage takes 2 h 10 min, and a clean rebuild reaches global routing in 2 h
  57 min (r14). The flow to GDS therefore takes about 10 hours and the ECO
  revision about 4 more, which is longer than one working session, so `make
  signoff` from a clean checkout has not been run as one command.
* `make views` writes GDS, abstract LEF, netlist, SPEF, and Liberty and SDC for
  each corner from r16's final database.
* In r11 the router stopped on one pin of a pool flop with DRT-1231 (no
  access point) in every attempt to route the changed nets, though a separate
  `pin_access` run found an access point for it. The full reroute of r12 and
  mend's routing did not stop so; the cause is not known.
* The hold repair after the tree needs about 4,400 buffers (3% of the
  instances), since the tree's arrivals at SS spread over 80 ps or more and the
  5% derate adds about 40 ps between branches.
* The shift-mode bound on `scan_en` (one 10 ns shift period) breaks the
  limits' `max_delay_ns` of 1.25 ns, which their own comment gives as one mclk
  period. No bound under the 4 ns shift budget can be met by an input that
  reaches both clocks' scan flops, so the item stands in `signoff/pending`.
* CI takes about 28 minutes from an empty build folder on an idle machine
  (1,661 s on 7fa62dd), against an aim of 20. The last run, from a fresh
  clone with an empty HOME on the tree that b11e40b holds (its own commit was
  lost with its machine before it landed), passed all seven steps in 2,981 s
  beside the ECO revision's detailed routing on 14 threads, so that figure is
  not a clean measurement. Placement with its repair and the mutant step are the longest
  parts.
* One control mutant survives in the draw of b165595: the REF term of a
  channel's bank-busy flags stuck at 0. A REF only goes out with every bank of
  its rank closed and the rank still blocked in the cycle of its broadcast, so
  the term changes nothing at the ports, and no bench check can see it.
* The ECO revision (`eco/`, `make eco`, `signoff/lodwar_mcs_eco.toml`,
  `doc/eco.rst`) on r16's base needs no cell change: with the moved
  `dp1_*` nets estimated, its budgets meet setup and hold at both corners, so
  its repair swaps Vt alone and touched no cell (r16). Routing the 320 moved
  nets among the kept wires stops with DRT-1231 at scan-enable pins of
  untouched flops in channel 0. The stage's retry, which takes up the
  stopping cell's nets, moved the stop to another flop, and the third attempt
  left 5,135 violations after its first iteration and was stopped. Its GDS,
  views and sign-off have not been made. Routing every net again
  (`ECO_ROUTE=all`, about six hours) is the next attempt.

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
| `make synth floorplan place cts groute route mend final` | the physical flow, one database per stage under `build/flow`; `mend` is the timing ECO on the routed database (Vt swaps); with `FIX_REROUTE=1` the `fix` round, which repairs with every move and routes every net again, comes ahead of it |
| `make views` | the hand-off views: GDS, abstract LEF, netlist, SPEF, and Liberty and SDC for each corner |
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
