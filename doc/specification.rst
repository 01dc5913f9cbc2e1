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
in ASAP7 at the slow corner (SS, 0.63 V, 100 C) with 14 two-port SRAM macros.
The plan counted about 50,000 cells, and synthesis gives about twice that (see
*Floorplan*). A later revision moves some port budgets and one data-path
bus, and is made as an ECO on the routed database (see *Integration notes*).

Ports, registers, cycle relations and the outcome of every ordering case are
specified in *Interface*. This document explains how the block is built to
meet them.


DRAM organisation
=================

Each channel has two ranks of x8 devices on a 64-bit bus. A rank has four bank
groups of four banks, so a channel has 32 banks. A rank's row holds 8 KiB,
which is 128 lines of 64 bytes. Every access is one BL8 burst of one line, and
auto-precharge is never used.

The mapper and the ACT carry an 18-bit row (A17 to A0), but x8 devices decode
17 row bits at 16 Gb and 16 at 8 Gb (JESD79-4, addressing). Rows that differ
only in an undecoded bit are one row, so the programming rules in *Interface*
keep every region's rows below the devices' row count.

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
     - same-line compare against every pool entry of the channel, row state
       from the open-row table
   * - E4
     - allocate
     - pool entry valid
   * - E5
     - bank pick
     - ready bit of every entry, set when the entry's next command meets
       timing in the following cycle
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
a read-pool and a write-pool credit counter, reset to the pool depths. The
ingress register takes every host field raw from its pin, and the request
counts when the copy of ``host_req_ready`` registered at the same edge was
high. One edge later, at E1, the request takes one credit of its kind from
both channels. The other channel's credit comes back at E2 (both come back for
an unmapped request). The used one comes back when the entry frees, which is
one edge after its RD or WR is registered in the DFI output register.

Ready is set only when all four counters, as they will stand after the edge
that registers it, hold at least 2. The reason for 2 is
the lag between the pin and the counters. Ready for the cycle after edge *n*
is computed before edge *n*, so it cannot see the request accepted at edge *n*,
and that request is counted only at the edge after. With a threshold of 1 a
pool with one free entry could take two requests. With 2, a pool with nothing
able to issue accepts its full depth in requests of one kind for one
channel (24 reads or 32 writes) and then holds ready low.

Unmapped requests have an 8-entry error-tag FIFO with 8 credits under the same
rule. Every request takes an error-tag credit at E1, and a mapped request
returns it at E2. An unmapped one keeps it until its error tag leaves.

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
location. With stripes, and the programming rules that two regions never reach
the same row of a channel and that every row lies below the devices' row
count, the map is one-to-one. The layouts, the permutation and the programming
rules are given in *Interface*.

A request that matches no region is not queued. Its tag leaves on channel 0's
data-path port with the error bit set, its write data is drained, and a status
register keeps the first such address and tag.


Pools and hazards
=================

Each channel has a read pool of ``READ_POOL_DEPTH`` entries and a write pool of
32 entries, both in flops. ``READ_POOL_DEPTH`` is 24
(``READ_POOL_DEPTH_DEFAULT`` in the package), and 24 to 48 are allowed. We
chose 24 after the first synthesis because it is the allowed value nearest the
planned 50,000 cells, and the block stays well above that count even at 24 (see
*Floorplan*). An entry holds rank, bank group, bank, row, column, a row-hit
bit, its hazard state and an age. The tag fields (ID, source, QoS, critical
half) only leave with the command, so they sit in the payload SRAMs, indexed by
entry number. A write takes its entry from the channel's free list at E2, and a
read takes the lowest free read entry at E3.

At E3 a new request is compared with every entry of its channel on the full
line (rank, bank group, bank, row, column). It waits behind every older write
to the same line whatever its kind, and a write also waits behind every older
read to the same line, because read priority would otherwise let the write
pass that read. Reads never wait on reads.

The hazard state is kept compactly. A read holds a pointer to the latest older
write to its line. A write holds the same pointer and a count of the older
reads of its line that no older write already waits on, and each read so
counted remembers which write counts it. Writes to one line issue in arrival
order, so waiting on the latest older write is the same as waiting on all of
them, and a read that an older write already waits on will have issued before
the new write can. The waits are therefore the same as those of a 64-bit mask
per entry, which the plan used, at a fraction of the flops.

An entry is schedulable when its pointer is clear, its count is 0, and, for a
write, both beats are in the write buffer. For a RD or WR registered in the
DFI output register at edge *c*, at edge *c* + 1 the entry's valid bit clears,
the pointers to it clear, the count of the write that counted it (for a
read) drops by one, a write entry returns to the free list, and its credit
returns.

