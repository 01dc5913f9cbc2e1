=========================
Lodwar-MCS specification
=========================

Lodwar-MCS is the request scheduler and address mapper for two DDR4-3200
channels of the server processor. It takes one request a cycle from the fabric
mesh stop, maps its line address to a channel, rank, bank and row, and queues
it in that channel's read or write pool. A two-level scheduler per channel then
issues DRAM commands on a DFI 1:2 command interface. Write data waits in SRAM
write buffers and leaves toward the channel's data-path block with its WR
command, and read tags leave with their RD commands.

Everything runs on mclk, the DFI clock at 800 MHz (half the 1600 MHz DRAM
clock), except the cfg_clk side of the register port. The block is closed flat
in ASAP7 at the slow corner (SS, 0.63 V, 100 C) with about 50,000 cells and 14
two-port SRAM macros. A later revision moves some port budgets and one data-path
bus, and is made as an ECO on the routed database (see *Integration notes*).

Ports, registers, cycle relations and the outcome of every ordering case are
specified in *Interface*. This document explains how the block is built to
meet them.


DRAM organisation
=================

Each channel has two ranks of x8 devices on a 64-bit bus. A rank has four bank
groups of four banks, so a channel has 32 banks. A row has 18 address bits and
holds 8 KiB, which is 128 lines of 64 bytes. Every access is one BL8 burst of
one line, and auto-precharge is never used.

One DFI cycle is one mclk cycle and two DRAM clocks. We issue at most one
command per channel per cycle, always in phase 0. Phase 1 has no ports, and
the PHY's phase-1 chip selects are tied high at the chip level. DRAM timings
are programmed in DFI cycles.

Initialization, training, CKE, ODT and the DRAM reset belong to the PHY and
the data path. A channel issues nothing until its ``dfiN_init_complete`` has
been seen high.


Request pipeline and latency
============================

A request is accepted at the rising mclk edge where ``host_req_valid`` and
``host_req_ready`` are both high. We call that edge E0 and count edges from
it.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 8 16 60

   * - Edge
     - Stage
     - Registered at this edge
   * - E0
     - ingress
     - request fields in the north-edge input register
   * - E1
     - region decode
     - hit vector of the eight regions (stripe base and limit compares)
   * - E2
     - map
     - channel, rank, bank group, bank, row, column, page policy, and for a
       write its entry number from the channel's free list
   * - E3
     - compare
     - hazard vector against every pool entry of the channel, row state from
       the open-row table
   * - E4
     - allocate
     - pool entry valid
   * - E5
     - bank pick
     - per-bank read and write candidates
   * - E6
     - channel pick
     - command in the DFI output register, on the ``dfiN_*`` pins in the
       following cycle

On an idle bank with no contention the first command of a request (an ACT on a
closed bank, a RD or WR on an open row, or a PRE on a bank open on another
row) is registered at E6. That is six cycles, against the specification's bound
of seven, so one edge is kept spare for a timing fix. Spending it is an RTL
change with a written reason.

A write meets the same six cycles when both of its beats were accepted no
later than E1. The write takes its entry number from the free list at E2,
which lets the beats be written into the write buffer at E3 and E4 (one
half-line each) and lets the entry become schedulable at E4, in the same cycle
as a read would. Beats that arrive later are written as they come, and the
write waits for them. Taking the entry only at E4 would have put the beats into
the buffer at E5 and E6 and the first command at E8.

The latency figure of the testbench counts from E0 to the edge that registers
the first command, and is the largest count over requests that met an idle
bank with no contention.


Credits and ready
=================

``host_req_ready`` is a port flop, and the channel of a request is known only
at E2, so the ready cannot look at the target pool directly. Each channel keeps
a read-pool and a write-pool credit counter, reset to the pool depths. An
accepted request takes one credit of its kind from both channels. The other
channel's credit comes back at E2 (both come back for an unmapped request),
and the used one comes back when the entry frees, which is when its RD or WR
is registered in the DFI output register.

