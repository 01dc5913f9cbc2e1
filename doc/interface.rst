=========
Interface
=========

Lodwar-MCS is seen from outside through the host port on the north edge, one
DFI command port per channel on the south edge, one data-path port per channel
on the east edge, and the register port, clocks, resets and scan on the west
edge. Everything except the register port runs on mclk.

Cycles are counted at rising edges. A value registered at edge *n* is on its
pin during cycle *n*, the interval that follows edge *n*, and the receiver
samples it at edge *n* + 1. A request is accepted at edge E0, and later edges
are E1, E2 and so on. All outputs are driven from flops.


Ports
=====

``READ_POOL_DEPTH`` is the only parameter (24 by default, 24 to 48 allowed).

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 8 9 46

   * - Name
     - Width
     - Dir.
     - Die edge
     - Clock
     - Meaning
   * - ``mclk``
     - 1
     - in
     - west
     -
     - main clock, 800 MHz, the DFI clock
   * - ``mclk_rst_n``
     - 1
     - in
     - west
     - async
     - reset of the mclk domain, active low
   * - ``cfg_clk``
     - 1
     - in
     - west
     -
     - register port clock, 100 MHz, asynchronous to mclk
   * - ``cfg_rst_n``
     - 1
     - in
     - west
     - async
     - reset of the cfg_clk domain, active low
   * - ``test_mode``
     - 1
     - in
     - west
     - static
     - 1 in scan test, 0 in use
   * - ``scan_en``
     - 1
     - in
     - west
     - mclk, cfg_clk
     - scan shift enable, 0 in use
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - west
     - mclk, cfg_clk
     - chains 0 to 6 on mclk, chain 7 on cfg_clk
   * - ``host_req_valid``
     - 1
     - in
     - north
     - mclk
     - request offered
   * - ``host_req_ready``
     - 1
     - out
     - north
     - mclk
     - request can be accepted (flop)
   * - ``host_req_addr``
     - 46
     - in
     - north
     - mclk
     - byte address, line address L = ``host_req_addr[45:6]``, bit 5 is the
       critical half of a read, bits 4 to 0 are ignored
   * - ``host_req_write``
     - 1
     - in
     - north
     - mclk
     - 1 for a write
   * - ``host_req_id``
     - 12
     - in
     - north
     - mclk
     - transaction ID, unique among outstanding requests
   * - ``host_req_source``
     - 10
     - in
     - north
     - mclk
     - source, carried to the tag
   * - ``host_req_qos``
     - 4
     - in
     - north
     - mclk
     - QoS, carried to the tag, not used for scheduling
   * - ``host_wd_valid``
     - 1
     - in
     - north
     - mclk
     - write-data beat offered
   * - ``host_wd_ready``
     - 1
     - out
     - north
     - mclk
     - beat can be accepted (flop)
   * - ``host_wd_data``
     - 256
     - in
     - north
     - mclk
     - 32 bytes, byte *k* in bits 8k+7 to 8k
   * - ``host_wd_be``
     - 32
     - in
     - north
     - mclk
     - byte enables, bit *k* for byte *k*
   * - ``dfiN_cs_n_p0``
     - 2
     - out
     - south
     - mclk
     - chip selects of ranks 1 and 0, low for the target rank
   * - ``dfiN_act_n_p0``
     - 1
     - out
     - south
     - mclk
     - low for ACT
   * - ``dfiN_address_p0``
     - 18
     - out
     - south
     - mclk
     - A17 to A0, including RAS_n (A16), CAS_n (A15), WE_n (A14)
   * - ``dfiN_bg_p0``
     - 2
     - out
     - south
     - mclk
     - bank group
   * - ``dfiN_bank_p0``
     - 2
     - out
     - south
     - mclk
     - bank
   * - ``dfiN_init_complete``
     - 1
     - in
     - south
     - async
     - PHY initialization done, synchronized inside
   * - ``dpN_wr_valid``
     - 1
     - out
     - east
     - mclk
     - write beat valid
   * - ``dpN_wr_last``
     - 1
     - out
     - east
     - mclk
     - 0 for the first beat, 1 for the second
   * - ``dpN_wr_data``
     - 256
     - out
     - east
     - mclk
     - write data, same byte order as ``host_wd_data``
   * - ``dpN_wr_be``
     - 32
     - out
     - east
     - mclk
     - byte enables as received
   * - ``dpN_tag_valid``
     - 1
     - out
     - east
     - mclk
     - tag valid
   * - ``dpN_tag_write``
     - 1
     - out
     - east
     - mclk
     - 1 for a write tag
   * - ``dpN_tag_error``
     - 1
     - out
     - east
     - mclk
     - 1 for an unmapped request (``dp0`` only, 0 on ``dp1``)
   * - ``dpN_tag_critical``
     - 1
     - out
     - east
     - mclk
     - ``host_req_addr[5]`` of a read or of an unmapped request, 0 on a
       WR's tag
   * - ``dpN_tag_id``, ``_source``, ``_qos``
     - 12, 10, 4
     - out
     - east
     - mclk
     - as received with the request
   * - ``reg_req``
     - 1
     - in
     - west
     - cfg_clk
     - access request, a level
   * - ``reg_write``
     - 1
     - in
     - west
     - cfg_clk
     - 1 for a write
   * - ``reg_addr``
     - 16
     - in
     - west
     - cfg_clk
     - byte address
   * - ``reg_wdata``
     - 32
     - in
     - west
     - cfg_clk
     - write data
   * - ``reg_ack``
     - 1
     - out
     - west
     - cfg_clk
     - acknowledge, a level
   * - ``reg_rdata``
     - 32
     - out
     - west
     - cfg_clk
     - read data, valid while ``reg_ack`` is high

