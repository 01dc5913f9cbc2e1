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

The design is **not signed off**. The base was built again in r25 on the RTL
that mends the idle close's order (976c9ca). Its full sign-off gives SIGNOFF
FAIL with 26 checks passing: two load pins of one select net are 0.4 and 0.2
ps over the 320 ps slew limit at SS, and the shift-mode bound on `scan_en`
against the limits' 1.25 ns stays open; both stand in `signoff/pending`. The
ECO revision has not yet been made again on this base, so its figures below
are r24's, from the RTL before the mend. See
`runs/r25_idle_close_order_rebuild.rst`.

![Routed layout, run r25](runs/final_r25.png)

The picture shows the routed block (258.39 x 172.26 um) with its standard-cell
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
| mclk after the tree | the same, propagated clock | -7.52 ps setup, +0.97 ps hold on placement estimates; on the first global route -203.5 ps, and after two more repair rounds with incremental routing, aiming 20 ps past zero, +20.01 ps setup and +5.04 ps hold; the slew round ahead of detailed routing takes 1 pin over the slew limit to none | r25, 976c9ca |
| mclk after routing | the same, extracted parasitics, both corners, both modes | `signoff run` on the final GDS: setup +33.5 ps at SS, hold +5.09 ps at FF (a register-file flop into a scan input, the thinnest), outputs +35.2 ps hold, +385.6 ps setup; flow's own extraction +33.54 ps setup, +5.09 ps hold | r25, 976c9ca |
| timing ECO stage | Vt swaps on the routed database (`make mend`) | 39 cells change flavour (hold -1.67 to +5.09 ps, 37 endpoints under 5 ps before); 12 pins over the slew limit before, 2 left, which Vt swaps cannot mend (open items); no net routed again | r25, 976c9ca |
| port-register clocks | skew and insertion delay at the port registers | sign-off's port skew passes at SS; `make port-clocks` at SS: mean insertion 394.6 to 408.3 ps on the mclk interfaces (spread 6.3 to 32.6 ps, host widest), 111.2 ps on the register port, all 16,804 mclk registers 354.1 to 521.2 ps | r25, 976c9ca |
| scan chains | every chain shifts on the final netlist (`make scan-shift`) | 8 chains, 16,878 flops, 512 bits through each (SCAN PASS) | r25, 976c9ca |
| cfg_clk, scan shift | 100 MHz, asynchronous to mclk; 100 MHz shift | both modes constrained; early sign-off passes constrained and exceptions; sdc fails the shift bound on `scan_en` against the limits' 1.25 ns (pending) | r08, dd073c0 |
| uncertainty | 38 ps setup, 8 ps hold | in both modes' SDC, held to the limits by early sign-off | r08, dd073c0 |
| host ports, north | 560 ps input delay (ready outputs too) | met at placement, 424 ps to spare | r08, dd073c0 |
| DFI ports, south | 500 ps output delay | met at placement | r08, dd073c0 |
| data-path ports, east | 500 ps output delay | met at placement | r08, dd073c0 |
| register port, west | 4 ns in and out | met at placement | r08, dd073c0 |
| outline | 1.5:1, long sides north and south, 47% starting utilization | 258.39 x 172.26 um, 47.0% at floorplan, 53.5% on the final database (sign-off) | r25, 976c9ca |
| layers | M1 to M7, every third M7 track free | `make check-final` on the routed database passes: signal wires on M2 to M7 only, the 1,346 reserved M7 tracks free, and the abstract LEF's 1,442 M7 shapes off every reserved track; sign-off's routing group passes (0 of 153,415 nets open, 0 violations) | r25, 976c9ca |
| macro region (review R8) | pin channels that route | global route: busiest 10 um tile of the macro region 78%, of the whole block 93% (`make congestion`); routed with no violation | r20, ca22e9b |
| Vt mix | SLVT at most 25% of cells | 9.2% SLVT on the final database (14,107 of 152,610 cells; LVT 35,229, RVT 103,274), no flop in SLVT, clock gates and tree in LVT (`make check-final`) | r25, 976c9ca |
| static IR drop | 2.5% per rail | 1.95% on VDD, 1.48% on VSS at the workload's power of 117.2 mW, fed over the M7 pins (signoff ir; macro power from the specification's figures, so an estimate) | r25, 976c9ca |
| idle latency | at most 7 cycles | 6 cycles (`FIGURE idle_latency_cycles`) | bench in r25's sign-off, RTL 976c9ca, bench 4108539 |
| read bandwidth | 25.6 GB/s per channel | 25.60 GB/s (`FIGURE read_gbps`) | bench in r25's sign-off, RTL 976c9ca, bench 4108539 |
| size | about 50,000 cells (limits' setting 100,000, which sign-off's size check allows 1.5 times) | 139,478 synthesized cells at READ_POOL_DEPTH 24 (sign-off's count), 152,610 on the final database (sign-off's size check passes) | r25's sign-off, 976c9ca |
| mutants | 85% of all, and 70% in control logic (the limits' bars) | 30 of 30 (100%) and 19 of 20 (95%); the survivor is not proved equivalent (open items) | r25's sign-off, 976c9ca, bench 4108539 |
| coverage | 90% of lines and branches | 100% of lines and of branches | r25's sign-off, 976c9ca, bench 4108539 |
| sign-off | SIGNOFF PASS at every level, base and ECO | base, full `signoff run --record` on the final GDS (60 min at 5 jobs): SIGNOFF FAIL, 26 checks pass (DRC, LVS, routing, slack, equivalence, gate-level simulation, crossings, clocks, power, IR drop and goals among them), failed: electrical (slew at SS, 320.4 and 320.2 ps against 320 ps on two pins, pending), open: sdc (the `scan_en` shift bound, pending); ECO revision on r24's base and the RTL before 976c9ca, full `signoff run signoff/lodwar_mcs_eco.toml --record` (48 min at 10 jobs): SIGNOFF OPEN, 28 checks pass (frozen among them), open: the same sdc bound | r25, 976c9ca (base); r24, 64f39d3 (ECO), configuration 8bc700d |
| ECO revision | host 680 ps, DFI 625 ps, dp1 560 ps on the south edge's east half; frozen tree, at most 3% of cells touched, setup and hold at both corners | on r24's base, with the RTL before 976c9ca, so not yet made again for r25: sign-off: setup +6.9 ps at SS, hold +1.36 ps at FF, no pin over the slew limit (worst 285.2 ps), 0 of 153,438 nets open; frozen logic, clock tree, ports, pins and outline unchanged; 0.35% of cells touched (459 added, 1 removed, 72 resized, 8 resized cells also moved by the legalization after resizing, which sign-off counts as moved); IR 1.97% / 1.46%; views carry the revision's budgets (`check_views`), `make eco-check-final` passes | r24, 64f39d3 |


Figures marked bench come from `signoff run signoff/lodwar_mcs.toml --only
lock,design,bench,mutants`. The SRAM macros have a typical-only Liberty view,
so every timing figure that crosses a macro is an estimate with the 10%
derate on that view.

## RTL freeze

The RTL was frozen at commit 8b2a9d6, the RTL of the physical runs r08 to
r21. Two defects found by failing tests after the freeze were mended at
aa5cc1b, the RTL of r22 on: a read and a write to two rows of one bank
livelocked with T_RCD above T_RAS and AGE_CAP 0, and the start-up PRE all
could come inside the DRAM's T_RFC after a short mclk reset that followed a
REF. A third was mended at 976c9ca, the RTL of r25 on: the idle close always
took the lowest-numbered due bank, so a stream of reads to lower-numbered banks
kept a higher-numbered bank open for as long as it lasted. From here an RTL
change needs a reason from a report, a review finding or a failing test, and
the run record in `runs/` that gives it. CI runs coverage
from the freeze on.

Scripts for repairs that the present layout does not need stay in the tree,
outside the default build and CI: the repeaters for far loads of slew
violators (`MEND_ROUTE=repeaters`, `flow/far_loads.tcl`) last ran in r19 at
839d82e, and the fix round that routes every net again (`FIX_REROUTE=1`,
`flow/fix_timing.tcl`) in r13 at 332fa64.

## Open items

* Slew at SS: two loads of the 27-load select net `net34842` reach 320.4
  and 320.2 ps against the 320 ps limit in r25's base. The global route's
  slew round left no pin over its margin, and detailed routing added the
  rest. Its driver (BUFx5) is already SLVT, and a trial that also swapped the
  cell before it to SLVT did not clear them on the flow's extraction, so the
  driver must be upsized or its loads split before detailed routing, which
  means routing the base again. The item stands in `signoff/pending`, which no
  sign-off run has yet applied.
* The ECO revision has not been made again on r25's base. Its repair session
  has run (the pins moved, no cell touched, since the revision's budgets were
  met), and its routing session was stopped as detailed routing began, to
  leave the machine to the base's sign-off. The revision's figures in the
  table are r24's, on the RTL before 976c9ca.
* Hold at FF passes by 5.09 ps in r25 (a register-file flop into a scan
  input). In r24 the thinnest was 0.79 ps on `scan_in[7]` into the cfg_clk
  chain's first flop, where the one HB delay cell that fits the port
  buffer's place (HB1xp67) leaves an M1 notch at the kept output via.
* ECO revision: routing only the moved nets among the base's kept wires
  (`ECO_ROUTE=changed`) never ended clean (r21, r22), so the revision takes
  up every wire and routes the block again on a new global route, repaired
  there as the base is after its own global route (r24). That costs 2 h 37 min
  of detailed routing at 10 threads, and every path moves by a few
  picoseconds, so hold at FF ends at +1.36 ps in its sign-off.
* OpenROAD's `repair_timing -setup -sequence vt_swap` crashes at its first
  swap on a routed database read in a fresh session (SIGSEGV in the global
  router's callback). The timing ECO stage and the ECO's finish use their own
  Vt swaps by `replace_cell` instead (`flow/vt_swaps.tcl`).
* Size: the synthesized netlist is about 2.8 times the planned 50,000 cells
  and over the limits' setting of 100,000, within the 1.5 times that the
  sign-off size check allows. The pools' full-line compares, the per-entry
  lookups of per-bank timing and the age order are the floor of the logic, and
  each flop brings an inverter, since the kit's scan flops have only QN.
* The shift-mode bound on `scan_en` (one 10 ns shift period) breaks the
  limits' `max_delay_ns` of 1.25 ns, which their own comment gives as one mclk
  period. No bound under the 4 ns shift budget can be met by an input that
  reaches both clocks' scan flops, so the item stands in `signoff/pending`.
* Run time: from an empty build folder the base's stages take 3 h 35 min at
  8 threads (detailed routing 1 h 46 min at 14 threads, with a peak of about
  48 GB, so the machine needs a swap file beside the flow), the ECO revision
  3 h 5 min at 10 threads (its detailed routing peaks at 47 GB), and each full
  sign-off about an hour (r24, r25). The whole `make -j2 signoff` has not been
  run in one piece since r21; r25 ran the base's stages and
  `make base-signoff` by hand in the same build folder.
* Routing among kept wires stops with DRT-1231 (no access point) at pins of
  kept pool flops: in every attempt of r11, once in r16 and r21, and twice in
  r22, each time at another cell. A separate `pin_access` run found an access
  point for r11's pin, and the full reroutes never stopped so. The cause is
  not known.
* The hold repair after the tree needs about 4,500 buffers (3% of the
  instances), since the tree's arrivals at SS spread over 80 ps or more and the
  5% derate adds about 40 ps between branches.
* CI (`.ci/run`) passed 7 of 7 steps in 1,194 s on 4108539, run by hand in
  a clean worktree with an empty HOME, beside the base's sign-off.
* The idle-close bound (IDLE_TIMEOUT x 16 + 150 cycles) is derived in the
  interface, and the bench checks it in every run, but no run lines up the
  derivation's worst case of 31 due banks and the other rank's refresh ahead
  of one bank. The bench's idle check has known slack of its own: a request
  counts as pending from acceptance to its tag rather than from E4 to its
  command, a REFRESH_ENABLE or T_REFI write is placed at one end of its
  register access, and a PRE exactly one cycle past the bound can go
  unreported.
* One control mutant survives in the draws of r19, r21, r22, r24 and r25: the
  REF term of a channel's bank-busy flags stuck at 0. No bench run catches it,
  and sign-off's proof does not settle it, so it is counted as a survivor, not
  as equivalent (the one mutant that sign-off proves equivalent is another,
  an open-row bit in the idle count). We hold it to be equivalent by
  reasoning only: a REF goes out only with every bank of its rank closed and
  the rank still blocked in the cycle of its broadcast, so the term neither
  clears an idle count nor holds back a close that could otherwise go.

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
| `make views` | the hand-off views, with a check of their port budgets (`make check-final` reads the abstract LEF): GDS (the placeholder SRAM macros have LEF and typical Liberty only, so their cells are empty and the chip merges the SRAMs' layout), abstract LEF, netlist, SPEF, and Liberty and SDC for each corner |
| `make check-floorplan` | the project's check of floorplan, pins, macros, keep-outs, M7 reservation, Vt mix and scan chains |
| `make check-views-faults` | the view checks (abstract LEF's reserved M7 tracks, port budgets of the views) on planted faults, each of which must be rejected |
| `make eco-check-final` | the floorplan, pin, M7, Vt and scan targets on the ECO revision's database and abstract LEF |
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