Ready is set only when all four counters hold at least 2. The reason for 2 is
the one-cycle lag of the ready flop. Ready for the cycle after edge *n* is
computed before edge *n*, so it cannot see the request accepted at edge *n*
itself. With a threshold of 1 a pool with one free entry would take two
requests. With 2, a pool of 32 entries with nothing able to issue accepts 32
requests of one kind for one channel and then holds ready low, and never more.
The error-tag FIFO of unmapped requests has its own 8 credits under the same
rule (see *Interface*, unmapped requests).

The plan's first rule, "requests in E0 to E2, plus one", overfilled a pool
(review finding R1), because it left out the request in compare and the lag of
the ready flop.


Address mapper
==============

The mapper follows the XOR mapping of the reference thesis (see references). It
has eight regions, each with a base and a limit in stripes of 4,096 lines
(256 KiB), a page policy, a channel selection and a 4-bit permutation mask.
E1 compares the stripe number ``L[39:12]`` of the line address against all
sixteen bounds and registers the hit vector. E2 takes the lowest-numbered hit,
selects one of four bit layouts, applies the permutation and registers the
mapped request.

Open-page regions put the column bits lowest, so that consecutive lines stay
in one row. Close-page regions put the channel, bank group, bank and rank bits
lowest, so that consecutive lines spread over banks. Interleaved regions take
the channel from one address bit, and fixed regions send everything to one
channel. The permutation XORs the four lowest row bits, through the mask, into
the bank group and bank, so that rows that would fall into one bank spread
over several.

Bounds are stripe-granular because a stripe is exactly one row across every
bank, rank and (for interleaved regions) both channels. With line-granular
bounds, two regions with different layouts could map two addresses to one DRAM
location. With stripes, and the programming rule that two regions never reach
the same row of a channel, the map is one-to-one. The layouts, the permutation
and the programming rules are given in *Interface*.

A request that matches no region is not queued. Its tag leaves on channel 0's
data-path port with the error bit set, its write data is drained, and a status
register keeps the first such address and tag.


Pools and hazards
=================

Each channel has a read pool of ``READ_POOL_DEPTH`` entries (32 planned, 24 to
48 allowed after trial synthesis) and a write pool of 32 entries, both in flops.
An entry holds rank, bank group, bank, row, column, a row-hit bit, a hazard
mask of the older entries it waits on, and an age. The tag fields (ID, source,
QoS, critical half) only leave with the command, so they sit in the payload
SRAMs, indexed by entry number.

At E3 a new request is compared with every entry of its channel on the full
line (rank, bank group, bank, row, column). It waits behind an older write to
the same line whatever its kind, and a write also waits behind an older read
to the same line, because read priority would otherwise let the write pass
that read. Reads never wait on reads. A hazard bit clears when the older
entry's RD or WR issues.

Four bypasses make the pipeline correct, and there are no others.

1. Compare also checks the request in the allocate stage, which is one cycle
   ahead and not yet in the pool.
2. A RD or WR that issues clears its entry's bit in the hazard vectors held in
   the compare and allocate registers, not only in the pool. Without it a
   request whose older write issued while it was in compare would enter the
   pool with a bit for a freed entry, and wait for ever or on an unrelated
   request that reuses the entry.
3. ACT and PRE are broadcast to the pool entries of their bank from the DFI
   output register, one cycle after the pick, and compare and allocate check
   that register too. Keeping the broadcast out of the pick cycle removes about
   eight gate levels from the pick loop (see the timing budget below).
4. A bank's candidates are discarded in both cycles after an ACT or PRE to
   that bank, and in the cycle after any other command to it. Because the
   broadcast of item 3 lands one edge after the command, a candidate
   registered in the cycle of the broadcast still carries the old row-hit bit.
   With only one cycle of discard, a stale row hit could send a RD to a bank
   that was just precharged.