The pointer is found at E3. Each write entry has a latest flag, set when it is
allocated and cleared when a younger write to its line is allocated, and the
pointer names the one matching write whose flag is set, or the write in
allocate when that matches, because it is younger than every entry. The count
is taken at E4, not at E3, because only the counted flags in the pool tell
which older reads an older write already counts. A write allocated at edge *n*
counts every matching read that is neither counted nor in the DFI output
register at *n*.

For a RD or WR registered at edge *c*, bypass 2 below acts at *c* + 1 only. The
request registered in compare at *c* + 1 leaves the entry out of its match
vector and pointer search, and the request allocated at *c* + 1 drops a pointer
to it and does not count it. A write allocated at *c* still counts a read whose
RD is registered at *c*, and that count drops again at *c* + 1. The entry is
not schedulable from *c* on. A read takes the lowest read entry that is neither
valid nor held by the read in allocate when it is registered at E3, so a freed
read entry is taken at *c* + 2 at the earliest and allocated at *c* + 3. A
freed write entry is on the free list after *c* + 1 and is taken at E2 at
*c* + 2 at the earliest. A read allocated at E4 marks every older write to its
line as waited on, including one allocated at the edge before.

Four bypasses make the pipeline correct, and there are no others.

1. Compare also checks the request in the allocate stage, which is one cycle
   ahead and not yet in the pool.
2. A RD or WR that issues clears its pointers and counts in the compare and
   allocate registers too, not only in the pool. Without it a request whose
   older write issued while it was in compare would enter the pool pointing at
   a freed entry, and wait for ever or on an unrelated request that reuses
   the entry.
3. ACT and PRE are broadcast to the pool entries of their bank from the DFI
   output register, one cycle after the pick, and compare and allocate check
   that register too. Keeping the broadcast out of the pick cycle keeps about
   eight gate levels out of the pick loop (see the timing budget below).
4. A bank's entries cannot be picked in either of the two cycles after an ACT
   or PRE to that bank, nor in the cycle after any other command to it. The
   pick blocks the entries of the bank of the command now in the DFI output
   register, and the bank's timing flags drop while an ACT or PRE to it is in
   that register, so the ready bits registered at the next edge are clear as
   well. Because the broadcast of item 3 lands one edge after the command, a
   ready bit registered in the cycle of the broadcast still rests on the old
   row-hit bit, and with only one cycle of blocking a stale row hit could send
   a RD to a bank that was just precharged.

The blocking costs nothing at the reset timings, because the closest commands
to one bank (ACT to RD, PRE to ACT) are 11 cycles apart. With very small
programmed timings it can delay a command by a cycle, which is legal.

The compare stage, the allocate stage, the pool and all four bypasses are
covered cycle by cycle by the pipeline model (see *Protocol models*). The
pipeline model keeps the RTL's pointers and counts with their timing, and the
message model keeps masks, which give the same waits.


Scheduler
=========

Scheduling has two levels, as in the reference thesis, but the bank level needs
no comparison between entries. Every entry of a bank sees the same bank timing,
so an oldest-first pick over the whole channel already takes each bank's oldest
entry for a given command. At E5 the bank pick registers one ready bit per
entry, set when the entry is schedulable and the command its bank state needs
(RD or WR on a row hit, ACT on a closed bank, PRE on a bank open on another
row) meets timing in the following cycle. The bank level adds only per-bank
flags. A schedulable row hit in a bank keeps the row misses of the same pool in
that bank from being ready, so the oldest row hit goes before the oldest
request, unless the miss is that pool's oldest forcing entry (below).

While reads go first (read mode or a forced read, below), a schedulable read
row hit also keeps the write row misses of its bank from being ready. Otherwise
a write's PRE, which comes due at T_RAS after a read's ACT, could close the row
while the read still waits for a larger T_RCD, and with AGE_CAP 0 the read's
ACT and the write's PRE could take turns on the bank for ever. Write row hits
never hold reads back, because in read mode a write may not reach its column
command while reads stream, and a read held by it could starve. In drain mode
and forced write mode reads do not go first, so read row hits hold no write PRE
there.

At E6 the channel makes two 32-way oldest-first picks in parallel, one over the
ready reads and one over the ready writes, each on its pool's age matrix. The
mode chooses between the two winners late in the cycle.

* Read mode is the normal state. Reads go first, and writes issue when no read
  is ready.
* When the write pool holds ``WRITE_HIGH_MARK`` valid entries the channel
  enters drain mode and stays in it until the pool is down to
  ``WRITE_LOW_MARK``. Drain mode holds all read commands while any write is
  schedulable, so reads issue only when no write is.
