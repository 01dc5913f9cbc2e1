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

The design is **not signed off**. The RTL is at full size, every bench run
passes and the mutant bars are met, and the block has been placed on its
designed floorplan. It has not yet been through the clock tree, routing or a
full `signoff run`, its cell count is well over the plan, and its placed
timing is short of the period. Every open item stands in `signoff/pending` and
in the table below.

![Placed layout, run r07](runs/placed_r07.png)

The picture shows the placed block (255.96 x 170.64 um): the 14 SRAM macros in two
groups of seven in the east, channel 0's in the north-east and channel 1's in
the south-east, the standard-cell density, and the pins (host on the north
edge, DFI on the west half of the south edge, data paths on the east edge,
register, clock, reset and scan pins on the west edge).

## Targets

Each figure names the run record in `runs/` and the commit it was measured on.

| target | specification | measured | run, commit |
|---|---|---|---|
| mclk | 800 MHz (1.25 ns) at SS, 0.63 V, 100 C | placed, before the clock tree: WNS -103.5 ps, TNS -4.90 ns; the trial target is -62 ps (5% of the period) | r07, 8f04b67 |
| cfg_clk, scan shift | 100 MHz, asynchronous to mclk; 100 MHz shift | both modes constrained; early sign-off passes sdc, constrained and exceptions in func and shift | r07, 8f04b67 |
| uncertainty | 38 ps setup, 8 ps hold | in both modes' SDC, held to the limits by early sign-off | r07, 8f04b67 |
| host ports, north | 560 ps input delay (ready outputs too) | met at placement | r07, 8f04b67 |
| DFI ports, south | 500 ps output delay | met at placement | r07, 8f04b67 |
| data-path ports, east | 500 ps output delay | met at placement | r07, 8f04b67 |
| register port, west | 4 ns in and out | met at placement | r07, 8f04b67 |
| outline | 1.5:1, long sides north and south, 47% starting utilization | 255.96 x 170.64 um, 46.9% at floorplan, 49.9% placed | r07, 8f04b67 |
| layers | M1 to M7, every third M7 track free | held by `scripts/check_floorplan.tcl` on the placed database | r07, 8f04b67 |
| Vt mix | SLVT at most 25% of cells | 5.3% SLVT | r07, 8f04b67 |
| static IR drop | 2.5% per rail | not run: no routed database yet | none |
| idle latency | at most 7 cycles | 6 cycles (`FIGURE idle_latency_cycles`) | bench, 8f04b67 |
| read bandwidth | 25.6 GB/s per channel | 25.60 GB/s (`FIGURE read_gbps`) | bench, 8f04b67 |
| size | about 50,000 cells (limits' ceiling 100,000) | 135,036 synthesized cells at READ_POOL_DEPTH 24 | r07, 8f04b67 |
| mutants | 85% of 30, 70% of 20 in control logic | 90% and 90% | signoff mutants, 8f04b67 |
| sign-off | SIGNOFF PASS at every level, base and ECO | not run: the flow has reached placement | none |


Figures marked bench come from `signoff run signoff/lodwar_mcs.toml --only
lock,design,bench,mutants`. The SRAM macros have a typical-only Liberty view,
so every timing figure that crosses a macro is an estimate with the 10%
derate on that view.

## Open items

* Size: the synthesized netlist is about 2.7 times the planned 50,000 cells
  and over the limits' ceiling of 100,000 (the sign-off size check allows 1.5
  times the ceiling). The pools' full-line compares and age order are the
  floor of the logic, and the area-mapped ABC netlist carries about 17,000
  inverters and 10,000 buffers.
* Placed timing misses the trial target of -62 ps. The worst paths are the
  channel-pick loop and the per-entry ready bit registered at E5.
* Congestion with `GPL_ROUTABILITY_DRIVEN = 0` is not shown: a global route of
  r06 was stopped in its tenth overflow round.
* Clock tree, routing, GDS, IR drop, the ECO, the hand-off views and a full
  `signoff run` have not been run.
* CI takes about 45 minutes (the flow to placement alone is 33.5 minutes on
  8 threads in r07), against an aim of 20.
* Three mutants survive: an over-age bit of one write entry (needs 29 writes
  in one pool with a forced bank), which forcing write is oldest (the write
  order it changes is free in the interface), and the reset-synchronizer
  bypass in test mode (no function is specified in scan mode). The broadcast
  of REF into the bank-busy flags survives in control logic, since a REF
  only goes out with every bank of its rank closed.
* The channel rework changed how modes hold commands and how hazards are
  stored. It is recorded in the review table but has not had a review round
  of its own.

## Using it

The tools are the machine's own: Yosys with `read_slang`, Verilator, OpenROAD
and OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), KLayout,
Icarus Verilog, and the sign-off command `signoff`, which the project needs and
does not contain. The Murphi models need Debian's `rumur`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command of CI: `signoff run signoff/lodwar_mcs.toml --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | every bench run on the RTL, through `signoff` |
| `make model` | the two Murphi models of the ordering protocol (outside CI) |
| `make synth floorplan place cts route final` | the physical flow, one database per stage under `build/flow` |
| `make check-floorplan` | the project's check of floorplan, pins, macros, M7 reservation and scan chains |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` |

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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review and the protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