N is 0 or 1. Channel 0's data-path pins are north of channel 1's on the east
edge. The data-path outputs are 0 in every bit while their valid is low.


Host port
=========

Requests
--------

A request transfers at an edge where ``host_req_valid`` and ``host_req_ready``
are both high, one per cycle at most. Every host field is registered as it is
on its pin at that edge. ``host_req_ready`` is common to reads and writes. It
is high only when each channel's read-pool and write-pool credit counters hold
at least 2 and the error-tag FIFO's credit counter holds at least 2, so a full
pool of either kind holds back every request. At E1 an accepted request takes
one credit of its kind from both channels and one error-tag credit. At E2 a
mapped request returns the other channel's credit and the error-tag credit,
and an unmapped one returns both pool credits. The pool credit of a RD or WR
registered at edge *c* comes back at edge *c* + 1. The error-tag credit of an
unmapped request comes back when its error tag leaves.

With nothing able to issue (for example while ``dfiN_init_complete`` is low),
a stream of requests of one kind to one channel is accepted pool depth times
before ready stays low. The testbench accepts any count from one less than the
pool depth up to the pool depth.

The host keeps the ID of every outstanding request unique. The block does not
check it. A request is outstanding until its tag has left.

Write data
----------

Every write request, mapped or not, is followed by exactly two beats on
``host_wd_*``, in the order of the write requests. The first beat carries bytes
0 to 31 of the line and the second bytes 32 to 63. A beat may transfer at the
same edge as its request or later, never earlier. That is a rule for the host,
because ``host_wd_ready`` is a flop and cannot depend on the request at the
same edge. The write-data FIFO holds four beats, and ``host_wd_ready`` is high
in the cycles in which the FIFO holds two beats or fewer. That leaves
room for a beat in the input register and one more at the next edge. The
beats of an unmapped write are accepted and dropped.

A write is schedulable once its pool entry is valid and both of its beats are
in the write buffer. A write waits for late beats, and so does everything that
waits on it.


Address map
===========

Regions
-------

There are eight regions. Region *r* matches a request when its ENABLE bit is
set and ``BASE <= L[39:12] <= LIMIT``, where ``L[39:12]`` is the stripe number
(one stripe is 4,096 lines, 256 KiB). The lowest-numbered matching region
wins. A request that no region matches is unmapped.

CHANNEL_SELECT 0 sends the region to channel 0, 1 to channel 1, and 2 or 3
interleaves it over both channels. CLOSE_PAGE selects the layout.

.. list-table:: Line-address layouts
   :header-rows: 1
   :widths: 28 12 12 12 12 12 16

   * - Layout
     - column
     - channel
     - bank group
     - bank
     - rank
     - row
   * - interleaved, open page
     - L[6:0]
     - L[7]
     - L[9:8]
     - L[11:10]
     - L[12]
     - L[30:13]
   * - interleaved, close page
     - L[12:6]
     - L[0]
     - L[2:1]
     - L[4:3]
     - L[5]
     - L[30:13]
   * - fixed channel, open page
     - L[6:0]
     -
     - L[8:7]
     - L[10:9]
     - L[11]
     - L[29:12]
   * - fixed channel, close page
     - L[11:5]
     -
     - L[1:0]
     - L[3:2]
     - L[4]
     - L[29:12]