* A forced mode overrides both. A schedulable entry that is over age, or a
  schedulable write that a read waits on, forces its own kind. A forced mode
  holds all commands of the other kind on the whole channel, ACT and PRE
  included, until no entry forces.
* While the forcing entry that decides the mode is an over-age row hit whose
  column command waits only for bus turnaround (RD to WR, WR to RD, or a rank
  switch), column commands of every other entry are held. Forcing alone does not free a read in the other
  rank from a stream of row-hit reads, because every RD in rank 0 restarts its
  T_RTR.

Ties between forcing entries are settled as follows. Within a pool the oldest
forcing entry decides, by the age matrix. Between the pools the larger age
counter decides, and the write wins when the counts are equal, because the
write may be what a read waits on. The oldest forcing entry of a pool takes its
bank for that pool, so the other entries of that pool in the bank wait for it.
Schedulable over-age row hits of that pool in the bank still go before its
PRE, so a bank whose entries are all over age serves its open row before it
changes rows. A row hit that waits on a write is not schedulable and does not
hold the PRE back.

A new read marks all older pending writes to its line, not only the latest,
and each marked write forces once it is schedulable. The mode logic is
pipelined, so a force or a hold takes effect two cycles after the condition
arises.

A forced mode first only set a preference, and so did drain mode. The testbench
then showed that every RD restarted T_RTW, so a waiting WR never met it, and
both modes were changed to hold the other kind (run r05). An earlier form of
forcing let any write that a read waited on force write mode. If that write
itself waited on an older read, the channel stopped issuing reads and the write
could never issue, which is a deadlock (review case 1). Restricting forcing to
schedulable entries removes it.

Ages count in units of 16 mclk cycles from allocation (E4) on a free-running
prescaler, in 8 bits that stop at 255 and never wrap, and an entry is over age
when its age reaches ``AGE_CAP`` (0 disables the cap). An entry therefore becomes over age between
16 x (AGE_CAP - 1) + 1 and 16 x AGE_CAP cycles after its E4.

Refresh, the start-up precharge and idle closes are side commands. They are
decided a cycle ahead, take their cycle from the pools and go one at a time,
at least three cycles apart, so that the open-row table has caught up with one
before the next is chosen. Each rank has a refresh counter of ``T_REFI``
cycles, enabled by ``CTRL.REFRESH_ENABLE``, which starts at the rank's start-up
PRE all. The two counters run in step, apart from the three cycles between the
ranks' start-up PRE alls. Rank 0's command goes first only in a cycle that
both ranks' refresh commands could use, and neither rank waits for the other's
refresh to complete. With the start-up PRE all of a rank registered in the DFI
output register at edge P, its refresh falls due at P + k x T_REFI. Pool
commands registered up to one edge after the due point, and an idle-close PRE
up to two edges after it, may still go to the rank, because the ready bits and
the side command are chosen ahead. From then on it gets no ACT, PRE, RD or WR
until the REF. Its open banks are closed by one PRE with A10 high one cycle
after T_RAS, T_RTP and T_WR of the commands already issued allow, REF follows
one cycle after T_RP has passed, and the rank gets nothing for T_RFC. Refresh
is never postponed for more traffic.

A bank whose row has seen no command and no pending request for
``IDLE_TIMEOUT`` units of 16 cycles is precharged (0 disables this). The units
come from the same free-running prescaler, so the close becomes due after
between IDLE_TIMEOUT - 1 and IDLE_TIMEOUT units. It then waits for a cycle in
which no column command can issue, so that it does not take a slot from a
row-hit stream. When several banks are due, the one chosen is the first after
the bank of the last idle close, counting upwards and wrapping from bank 31 to
bank 0. With a fixed order, traffic that kept some lower-numbered bank due
would hold a higher-numbered bank open for as long as the traffic lasted.

After an mclk reset a 1,024-cycle count starts at reset release. A REF may have
been issued just before the reset, and the reset returns T_RFC to 280 while the
DRAM keeps its own tRFC, so the count covers every value of the 10-bit T_RFC
field. Once it has run out and ``dfiN_init_complete`` has been seen high, rank
0 gets a PRE to all banks, and rank 1 follows. Nothing else is issued to a rank
before its PRE all, because rows may have been left open by traffic before the
reset. The exact edges are given in *Interface*.


Pick-loop timing budget
=======================

The channel pick must be able to issue a command in every cycle. If the pick
and the timing update that it causes took two cycles, a command would be lost
on every back-to-back pair, and the read stream below could not reach one RD
every two cycles. We keep the timers out of that loop.