The discard costs nothing at the reset timings, because the closest commands
to one bank (ACT to RD, PRE to ACT) are 11 cycles apart. With very small
programmed timings it can delay a command by a cycle, which is legal.

The compare stage, the allocate stage, the pool and all four bypasses are
covered cycle by cycle by the pipeline model (see *Protocol models*).


Scheduler
=========

Scheduling has two levels, as in the reference thesis. At E5 each bank offers
one read candidate and one write candidate. Within a bank an over-age entry
comes first, then the oldest row hit, then the oldest entry. The candidate's
command is the one its bank state needs: RD or WR on a row hit, ACT on a closed
bank, PRE on a bank open on another row.

At E6 the channel picks the oldest candidate whose command meets every DRAM
timing rule, subject to the mode.

* Read mode is the normal state. Reads go first, and writes issue when no read
  can.
* When the write pool holds ``WRITE_HIGH_MARK`` valid entries the channel
  enters drain mode. Writes go first until the pool is down to
  ``WRITE_LOW_MARK``, and reads issue when no write can.
* A forced mode overrides both. An over-age entry, or a write that a read waits
  on, forces its own kind until it issues. Only a schedulable entry (hazard
  mask empty and, for a write, both beats in the buffer) can force, and if
  several qualify the oldest decides. While a mode is forced, column commands
  of the other kind are held.
* While the oldest over-age entry's column command waits only for bus
  turnaround (RD to WR, WR to RD, or a rank switch), column commands of every
  other entry are held. Forcing alone does not free a read in the other rank
  from a stream of row-hit reads, because every RD in rank 0 restarts its
  T_RTR.

The first form of forcing let any write that a read waited on force write
mode. If that write itself waited on an older read, the channel stopped
issuing reads and the write could never issue, which is a deadlock (review
case 1). Restricting forcing to schedulable entries removes it.

Ages count in units of 16 mclk cycles from allocation, and an entry is over
age when its age reaches ``AGE_CAP`` (0 disables the cap). The testbench bound
that follows is given in *Interface*.

Each rank has a refresh counter of ``T_REFI`` cycles, enabled by
``CTRL.REFRESH_ENABLE``. When it expires the rank takes no new ACT, RD or WR.
Its open banks are closed by one PRE with A10 high as soon as T_RAS, T_RTP and
T_WR of the commands already issued allow, REF follows once T_RP has passed,
and the rank gets nothing for T_RFC. Refresh is never postponed for more
traffic.

A bank whose row has seen no command and no pending request for
``IDLE_TIMEOUT`` units of 16 cycles is precharged (0 disables this). After an
mclk reset, and once ``dfiN_init_complete`` has been seen high, each rank waits
the reset value of T_RFC (280 cycles) from reset release and then gets a PRE
to all banks before any other command, because rows may have been left open by
traffic before the reset.


Pick-loop timing budget
=======================

The channel pick and the bank-timing update that it causes must close in one
cycle. If they took two, a command would be lost on every back-to-back pair,
and the read stream below could not reach one RD every two cycles. The loop
runs from the registered ready flags of the candidates, through a 64-way
oldest pick (32 banks, one read and one write candidate each), to the command
select and the update of the timing counters, and ends at the ready flags of
the next cycle.

The Liberty delay available in one cycle at SS is derived below for an LVT
scan flop (SDFHx1) at both ends, with a clock slew of about 40 ps and a light
load.

.. list-table:: Delay available per cycle at SS
   :header-rows: 1
   :widths: 60 15

   * - Item
     - ps
   * - mclk period
     - 1,250
   * - setup uncertainty
     - -38
   * - capture setup (SDFHx1, SS)
     - -25
   * - clock OCV on the unshared part of the tree (5% early and late on about
       100 ps)
     - -10
   * - remainder, divided by 1.05 for the late derate on the data path
     - 1,121
   * - launch clock-to-output (SDFHx1, SS)
     - -80
   * - logic and wire
     - about 1,040

At roughly 25 ps for a loaded two-input gate at SS, that is about 40 gate
levels. It is shared out as follows.