Line-address bits above the row are dropped. After the layout, the
permutation is applied: ``{bg, ba} ^= row[3:0] & PERMUTE_MASK``, where mask
bits 3 and 2 act on ``bg[1:0]`` and bits 1 and 0 on ``ba[1:0]``.

For example, region 0 is interleaved with open pages, BASE 0x48C, LIMIT 0x48D
and PERMUTE_MASK 0xF. The address 0x0000123456C0 has L = 0x48D15B and stripe
0x48D, so region 0 matches. The layout gives column 91, channel 0, bank group
1, bank 0, rank 1 and row 0x246. Row bits 3 to 0 are 0110, so ``{bg, ba}``
goes from 0100 to 0010, and the request goes to channel 0, rank 1, bank group
0, bank 2, row 0x246, column 91. Address bit 5 is 0, so the critical half is
the lower one.

Programming rules
-----------------

The hardware does not check these rules, and the testbench programs only maps
that keep them.

* An interleaved region's BASE is even and its LIMIT odd.
* Regions do not overlap in address.
* Two regions never reach the same row of the same channel. An interleaved
  region reaches rows BASE/2 to LIMIT/2 on both channels, and a fixed region
  rows BASE to LIMIT on its own channel, all taken modulo 2^18.
* Every row that a region reaches lies below the devices' row count (2^17
  for 16 Gb x8 devices, 2^16 for 8 Gb x8). The devices ignore the higher
  row bits, which would make two rows one.
* A region is changed only while no request to it is in flight.

With these rules the map is one-to-one, and two requests are to the same line
exactly when their line addresses are equal.

Unmapped requests
-----------------

An unmapped request is not queued. Its tag (error 1, its write flag, ID,
source, QoS and critical half) enters an error-tag FIFO of 8 entries, and its
write beats, if any, are dropped. Error tags leave on ``dp0_tag_*`` in request
order, one per cycle at most, and only in cycles that carry no command tag on
``dp0``. Because column commands are at least two cycles apart, at least every
other cycle is free. A lone error tag of a read is on ``dp0`` no later than
cycle E6 of its request, and each older error tag still queued at its E0 adds
at most two cycles.

The error tag of an unmapped write waits at the head of the FIFO until both of
its beats have been dropped. A host that never sends those beats therefore
stalls every later error tag, and once the 8 error-tag credits are taken,
``host_req_ready`` stays low.

``STATUS.UNMAPPED`` is set by the first unmapped request that reaches E2 while
it is 0, and ``UNMAPPED_ADDR_LO``, ``UNMAPPED_ADDR_HI`` and ``UNMAPPED_TAG``
capture that request. Later unmapped requests change nothing until software
writes 1 to ``STATUS.UNMAPPED``, which clears the bit and re-arms the capture.


DFI commands
============

Encoding
--------

.. list-table::
   :header-rows: 1
   :widths: 12 10 8 42 14 14

   * - Command
     - cs_n
     - act_n
     - address
     - bg
     - bank
   * - idle
     - 11
     - 1
     - 0
     - 0
     - 0
   * - ACT
     - rank low
     - 0
     - row[17:0]
     - bank group
     - bank
   * - RD
     - rank low
     - 1
     - A16 = 1, A15 = 0, A14 = 1, A12 = 1, A10 = 0, A[9:3] = column,
       others 0
     - bank group
     - bank
   * - WR
     - rank low
     - 1
     - as RD with A14 = 0
     - bank group
     - bank
   * - PRE
     - rank low
     - 1
     - A16 = 0, A15 = 1, A14 = 0, A10 = 0, others 0
     - bank group
     - bank
   * - PRE all
     - rank low
     - 1
     - A16 = 0, A15 = 1, A14 = 0, A10 = 1, others 0
     - 0
     - 0
   * - REF
     - rank low
     - 1
     - A14 = 1, others 0
     - 0
     - 0

"Rank low" means bit *r* of cs_n is 0 for rank *r* and the other bit is 1. A
command never selects both ranks. Mode-register commands and ZQ are never
issued.