* The timers load from the DFI output register, one cycle after the pick. A
  load stores T - 2, or 0 when T is below 2, so the rules still hold from the
  cycle of the pick.
* At E5 the bank pick registers, for each entry, whether its next command
  meets timing in the following cycle. The timers give this in two parts:
  per-bank flags from their counts alone, and for each command kind what the
  command in the DFI output register holds, by the entry's relation to its
  bank (same bank, same bank group, same rank or other rank). The bank pick
  compares each entry's bank with the register's, as the channel pick does,
  so no decode of the register's bank lies on the path to the ready bits.
* The pick applies only its own last command on top of that bit. The command
  in the DFI output register blocks entries of the same bank, entries of the
  same rank after a PRE all or REF, every column command after a column
  command, and ACTs of the same rank after an ACT while T_RRD or T_FAW still
  runs.

Every command therefore reaches each later pick exactly once. Take a command
registered at edge c. The pick that registers at c + 1 blocks by the terms
above, the ready bits registered at c + 1 carry its holds by relation, and
from c + 2 on the timers hold it. An entry whose RD or WR is in the DFI output
register is no longer schedulable, so its ready bit falls at the next edge and
it can never issue twice. The side commands (refresh, start-up precharge and
idle close) are chosen from the registered flags and from the command in the
DFI output register, and pool commands to a rank with a refresh or start-up
pending, or to a bank with no entries, cannot fall on the edge in between.

What remains in the loop is the registered ready bit, those block terms and
the mode holds, the two 32-way age picks, the late choice between their
winners, the choice of a side command (refresh, start-up precharge or idle
close) over them, and the command word into the DFI output register.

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
levels. The plan shared these out as a 64-way pick in the same cycle as the
counter update, which needed about 920 ps before the ACT and PRE broadcast was
moved out (review finding R6). In trial placement of one channel at SS,
without timing repair, the first RTL form with the timers in the loop was
1,261 ps over the cycle, and still 532 to 712 ps over with the timers moved out
(run r03). With the two 32-way picks and the lighter bank level of
the reworked channel it met 1.25 ns with 5.9 ps to spare after repair, at a
read pool of 32 (run r05). The worst path is still this loop, from the ACT
broadcast to the picked entry and from the broadcast bank to the DFI address.
That trial had no scan swap, clock tree or hold repair. In the full block the
ready bits first missed by 75 to 104 ps (runs r06 and r07), until they stopped
going through the timers' bank decode. The full block then met the period
after placement with scan flops, clock gates and the derates (+7.9 ps, run
r08) and after the clock tree (+1.0 ps, r09). On global-route parasitics the
loop's endpoints (the ready bits, the DFI address and the mode's column hold)
read up to -239 ps before repair, so the wires of the fan-outs to all 56
entries, more than the logic depth, now set the margin. SLVT may be used on the loop within
the cell limit below.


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
and the handshake flops on the mclk side have no reset, so that an access
whose acknowledge is already crossing when mclk is reset still completes with
the data it read before the reset (review finding R9).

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
asynchronous assertion would reach the synchronous-reset flops at different
edges, and a command could be half cleared and leave the DFI
register as a false command (review case 3). The fan-out from the last flop is
timed as an ordinary mclk path at SS.

The first plain flop gives an early copy of the reset, one edge ahead of the
internal reset. The ready flops of the host port and ``reg_ack`` use it, so
that they are low before the logic behind them enters reset. All other flops
have a synchronous reset, because ASAP7's scan flops have none, and memories
and data-only registers that need no reset have none. In ``test_mode`` each
reset port bypasses its synchronizer and pipeline, so that capture controls
reset.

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
core. The floorplan step (``flow/floorplan.tcl``) computes it from the
synthesized netlist. It adds up the cell area with each flop that scan will
replace counted as its SDFH equivalent, leaves out the buffers that the
floorplan step removes, and adds the macros. The core is that sum divided by
0.47, and the die adds an equal margin all round, with its height rounded to a
whole number of double rows. The resulting die size is recorded in the README
and in the run records.