.. list-table:: Pick-loop allowance
   :header-rows: 1
   :widths: 40 12 48

   * - Part
     - ps
     - Contents
   * - ready qualification
     - 100
     - mode, forcing, the over-age hold and the refresh block applied to the
       64 registered ready flags
   * - 64-way oldest pick
     - 330
     - age-matrix pick with a one-hot grant, so that no age comparator sits in
       the loop (a tree of six comparator levels would need about 750 ps)
   * - command select
     - 200
     - one-hot selection of rank, bank group, bank, row, column and command
       kind, which also feeds the DFI output register
   * - counter update and next ready
     - 290
     - per-bank and per-rank counters loaded from the picked command, and the
       ready flags recomputed from them
   * - wire and repair margin
     - 120
     - placement spread of the 64 candidates and buffering

The four parts add up to about 920 ps. The ACT and PRE broadcast into compare,
allocate and the 64 row-hit bits would have added about eight gate levels
(about 200 ps) inside the same cycle, which is why it leaves from the DFI
output register a cycle later. The loop is the first logic to be built and
placed, and SLVT may be used on it within the cell limit below.


Bandwidth
=========

A channel's peak is one RD every two cycles on row hits in alternating bank
groups. T_CCD_S is 2 DFI cycles, which is the 4 DRAM clocks of one BL8 burst,
so the data bus is full. Each RD moves 64 bytes, and two cycles take 2.5 ns, so
a channel reaches 64 B / 2.5 ns = 25.6 GB/s. Within one bank group T_CCD_L (4
cycles) halves that, which is why the workload alternates bank groups. The
cycles between RDs stay free for the ACT and PRE of the next rows.

Both channels at their peak need one request per cycle together, which is the
full rate of the host port, so the ingress and mapper have no spare cycle.
Refresh costs T_RFC / T_REFI = 280 / 6,240, about 4.5%, and the workload
measures a window without refresh.


Memories
========

All macros are the platform's two-port register files, with both clock pins
on mclk. Each sits behind its own wrapper, and every macro input is driven from
a flop with no logic between.

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 16 8 34 18 24

   * - Macro
     - Per channel
     - Contents
     - Size (um)
     - Access
   * - fakeregfile_64x64
     - 5
     - write buffer, 32 lines as 64 half-lines of 320 bits, of which 288 (256
       data bits and 32 byte enables) are used
     - 8.36 x 28.0
     - written from the write-data FIFO, read at the WR command
   * - fakeregfile_64x64
     - 1
     - read payload (ID, source, QoS, critical half) by read-pool entry
     - 8.36 x 28.0
     - written at allocate, read at the RD command
   * - fakeregfile_32x46
     - 1
     - write payload (ID, source, QoS) by write-pool entry
     - 6.08 x 16.8
     - written at allocate, read at the WR command

The write buffer's word address is the entry number and the half. Half 0 is
read in the cycle after the WR is registered and half 1 in the cycle after
that, so the two beats leave on consecutive cycles.

The 14 macros take 12 x 234.1 + 2 x 102.1 = 3,013 um2. Their Liberty models
are typical only (clock-to-output 218 ps, setup and hold 50 ps) and get the 10%
derate, so every timing figure through a macro is an estimate.


Register port
=============

The register port is a four-phase level handshake on cfg_clk. ``reg_req``
crosses into mclk through a two-flop synchronizer. Address, write flag and
write data are held by the requester while ``reg_req`` is high, so the mclk side
captures them as qualified data. The register file itself lives in the mclk
domain. The acknowledge returns through a synchronizer, and the read data is
held in a register with no reset that loads only on an access. That register
has no reset so that an access whose acknowledge is already crossing when mclk
is reset still completes with the data it read (review finding R9).

The protocol, the register map and the effect of register writes during
traffic are given in *Interface*.


Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - func
     - shift
     - Relation
   * - mclk
     - 1.25 ns
     - 10 ns
     - main clock, also the macros' clock
   * - cfg_clk
     - 10 ns
     - 10 ns
     - asynchronous to mclk in every mode