Timing rules
------------

Every rule reads "B may be registered at a cycle at least A + T", with all
values in mclk cycles as programmed in the timing registers. The testbench's
monitor checks every one of them on both channels.

.. list-table::
   :header-rows: 1
   :widths: 20 18 32 10

   * - A to B
     - Scope
     - Parameter
     - Reset
   * - ACT to RD or WR
     - same bank
     - T_RCD
     - 11
   * - PRE to ACT
     - same bank
     - T_RP
     - 11
   * - ACT to PRE
     - same bank
     - T_RAS
     - 26
   * - ACT to ACT
     - same bank
     - T_RC
     - 37
   * - ACT to ACT
     - same rank
     - T_RRD_S (other bank group), T_RRD_L (same bank group)
     - 2, 4
   * - five ACTs
     - same rank
     - the fifth at least T_FAW after the first
     - 17
   * - RD to RD, WR to WR
     - same rank
     - T_CCD_S (other bank group), T_CCD_L (same bank group)
     - 2, 4
   * - RD to RD, WR to WR, WR to RD
     - other rank
     - T_RTR
     - 3
   * - WR to RD
     - same rank
     - T_WTR_S (other bank group), T_WTR_L (same bank group)
     - 12, 16
   * - RD to WR
     - any rank
     - T_RTW
     - 6
   * - RD to PRE
     - same bank
     - T_RTP
     - 6
   * - WR to PRE
     - same bank
     - T_WR
     - 22
   * - PRE or PRE all to REF
     - same rank
     - T_RP
     - 11
   * - REF to any command
     - same rank
     - T_RFC
     - 280
   * - column to column
     - same channel
     - 2, whatever T_CCD_S and T_RTR hold
     - 2

A PRE all counts as a PRE to every bank of its rank. In addition, a RD or WR
goes only to an open bank whose open row is its row, an ACT only to a closed
bank, a single-bank PRE only to an open bank, and a REF only when every bank of
the rank is closed.

Each _L value is programmed at least as large as its _S partner.

Initialization
--------------

After an mclk reset a channel issues nothing until its ``dfiN_init_complete``
has been seen high (through a two-flop synchronizer). A count of 1,024 cycles,
which covers every value of the 10-bit T_RFC field, starts when the internal
reset ends, whether or not ``dfiN_init_complete`` is high. Once the count has
run out and ``dfiN_init_complete`` has been seen, rank 0 gets a PRE all as its
first command, and rank 1 gets its own PRE all three edges later.

With ``dfiN_init_complete`` already high, rank 0's PRE all is registered at the
1,030th rising edge after ``mclk_rst_n`` rises and rank 1's at the 1,033rd.
Otherwise rank 0's PRE all is registered at the later of the 1,030th edge and
the fourth edge after the first edge that samples ``dfiN_init_complete`` high,
and rank 1's three edges after it. Requests are accepted and queued meanwhile.
A later fall of ``dfiN_init_complete`` has no effect, because retraining
belongs to the PHY.


Scheduling as seen at the ports
===============================

Beyond the rules in this chapter the order of commands is free. The testbench
checks legality and data on every command, and the latency and bounds below.

Latency
   On an idle bank with no contention the first command of a request is
   registered at E6: an ACT on a closed bank, a RD or WR on an open row, or a
   PRE on a bank open on another row. This holds for reads, and for writes
   whose two beats were accepted no later than E1. "Idle with no contention"
   means the channel has finished initialization, has no other pending request
   and no refresh due, and every timing rule that involves the bank has
   expired. The testbench prints the largest such count as
   ``FIGURE idle_latency_cycles``. The specification's bound is 7.

Modes
   Reads go first while the write pool holds fewer than WRITE_HIGH_MARK valid
   entries, and writes issue when no read can. From WRITE_HIGH_MARK until the
   pool is down to WRITE_LOW_MARK, no RD, ACT or PRE of a read issues while
   any write is schedulable. When both marks apply, the high mark decides. A
   forced mode overrides both. A schedulable entry that is over age, or a
   schedulable write that a read waits on, forces its own kind, and no command
   of the other kind issues on the channel while it does. Within a pool the
   oldest forcing entry decides, and between the pools the entry with the
   larger age count (in units of 16 cycles) decides, the write on equal
   counts. While reads go first (read mode with no forced write, or a forced
   read), a schedulable read row hit holds back the PREs of writes to its
   bank, so a write's PRE does not close a row that a waiting read hits. Write
   row hits never hold back a read. A force or hold takes effect two cycles
   after its condition arises.