The plan estimated about 19,000 flops and 8,700 um2 of cells, which with
3,013 um2 of macros asked for a core of about 25,000 um2 (194 by 129 um). The
first full synthesis replaced that estimate. At a read pool of 32 and with the
first form of the channel it gave 222,778 cells, 25,375 flops and 26,440 um2 of
cells (run r02), which is over the specification's ceiling of 100,000 cells.
After the channel rework one channel has 41,968 cells and 6,084 flops at a read
pool of 24 (45,803 cells and 6,784 flops at 32), so the block is roughly
95,000 cells (run r05).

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
cells. LVT is not limited. On the routed database the timing ECO stage mends
hold by moving cells on the early path to a slower flavour, launching flops
included, because that keeps every cell's layout. The capturing flop comes
last, since its hold time falls with a slower flavour (SDFHx1 at SI, FF
corner: 6.8 ps in LVT, 0.8 ps in RVT). A flop may therefore be RVT, never
SLVT, and clock gates and clock buffers stay LVT. Where the early path's
buffer is still RVT after that, it becomes an HB delay cell of no greater
width whose M1 pins take the vias of the buffer's wires, so that no net is
routed again.


Clock tree and scan
===================

mclk gets one tree. The SRAM clock pins join the register tree after it is
built rather than getting a tree of their own, because separate macro trees
spread arrival by more than 150 ps. cfg_clk gets a small tree in the west
strip. Clock gates are the platform's ICG behind a wrapper, with their test
enable driven from ``scan_en`` or ``test_mode``. The 176 gates (one per pool
entry and one per open-row table entry) each drive 19 to 35 flops.

The leaves are clusters of at most 12 sinks within 25 um. With the builder's
own choice of 30 sinks within 50 um, the registers' clock arrival at SS spread
from 364 to 472 ps on the r08 placement, and with the smaller clusters from
368 to 448 ps. The 5% derate, early on one branch and late on the other, adds
about 40 ps to that spread for hold, so a path between branches that part
near the root needs about 90 ps of data delay at SS. Port inputs have almost
none, since every port is registered at the edge, and the pools' gated entry
fields load from ungated stage registers. Hold repair therefore works from the
tree on with the platform's HB delay cells, which the stock flow bars.

Scan replaces flops with SDFH cells after the floorplan and stitches seven mclk
chains (``scan_in[6:0]`` to ``scan_out[6:0]``) and one cfg_clk chain (bit 7)
by location after global placement. In r08 the seven mclk chains hold 2,397
or 2,398 flops each and the cfg_clk chain 82, 16,864 scan flops in all. The
reset synchronizers and the clock-domain synchronizers stay off the chains.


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
     - same-line pairs in every order, swept over the older command's issue
       cycle, and a read behind each write entry of both channels whose beats
       are held back
   * - ``pool_full``
     - back-pressure of each pool with nothing able to issue
   * - ``row_conflict``
     - idle closes under a read stream to banks 0 to 30 of channel 1 with
       IDLE_TIMEOUT 1, while one read opens bank 31, then a read and a write
       to two rows of one bank with T_RCD above T_RAS and AGE_CAP 0 (no PRE
       between the read's ACT and its RD), then row conflicts in one bank,
       including the stale row-hit cases
   * - ``starvation``
     - a waiting write under a row-hit read stream, the read-write-read forcing
       case, and a read in the other rank under a row-hit stream; the same
       cases with the write pool nearly full, and a second forcing chain
       behind a held write
   * - ``drain_refresh``
     - write drain marks, refresh under load, idle-row close, and row-hit
       writes to every bank of a rank across its refresh due point
   * - ``unmapped``
     - requests in no region, alone and under a read stream on channel 0
   * - ``registers``
     - register reads and writes during traffic
   * - ``reset_mclk``
     - mclk reset alone in mid-traffic with writes and a register read in
       flight, then an access in the first cycle after it ends, idle
       reset pulses checked edge by edge, in use and in test mode, and a
       two-cycle reset right after a REF with T_RFC at 440 (no command to
       the rank within the device's T_RFC)
   * - ``reset_cfg``
     - cfg_clk reset alone in mid-traffic, an access right after it,
       ``dfiN_init_complete`` held low and then raised, and a read held
       across a cfg_clk reset, in use and in test mode

All twelve runs pass on the RTL. The workload run prints
``FIGURE read_gbps 25.60``, the channel's peak, and the latency run prints
``FIGURE idle_latency_cycles 6``. The bounds that the runs check beyond the
DRAM rules are listed once in *Interface*. Note that ``row_conflict`` finishes
only about 10 to 20% inside its own drain limit of 5,000 cycles. Once the
entries of a heavily conflicting bank pass the age cap, the forced-mode hold
serves that bank almost first come, first served, and row hits are no longer
gathered.

Two small Murphi models were written before the pool and scheduler RTL. One
covers the request messages and the other the compare and allocate pipeline
with the four bypasses above, cycle by cycle. They check order, data and
deadlock. The pipeline model keeps the pointers and counts of the RTL, and the
message model keeps the masks of the plan, which give the same waits. Their
results, what they leave out and the counterexamples that became runs are in
*Protocol models*.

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
