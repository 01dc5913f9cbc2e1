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

The design is **not signed off**. The RTL is at full size and the bench passes,
but the cell count is over the plan and placed timing is not yet within 5% of
the period; see the table below and `signoff/pending`.

LAYOUT_PICTURE

## Targets

Each figure names the run record in `runs/` and the commit it was measured on.

TARGET_TABLE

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