Age
   An entry becomes over age between 16 x (AGE_CAP - 1) + 1 and 16 x AGE_CAP
   cycles after its E4 (AGE_CAP 0 disables the cap). While the oldest over-age
   entry is a row hit waiting only for bus turnaround, no other column command
   issues on the channel.

Refresh
   While ``CTRL.REFRESH_ENABLE`` is 1, each rank's refresh comes due every
   T_REFI cycles, counted from the edge that registers its initial PRE all or
   from the write that sets REFRESH_ENABLE again. Pool commands registered up
   to one edge after the due point, and an idle-close PRE up to two edges
   after it, may still go to the rank. From then on it gets no ACT, PRE, RD or
   WR until the REF. Its open banks are closed by one PRE all, and the REF
   follows.

   Refresh, start-up and idle-close commands are at least three cycles apart.
   When both ranks' refresh commands could go in one cycle, rank 0's goes
   first. Otherwise each rank proceeds as its own timing allows. After a write
   to T_REFI a rank falls due once its count since the last due point reaches
   the new value, at once if it already has. Clearing REFRESH_ENABLE stops
   refreshes from falling due. A refresh already due still completes.

Idle close
   With IDLE_TIMEOUT above 0, a bank becomes due for closing once it has had
   no command and no pending request for between (IDLE_TIMEOUT - 1) x 16 and
   IDLE_TIMEOUT x 16 cycles. It then gets a single-bank PRE, which waits for
   the bank's PRE timing and for a cycle in which no column command can issue.
   The PRE never comes earlier than (IDLE_TIMEOUT - 1) x 16 cycles after the
   bank's last command. A request counts as pending for its bank from its E4.
   The close is chosen two cycles ahead, so a request whose E4 is one edge
   before the PRE, or later, does not hold it back.

   Refresh commands go ahead of idle closes. Among the banks due for closing,
   the search starts one past the bank of the last idle close and wraps
   around, so a bank that is due waits for each other bank's close at most
   once. This gives the bound in the table below. A due bank is seen at most
   IDLE_TIMEOUT x 16 + 1 cycles after the later of its last command and the
   first cycle in which its PRE is legal. Ahead of its PRE there can then be
   the idle closes of the other 31 banks and, unless its own rank falls due
   first, two refreshes of the other rank (a PRE all and a REF each). Each of
   these 35 side commands holds the side-command slot for at most four
   cycles (three, and one more when a column command is waiting), and the PRE
   is registered at most two cycles after it is chosen. That adds up to
   IDLE_TIMEOUT x 16 + 143 cycles.

The testbench holds the design to the following bounds. They are limits for
verification, not figures of merit.

.. list-table:: Bounds checked by the testbench
   :header-rows: 1
   :widths: 22 50 28

   * - Item
     - Bound
     - Run
   * - pool full
     - with nothing able to issue, between pool depth - 1 and pool depth
       requests of one kind to one channel are accepted
     - ``pool_full``
   * - age cap
     - with refresh off, a write under a stream of row-hit reads, a read in
       the other rank under such a stream, and a write to another row of a
       bank that receives row-hit reads each have their RD or WR registered
       within AGE_CAP x 16 + 200 cycles of acceptance (AGE_CAP 8)
     - ``starvation``
   * - forcing write
     - with refresh off and AGE_CAP 0, in a read-write-read chain on one line
       under a row-hit read stream, the write's WR is registered within 200
       cycles of its acceptance and the second read's RD within 400
     - ``starvation``
   * - write drain
     - with refresh off and marks 12 and 4 under a row-hit read stream, the
       write pool is down to the low mark within 400 cycles of reaching the
       high mark
     - ``drain_refresh``
   * - refresh
     - with T_REFI at least T_RFC, each rank gets a REF at least once in
       T_REFI + 300 cycles, counted from its initial PRE all, its last REF or
       a change of T_REFI
     - every run
   * - idle close
     - an open bank with no request pending is closed within
       IDLE_TIMEOUT x 16 + 150 cycles after the later of its last command and
       the first cycle in which its PRE is legal, unless its rank's refresh
       falls due first
     - every run
   * - lone request
     - with refresh off, IDLE_TIMEOUT 0 and no other request pending on the
       channel, each ACT, PRE, RD or WR of a request is registered at its E6
       or in the first cycle that every timing rule allows, whichever is
       later, where commands to one bank are taken to need at least 3 cycles
       between them
     - ``latency``
   * - ACT pair
     - two reads to closed banks of one rank, accepted on consecutive edges
       with nothing else pending, have their ACTs registered at the E6 of
       each, or for the second at T_RRD after the first if that is later
     - ``latency``