Uncertainty is 38 ps for setup and 8 ps for hold on both clocks in both modes.
In ``func`` the constraints hold ``test_mode`` and ``scan_en`` at 0 by case
analysis. In ``shift`` they hold ``test_mode`` at 1 and time ``scan_en`` as an
input, so one mode covers both shift and slow capture. No chain mixes the two
clocks.

Every path between mclk and cfg_clk, and from the asynchronous inputs
(``mclk_rst_n``, ``cfg_rst_n`` and ``dfiN_init_complete``) to their
synchronizers, is bounded by ``set_max_delay -ignore_clock_latency`` of 1.25 ns
with ``set_false_path -hold``. The qualified register address and data need
this bound because they must settle within the two mclk cycles that ``reg_req``
spends in its synchronizer. No other exception is planned.


Resets
======

Both resets are active low and asserted asynchronously. Each goes through a
two-flop synchronizer of its own domain (asynchronous assertion, synchronous
release) and then through two more plain flops before it fans out. The two
plain flops make assertion a timed event as well. Without them the
asynchronous assertion would reach about 19,000 synchronous-reset flops at
different edges, and a command could be half cleared and leave the DFI
register as a false command (review case 3). The fan-out from the last flop is
timed as an ordinary mclk path at SS.

All other flops have a synchronous reset, because ASAP7's scan flops have none,
and memories and data-only registers that need no reset have none. In
``test_mode`` each reset port bypasses its synchronizer and pipeline, so that
capture controls reset.

An mclk reset alone clears the pools, buffers, credits, schedulers, open-row
state, timing and refresh state and every register, because the registers live
in the mclk domain. A cfg_clk reset alone returns the cfg_clk side of the
handshake to idle and leaves traffic alone. The exact edges are given in
*Interface*.


Port budgets
============

Every port is registered at the block edge with no logic between the pin and
its flop, because the ECO raises the budgets later. The time left inside the
block is the period minus the budget and the setup uncertainty. It has to hold
the clock insertion delay of the port flop, its clock-to-output and the wire to
the pin.

.. list-table:: Port budgets in func
   :header-rows: 1
   :widths: 30 18 14 14 24

   * - Interface
     - Die edge
     - Direction
     - Budget
     - Left inside
   * - host request and write data
     - north
     - in
     - 560 ps
     - 652 ps
   * - ``host_req_ready``, ``host_wd_ready``
     - north
     - out
     - 560 ps
     - 652 ps
   * - DFI commands, both channels
     - south, west half
     - out
     - 500 ps
     - 712 ps
   * - write data and tags, channel 0 north of channel 1
     - east
     - out
     - 500 ps
     - 712 ps
   * - register port (cfg_clk)
     - west
     - in and out
     - 4 ns
     - 5.96 ns
   * - scan ports in shift
     - west
     - in and out
     - 40% of 10 ns
     - 5.96 ns

The readies share wires with the host inputs, so they take the same budget.
Port flops are balanced to the mean clock arrival, because the sign-off checks
the skew at port registers. The ECO values are listed in *Integration notes*.


Floorplan
=========

Size
----

The die is a 1.5:1 rectangle with its long sides north and south, sized so that
the synthesized cells after the scan-flop swap and the macros fill 47% of the
core. Counting the planned fields gives about 19,000 flops and about 8,700 um2
of cells after the swap. With 3,013 um2 of macros that asks for a core of about
25,000 um2, or 194 by 129 um. These figures are an estimate, and the first
synthesis replaces them.

The macro stack sets a floor under the height. A channel's two macro rows take
28 + 2 + 28 um, and with 2 um at each die edge and between the channels the
core must be at least about 120 um high. Below that (a core under about 21,600
um2) the macro arrangement has to change.

Regions
-------

Data flows from north to south and east. From west to east the die holds:

* a west strip of about 10 um with the register port, the synchronizers and the
  clock, reset and scan pins
* channel 0's pools and scheduler, above its DFI pins
* channel 1's pools and scheduler, east of channel 0 and above its own DFI
  pins
* the macro region, about 75 um wide, with channel 0's seven macros in the
  north-east quadrant and channel 1's in the south-east quadrant.

The ingress, mapper and credit logic sit in the north centre under the host
request pins. The write-data FIFO sits under the host write-data pins, which
are in the north-east above channel 0's macros. Both channels' DFI pins are in
the west half of the south edge. The east half of the south edge carries no pin
in the base design, because channel 1's data-path bus moves there in the ECO.
For the same reason channel 1's data-path output register is placed at the
south end of its register channel.

Macro region
------------

A channel's macros stand in two rows, an outer row next to the north (channel 0)
or south (channel 1) edge and an inner row next to the die's centre line. The
macros' signal pins are all on one short side on M4, so a mirrored pair (MY
beside R0) turns its pins toward a shared standard-cell channel. Each pin
channel is at least 8 um wide (10 um planned) and holds the write-data and
read-data registers and the hold buffers of the macro inputs. The payload
macros form the column nearest the east edge with their pins facing a register
channel along the edge, which holds the tag and data-path output registers.

.. list-table:: Macro columns of one channel (west to east)
   :header-rows: 1
   :widths: 26 14 30 30

   * - Column
     - Width (um)
     - Outer row
     - Inner row
   * - pair A
     - 26.7
     - WB0 (pins east), WB1 (pins west)
     - WB4 (pins east), cells
   * - gap
     - 2
     -
     -
   * - pair B
     - 26.7
     - WB2 (pins east), WB3 (pins west)
     - cells
   * - gap
     - 2
     -
     -
   * - payload column
     - 8.4
     - read payload (pins east)
     - write payload (pins east)
   * - register channel
     - about 9
     - data-path output registers
     - data-path output registers

WB0 to WB4 hold bits 0 to 319 of a half-line in 64-bit slices. A pair is 8.36 +
10 + 8.36 um, and the columns add up to about 75 um. Channel 1's arrangement is
channel 0's mirrored about the horizontal centre line. Macros are placed only as
R0, MX, MY or R180, because their M4 pins need horizontal access. Channel 0
uses R0 and MY, and channel 1 uses MX and R180. The macros block M1 to M4 only,
so the write-buffer read data and the ECO's channel 1 bus can cross them on M5
and M6.

The 288-bit write data is the congestion risk. It enters on the north edge,
runs through the pin channels of ten write-buffer macros and leaves on the east
edge, with a third of M7 taken. The pin channels are vertical streets through
both rows for that reason.

Routing layers
--------------

Signals route on M2 to M7. Every third M7 track, counted from the die's west
edge, is kept free of all block metal for the top level's fabric buses. We
number the M7 tracks from 0 at the first track inside the die's west edge, and
tracks 0, 3, 6 and so on are reserved. Pins are placed on M4 (east and west
edges) and M5 (north and south edges).


Power grid and IR drop
======================

The grid has M1 and M2 rails on the standard-cell rows, M5 and M6 straps over
the whole core, and M7 straps that are the block's supply pins. Macros get
their own M5 straps over their M4 supply pins.

The M7 straps must fit between the reserved tracks. The M7 width table allows
32 nm or 160 nm and wider, and two reserved tracks 192 nm apart leave room only
for 32 nm wires after the 32 nm spacing. Each M7 supply strap is therefore a
bundle of 32 nm wires on the two free tracks of several adjacent gaps (for
example eight wires over four gaps, about 0.77 um), with the reserved tracks
left empty inside it.

The static drop limit is 2.5% per rail, which is 15.75 mV on VDD and on VSS at
0.63 V, measured from the M7 supply pins. The macros are taken at 2.0 mW for
each 64x64 and 1.5 mW for each 32x46, 27 mW in all (about 43 mA). The standard
cells' power comes from the activity of the testbench's workload run. The
top level's own drop to our M7 pins is its share of the chip's budget and is
not part of ours.