Data-path port
==============

A RD registered at edge *c* (on the DFI pins in cycle *c*) puts its read tag on
``dpN_tag_*`` in cycle *c* + 2, with write 0 and error 0. A WR registered at
edge *c* puts its write tag (write 1) in cycle *c* + 2, its first beat on
``dpN_wr_*`` in cycle *c* + 2 with ``wr_last`` 0, and its second beat in cycle
*c* + 3 with ``wr_last`` 1. Beat data and byte enables are exactly as received
on the host port. Column commands are at least two cycles apart, so beats of
two WRs never overlap.

Tags carry the ID, source and QoS of their request, and the critical bit
given in the port table. Read tags leave in RD order, which is not request
order, and the data path matches them by ID.


Register port
=============

Handshake
---------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable and holds all four until ``reg_ack`` is high. It then
lowers ``reg_req``, the block lowers ``reg_ack`` after seeing that, and the
next access starts only after ``reg_ack`` is low. Outside a cfg_clk reset,
``reg_ack`` rises only while ``reg_req`` is high and falls only after
``reg_req`` is low. ``reg_rdata`` is valid while ``reg_ack`` is high and is 0
for a write, and its value is undefined while ``reg_ack`` is low. With mclk
running and out of reset, ``reg_ack`` rises within 16 cfg_clk cycles of
``reg_req``.

The registers live in the mclk domain, and an access is performed there before
``reg_ack`` rises. Addresses are byte addresses of 32-bit registers. An
unlisted address, including one with bits 1 and 0 not both 0, reads 0 and
ignores writes. Read-only fields ignore writes.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 9 8 12 29

   * - Offset
     - Register
     - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - ID
     - 31:0
     - RO
     - 0x4C570100
     - block identifier and revision
   * - 0x004
     - CTRL
     - REFRESH_ENABLE
     - 0
     - RW
     - 1
     - per-rank refresh on
   * - 0x008
     - STATUS
     - INIT0, INIT1
     - 0, 1
     - RO
     - 0
     - ``dfi0_init_complete``, ``dfi1_init_complete`` seen high (sticky
       until mclk reset)
   * -
     -
     - UNMAPPED
     - 2
     - W1C
     - 0
     - an unmapped request was captured
   * -
     -
     - IDLE0, IDLE1
     - 3, 4
     - RO
     - 1
     - channel has no valid pool entry and no request in E3 or E4
   * - 0x00C
     - UNMAPPED_ADDR_LO
     - LINE
     - 31:0
     - RO
     - 0
     - L[31:0] of the captured request
   * - 0x010
     - UNMAPPED_ADDR_HI
     - LINE
     - 7:0
     - RO
     - 0
     - L[39:32] of the captured request
   * - 0x014
     - UNMAPPED_TAG
     - ID, SOURCE, QOS, WRITE
     - 11:0, 21:12, 25:22, 26
     - RO
     - 0
     - tag fields of the captured request
   * - 0x020
     - TIMING0
     - T_RCD, T_RP, T_RAS, T_RC
     - 5:0, 13:8, 22:16, 30:24
     - RW
     - 0x251A0B0B
     - 11, 11, 26, 37
   * - 0x024
     - TIMING1
     - T_RRD_S, T_RRD_L, T_FAW, T_CCD_S, T_CCD_L, T_RTR
     - 3:0, 7:4, 13:8, 19:16, 23:20, 27:24
     - RW
     - 0x03421142
     - 2, 4, 17, 2, 4, 3
   * - 0x028
     - TIMING2
     - T_WTR_S, T_WTR_L, T_RTW, T_RTP
     - 4:0, 12:8, 20:16, 28:24
     - RW
     - 0x0606100C
     - 12, 16, 6, 6
   * - 0x02C
     - TIMING3
     - T_WR, T_RFC
     - 5:0, 25:16
     - RW
     - 0x01180016
     - 22, 280
   * - 0x030
     - TIMING4
     - T_REFI
     - 13:0
     - RW
     - 0x00001860
     - 6,240
   * - 0x040
     - WRITE_MARKS
     - WRITE_HIGH_MARK, WRITE_LOW_MARK
     - 5:0, 13:8
     - RW
     - 0x00000818
     - 24, 8 valid write entries
   * - 0x044
     - AGE_CAP
     - AGE_CAP
     - 7:0
     - RW
     - 0x20
     - in units of 16 cycles, 0 for no cap
   * - 0x048
     - IDLE_TIMEOUT
     - IDLE_TIMEOUT
     - 7:0
     - RW
     - 0x08
     - in units of 16 cycles, 0 for never
   * - 0x100 + 16r
     - REGION_BASE
     - BASE
     - 27:0
     - RW
     - 0
     - first stripe of region *r* (r = 0 to 7)
   * - 0x104 + 16r
     - REGION_LIMIT
     - LIMIT
     - 27:0
     - RW
     - 0
     - last stripe of region *r*
   * - 0x108 + 16r
     - REGION_CFG
     - ENABLE, CLOSE_PAGE, CHANNEL_SELECT, PERMUTE_MASK
     - 0, 1, 3:2, 7:4
     - RW
     - 0
     - region on, layout, channel selection, permutation mask

Bits not listed read 0. After an mclk reset no region is enabled, so every
request is unmapped until software programs the regions again.

Writes during traffic
---------------------

* CTRL, WRITE_MARKS, AGE_CAP and IDLE_TIMEOUT may be written at any time and
  take effect no later than 8 mclk cycles after ``reg_ack`` rises. Which of
  the commands in that window see the old value is free.
* A region write performed at mclk edge *P* changes the enable, base and
  limit compare for requests whose E1 comes after *P*, and the layout (page
  policy, channel selection and permutation) for requests whose E2 comes
  after *P*. Every request accepted after ``reg_ack`` rises sees the new
  region. A request whose E1 is at or before *P* and whose E2 is after it
  would see the old bounds with the new layout, which is why a region is
  changed only while no request to it is in flight.
* Timing registers are changed only while both channels are idle
  (``STATUS.IDLE0`` and ``IDLE1`` set and no request offered). The effect of a
  change under traffic is undefined, and the testbench never makes one.
* Reads may be made at any time. STATUS reflects the mclk side at the moment
  of the access.


Where requests meet
===================

Two requests are older and newer by their accept edges. The table gives the
outcome, or states that the order is free, for every case where requests or
events meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - read, then read of the same line
     - Order free. Both return the same data.
   * - write, then read of the same line
     - The RD is registered after the WR. The read returns the write's bytes
       merged over the line's earlier contents by the byte enables.
   * - read, then write of the same line
     - The WR is registered after the RD. The read returns the data from
       before the write.
   * - write, then write of the same line
     - The WRs are registered in arrival order. The line ends with the
       second write merged over the first.
   * - read, write, read of the same line
     - Registered in that order. The first read returns the old data and the
       second the written data. The write cannot force write mode while it
       waits on the first read, so nothing deadlocks. Once the first RD has
       issued, the write forces write mode until its WR issues.
   * - any mix on one line, in general
     - Every RD returns the line as left by every older write, applied in
       arrival order with their byte enables. This holds whatever cycle the
       older command issues in relative to the newer request's pipeline stage.
   * - same bank, different rows
     - Order free within the scheduling rules. In a bank a pool's row hits
       go before that pool's older misses, and while reads go first a read
       row hit also goes before a write's PRE (see Modes). Across banks the
       oldest ready command goes first, and the age cap applies. Each request
       returns its own line's data, and every PRE and ACT meets the timing
       rules.
   * - refresh due while requests are pending to the rank
     - Pool commands registered up to one edge after the due point, and an
       idle-close PRE up to two edges after it, may still go to the rank.
       From then on it gets no ACT, PRE, RD or WR until the REF, and nothing
       until T_RFC after it. Its rows are closed, so the requests need a new
       ACT afterwards. Data is not affected.
   * - register write during traffic
     - As given under "Writes during traffic" above.
   * - reset of one clock domain during traffic
     - As given under "Resets" below, for each reset alone.
   * - unmapped request against command tags on ``dp0``
     - A command tag always has its cycle *c* + 2. An error tag takes a later
       free cycle. No tag is lost or merged, error tags keep request order
       among themselves, and their order against command tags is free.
   * - unmapped request against the clearing of ``STATUS.UNMAPPED``
     - If the clear is performed in the same mclk cycle as the capture, the
       result is free: either the bit is set with that request's fields, or it
       is clear and the next unmapped request is captured.