Threshold voltages
==================

Flops and the clock tree use LVT. Logic starts in LVT, and repair may use SLVT
on critical paths (mostly the pick loop and the E3 compare), for at most 25% of
cells. LVT is not limited.


Clock tree and scan
===================

mclk gets one tree. The SRAM clock pins join the register tree after it is
built rather than getting a tree of their own, because separate macro trees
spread arrival by more than 150 ps. cfg_clk gets a small tree in the west
strip. Clock gates are the platform's ICG behind a wrapper, with their test
enable driven from ``scan_en`` or ``test_mode``.

Scan replaces flops with SDFH cells after the floorplan and stitches seven mclk
chains (``scan_in[6:0]`` to ``scan_out[6:0]``) and one cfg_clk chain (bit 7)
by location after global placement. That is about 2,700 flops per mclk chain,
or 27 us per load at 10 ns. The reset synchronizers and the clock-domain
synchronizers stay off the chains.


Verification plan
=================

The specification with *Interface*, and a transaction-level reference model,
come before the RTL. The self-checking testbench is written from them by an
engineer other than the RTL's author. It drives the host and register ports,
checks every DFI command with a DDR4 timing and bank-state monitor, keeps a
DRAM model that stores each WR's data from the data-path beats and checks each
RD against the reference model, checks every tag on both data-path ports, and
ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Purpose
   * - ``workload``
     - row-hit reads on both channels, prints ``FIGURE read_gbps`` (lower
       channel, 2,048 cycles without refresh), and gives the activity for power
   * - ``random +seed=1``
     - mixed reads and writes over several regions, banks and rows
   * - ``latency``
     - reads and writes on open and closed idle banks, prints
       ``FIGURE idle_latency_cycles``
   * - ``same_line``
     - same-line pairs in every order, swept over the older command's issue cycle
   * - ``pool_full``
     - back-pressure of each pool with nothing able to issue
   * - ``row_conflict``
     - row conflicts in one bank, including the stale row-hit cases
   * - ``starvation``
     - a waiting write under a row-hit read stream, the read-write-read forcing
       case, and a read in the other rank under a row-hit stream
   * - ``drain_refresh``
     - write drain marks, refresh under load, idle-row close
   * - ``unmapped``
     - requests in no region, alone and under a read stream on channel 0
   * - ``registers``
     - register reads and writes during traffic
   * - ``reset_mclk``
     - mclk reset alone in mid-traffic with writes and a register read in
       flight, then an access in the first cycle after it ends
   * - ``reset_cfg``
     - cfg_clk reset alone in mid-traffic, an access right after it, and
       ``dfiN_init_complete`` held low and then raised

Two small Murphi models are written before the pool and scheduler RTL. One
covers the request messages and the other the compare and allocate pipeline
with the four bypasses above, cycle by cycle. They check order, data and
deadlock. Their results, what they leave out and the counterexamples that
became runs are in *Protocol models*.

Sign-off is the ``signoff`` command on ``signoff/lodwar_mcs.toml`` for the base
and ``signoff/lodwar_mcs_eco.toml`` for the ECO, both with the specification's
limits. It covers the testbench on RTL and netlists, coverage and mutants,
equivalence, clock-domain crossings, timing in every mode at both corners,
electrical rules, placement, routing, the grid and IR drop, DRC and LVS. The
project's own scripts add a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, and
the floorplan and scan checks of the placed design.


References
==========

* *Optimized Design of a High-Performance CPU Memory Controller*, master's
  thesis, abstract: the XOR address mapping and the two-level scheduler with
  intra-bank and inter-bank ordering and a guard against starvation.
* *Design and Implementation of the Memory Controller of the S698P4 SoC*,
  section 2.4: DRAM timing parameters held in programmable configuration
  registers rather than fixed in logic.