Resets
======

Both resets are asserted asynchronously and released synchronously through a
two-flop synchronizer followed by two plain flops. The edge counts below assume
that a reset pin changes away from a rising edge of its clock (the testbench
changes resets on the falling edge). Within a setup time of a rising edge, the
count can be one higher. No port accepts a transfer while the logic behind it
is in reset.

``mclk_rst_n`` alone
--------------------

* ``host_req_ready`` and ``host_wd_ready`` are low from the second rising mclk
  edge after ``mclk_rst_n`` falls, so the last transfer on the host port can
  take place at the second edge. From the third edge the DFI outputs are idle
  and ``dpN_wr_valid`` and ``dpN_tag_valid`` are low. Commands registered at
  the first two edges are complete and legal. Tags and beats due at the third
  edge or later are not sent, so a WR registered at the last edge before
  ``mclk_rst_n`` falls, or at the first two edges after it, may leave its line
  undefined, and the testbench marks such a line unknown.
* Requests and beats that transferred up to and including the second edge are
  lost, with everything in the pools. Pools, buffers, credits, schedulers,
  open-row state, timing and refresh state and every register return to their
  reset values.
* The internal reset ends at the fourth rising edge after ``mclk_rst_n``
  rises. ``host_req_ready`` and ``host_wd_ready`` rise at the fifth edge, and
  the first request and beat can transfer at the sixth. The mesh stop's side
  of the host port is reset with ``mclk_rst_n``, so no beat of a line cut by
  the reset arrives afterwards.
* After release, the initialization sequence above runs again.
* A register access whose request had reached the mclk side before the reset
  completes with exactly one rise of ``reg_ack``. A read returns the value the
  register held before the reset, because the read-data holding register and
  the handshake flops on the mclk side have no reset. A write leaves the
  register either at its reset value or at the written value. An access that
  has not reached the mclk side is performed after the reset ends, because
  ``reg_req`` is a level. No new access is acknowledged while the mclk side is
  in reset.
* The cfg_clk side is not reset.

``cfg_rst_n`` alone
-------------------

* From the second rising cfg_clk edge after ``cfg_rst_n`` falls until the
  cfg_clk side leaves reset, ``reg_ack`` is low, even if ``reg_req`` is high.
* mclk traffic goes on unchanged. The host, DFI and data-path ports do not
  notice the reset, and the mclk side never waits on the cfg_clk side.
* An access in flight is performed at most once in the mclk domain if
  ``reg_req`` falls during the reset. If ``reg_req`` is still high when the
  cfg_clk side leaves reset, the access is served and acknowledged once, and a
  write may be performed a second time with the same value. The testbench
  does not clear ``STATUS.UNMAPPED`` across a cfg_clk reset.
* The cfg_clk side leaves reset at the fourth rising cfg_clk edge after
  ``cfg_rst_n`` rises. A ``reg_req`` raised in the first cycle after
  ``cfg_rst_n`` rises, or later, is served normally. A read whose ``reg_req``
  stays high through the reset is acknowledged at the fifth edge after
  ``cfg_rst_n`` rises, with the register's value.

Resets in test mode
-------------------

With ``test_mode`` high, each reset pin drives its internal reset directly,
past the synchronizer and the two plain flops, so that scan capture controls
reset. ``host_req_ready`` and ``host_wd_ready`` are then low from the first
rising mclk edge after ``mclk_rst_n`` falls and high again at the first edge
after it rises. ``reg_ack`` is low from the first rising cfg_clk edge after
``cfg_rst_n`` falls, and a read held through the reset is acknowledged at the
first edge after ``cfg_rst_n`` rises. The DFI and data-path outputs are idle
while the mclk reset is in effect.

Test mode is for scan only. It opens every clock gate, so the pools' gated
fields load every cycle, and requests sent in test mode are not scheduled
correctly.
