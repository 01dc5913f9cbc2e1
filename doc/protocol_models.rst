Protocol models
===============

Every request of a channel is compared against the read and write pools, waits
on the older requests to its line, and leaves as ACT, PRE, RD or WR commands
picked by a two-level scheduler. The rules that keep this correct are spread
over several pipeline stages, so we check them with two small Murphi models.
The message model was written before the pool and scheduler RTL. The pipeline
model keeps the hazard state in the RTL's form, a pointer and a count per
entry, with the RTL's stage timing. The models are in ``model/`` and
are checked with rumur (Debian package ``rumur``), whose generated C is
compiled with ``-O2 -mcx16`` and run on two threads. ``make model`` (or
``make -C model``) runs both models and fails on any error, deadlock or run
past five minutes. They are not part of CI.

Both models use the smallest size at which requests collide: one channel, one
rank, one bank with two rows, and two lines, line 0 in row 0 and line 1 in
row 1. Two lines in one bank give both same-line pairs and row conflicts, and a
second bank adds no ordering case. Written values come from a domain of three
(each write carries the next value of its line), so a reordered pair of writes,
or a read that passes a write, returns a wrong value.

Message model
-------------

``model/requests.m`` describes the requests, pool entries and commands as
messages between the host, the pools, the DRAM and the data path, with no
timing. The host sends a request with a credit and an unused ID, the pool
allocates an entry and its hazard mask, the scheduler issues the next command
of any schedulable entry, the DRAM executes the command stream in order, and
the data path pairs read data and write completions with their tags. Because
the scheduler may pick any schedulable entry, every property that holds here
holds under every scheduling policy.

.. list-table:: Message model contents
   :header-rows: 1

   * - item
     - size
     - contents
   * - read pool, write pool
     - 2 entries each
     - line, ID, write value, hazard mask over all four entries, beats present,
       age rank
   * - request channel
     - 1
     - kind, line, ID, write value
   * - DFI command queue
     - 2
     - ACT (row), PRE, RD or WR (line, write value)
   * - tag queue
     - 2
     - write flag and ID, in command order
   * - host
     - 4 IDs
     - outstanding kind and expected read value per ID, reference value per
       line, one credit counter per pool
   * - DRAM
     - one bank
     - open row and the stored value of each line

The message model keeps a hazard mask per entry, because it has no timing and a
mask states the waits most directly. The pipeline model holds the pointers and
counts to exactly those waits (see *Properties*).

A message that the receiving state does not expect is an error. These are:
a request with no free entry in its pool, ACT to an open bank, PRE to a closed
bank, RD or WR to a closed bank or another row, read data with no read tag
queued, a read return or write tag for an ID with no such request
outstanding, and a read return whose value is not the expected one. Write beats
arrive in the order of the write requests at any time after allocation, and a
write is schedulable only with its beats present.

Pipeline model
--------------

``model/pipeline.m`` is the compare, allocate, bank-pick and channel-pick
pipeline of one channel, advanced one mclk edge per rule. Each edge computes
every register from the values before the edge, so a stage sees exactly what
the RTL stage will see. The host offers a read or write to either line, or
nothing, at every edge where ``host_req_ready`` is high.

.. list-table:: Pipeline model registers
   :header-rows: 1

   * - edge
     - register or table
     - fields
   * - E0 to E1
     - ingress
     - kind, line, write value. E0 and E1 are merged, because neither holds
       protocol state.
   * - E2
     - map
     - kind, line, and for a write its entry from the write free list
   * - E3
     - compare
     - read entry, same-line match vector over the six entries, pointer,
       row-hit bit
   * - E4
     - pool, 3 read and 3 write entries
     - valid, line, row-hit bit, age, age rank, pointer, and for a read the
       counted flag and counting write, for a write the read count, latest
       flag and waited-on flag
   * - E5
     - one read and one write candidate
     - entry and command (ACT, PRE, RD or WR)
   * - E6
     - DFI output register, issue register
     - command, row, line, value, and the entry of a RD or WR
   * - all
     - write free list, open-row table, credits, ready flop, drain flag,
       column turnaround state, discard count
     -

The pools hold three entries, not two, because ``host_req_ready`` is a flop
that is set only when every credit counter holds at least 2. With two entries
that rule admits only back-to-back pairs, and no request could arrive while an
older one to its line waits in the pool, which is the case that the bypasses
are for. Three entries is the smallest pool in which the credit rule of the
specification lets that happen.

The pipeline contains exactly the four bypasses of the specification and no
other stall or bypass:

#. Compare also compares against the request in allocate.
#. The entry of the RD or WR in the issue register is left out of the match
   vector being compared. In allocate a pointer to it is dropped, and a write
   does not count it if it is a read. The pool is updated at the same edge.
#. Compare and allocate take the row state from the ACT or PRE in the DFI
   output register, which reaches the open-row table and the row-hit bits only
   at the next edge.
#. A bank's candidates are discarded in the two cycles after an ACT or PRE to
   the bank and in the cycle after a RD or WR to it.

Hazard state
~~~~~~~~~~~~

Each entry holds a pointer to the latest older write to its line. A write also
holds a count of the older reads of its line that no older write counts, and
each counted read holds the entry of the write that counts it. A write entry
carries a latest flag, set when it is allocated and cleared when a younger
write to its line is allocated, and compare takes the pointer from the one
matching write whose flag is set. A write in allocate is younger than every
pool entry, so when it matches it becomes the pointer instead.

Compare only registers the match vector and the pointer. The counts are taken
in allocate, because only there the counted flags of the pool are current.
A RD or WR registered in the DFI output register at edge *c* sits in the issue
register until edge *c* + 1, and at that edge everything that refers to it is
updated together:

.. list-table:: Updates at the free edge *c* + 1
   :header-rows: 1

   * - state
     - update
   * - pool entry
     - valid clears, the age ranks of younger entries drop by one
   * - pointers in the pool (issued write)
     - every pointer to the entry clears
   * - count (issued read)
     - the count of the write that counted the read drops by one
   * - request in allocate
     - its pointer to the entry is dropped, and a write does not count the
       read
   * - request entering compare
     - the entry is left out of the match vector and of the pointer search
   * - write free list, credit
     - the entry is returned and the credit comes back

The entry is not schedulable while it is in the issue register, so the
candidate registered at *c* + 1 cannot name it. The one registered at *c* can,
and the discard cycle after a RD or WR hides it. A write that allocates at edge *c* itself still
counts the read and sees its count drop at *c* + 1. For example, take a read
to line 0 whose RD is registered at edge *c*. A write to line 0 registered in
compare at *c* matches the read, allocates at *c* + 1 and gets a count of 0. A
write registered in compare at *c* - 1 allocates at *c* with a count of 1,
which drops to 0 at *c* + 1. Either write is schedulable after *c* + 1.

A read takes the lowest read entry that is neither valid nor held by the read
in allocate when it is registered in compare, so a read entry freed at *c* + 1
is taken by compare at *c* + 2 at the earliest. A write entry returns to the free
list at *c* + 1 and is taken by map at *c* + 2 at the earliest. Both reuses are
reached in the main run.

A read also sets the waited-on flag of every older write to its line that it
matches in allocate. A schedulable write with the flag set forces write mode,
as in the RTL.

Scheduling
~~~~~~~~~~

DRAM timing is reduced to what the pipeline interacts with. Commands to the
bank are spaced by the discard cycles, column commands are at least 2 cycles
apart, and a change between RD and WR needs 3 cycles (our stand-in for T_RTW
and T_WTR, longer than the column spacing as in the real timing). Each bank
candidate is the over-age entry, else the oldest row hit, else the oldest
schedulable entry. The channel pick follows the mode rules: a schedulable
entry that is over age, or a write that a read waits on, forces its own kind,
and the oldest such entry decides. Otherwise reads go first until the write
pool holds 2 entries, writes then drain down to 1, and either kind issues when
the preferred kind cannot. The age cap is 3 cycles in the main run and
disabled (AGE_CAP = 0) in the second run. The second run also keeps one write
value instead of three, because values steer no decision of the pipeline and
the main run checks the data.

Properties
----------

.. list-table:: Properties checked
   :header-rows: 1

   * - property
     - message model
     - pipeline model
   * - ownership
     - IDs of valid entries distinct and outstanding with their kind, credits
       equal the free entries, ranks distinct
     - every write entry is held exactly once by the free list, the map
       register, the compare register or a valid pool entry, and every read
       entry at most once by the compare register or the pool, the issue
       register names a valid entry, credits match the requests in flight, no
       allocation into a valid entry, no entry missing at map or compare
   * - order
     - every hazard bit names a valid older entry to the line, and no RD or WR
       passes an older request to its line that it must wait on
     - no RD or WR passes an older request to its line, every pointer names
       the latest older write to its line, every count equals the reads that
       name its write, every older conflicting request is waited on (an older
       write through the pointer, an older read through the count of this
       write or of an older write to the line), the latest flag marks exactly
       the youngest write of a line, every write that a read waits on is
       marked, and the compare register names only live entries
   * - data
     - every read returns the value of the latest older write to its line
     - the same, checked at the DRAM when the RD executes
   * - row state
     - no RD or WR to a closed bank or another row, no ACT to an open bank,
       no PRE to a closed bank
     - the same, plus the row-hit bits and the open-row table agree with the
       DRAM after every edge
   * - deadlock
     - no state in which every enabled rule leaves the state unchanged, and
       the pools can always drain
     - no such state either. With the age cap, the oldest entry issues within
       24 cycles of becoming the oldest. With the cap disabled, the pools can
       always drain.

A bound on the oldest entry is enough for progress. The oldest entry has no
older request to wait on, so it is schedulable, and every younger entry becomes
the oldest after at most five others have issued. An entry counts as issued
from the edge that registers its RD or WR. The liveness property is
rumur's own: from every reachable state a state with empty pools must be
reachable. It proves freedom from deadlock but not from starvation, because the
host can always stop sending, which is why the main run uses the bound.

Results
-------

All three runs pass. Times are wall-clock on two threads, and ``make model``
takes about 3 minutes in all, compilation included.

.. list-table:: Model runs
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``requests``
     - 675,741
     - 2,129,888
     - 33 s
     - no error
   * - ``pipeline`` (age cap 3)
     - 1,518,327
     - 2,343,067
     - 98 s
     - no error
   * - ``pipeline_nocap`` (age cap disabled, one value, liveness)
     - 94,083
     - 145,879
     - 26 s
     - no error

The pipeline model also has cover points for the cases that the hazard form
depends on, and rumur fails a run in which one of them is never reached. Every
one is reached in both pipeline runs:

* a write allocated while a read that it matches frees, and a write that
  counts a read whose RD is registered at the same edge,
* a write that counts two reads, and a counted read that frees,
* a pointer dropped in allocate, and a compare that leaves out a matching
  entry that frees,
* a freed read entry and a freed write entry, each taken by the next request
  at the first edge allowed.

Checks that must fail
---------------------

``make -C model faults`` builds each model with one bypass or rule removed and
passes only if every variant fails with the message expected for it. This shows
that the properties catch the faults that the bypasses and rules are there to
prevent. The fault runs use one thread, so each trace is a shortest one.

.. list-table:: Fault runs
   :header-rows: 1

   * - variant
     - removed
     - first error
     - trace
   * - ``fault_issue_clear``
     - bypass 2 in compare and in the allocate pointer
     - compare register names a freed entry (R2)
     - 10 edges
   * - ``fault_count_issue``
     - bypass 2 in the allocate count
     - a write's count includes a read that has freed
     - 10 edges
   * - ``fault_count_once``
     - a write counts only reads that no older write counts
     - a write's count includes a read counted again by a younger write
     - 6 edges
   * - ``fault_row_discard``
     - second discard cycle after ACT or PRE
     - ACT to an open bank (R3, two-cycle case)
     - 9 edges
   * - ``fault_allocate_compare``
     - bypass 1
     - an older conflicting request is not waited on
     - 5 edges
   * - ``fault_broadcast_check``
     - bypass 3
     - row-hit bit disagrees with the open-row table (R6 fix)
     - 7 edges
   * - ``fault_no_forcing``
     - mode forcing
     - oldest entry waits 24 cycles (R4)
     - 28 edges
   * - ``fault_force_unschedulable``
     - schedulable-only forcing, age cap disabled
     - deadlock (read-write-read chain)
     - 8 edges
   * - ``fault_read_after_write``
     - read waits on an older write (message model)
     - RD passes an older write to its line
     - 6 steps
   * - ``fault_write_after_read``
     - write waits on an older read (message model)
     - WR passes an older read to its line
     - 7 steps

The traces, in short:

``fault_issue_clear``
  A read to line 0 has its row open, and its RD is registered at the edge at
  which a write to line 0 enters map. The write is compared at the next edge,
  at which the read frees, and without the bypass its match vector keeps the
  read. The write would count a read that is gone and wait for ever, or on a
  later read that reuses the entry. A read compared while the latest older
  write frees takes a pointer to a free entry in the same way.

``fault_count_issue``
  A read to line 0 has its row open. A write to line 0 is registered in compare
  at the edge that registers the read's RD, so it allocates at the free edge.
  Without the bypass it counts the read, whose counted flag is cleared at the
  same edge, and the count stays at 1 with nothing left to take it off.

``fault_count_once``
  A read and two writes to line 0 are accepted on consecutive edges. The first
  write counts the read. The second counts it again and takes over its
  counting write, so the RD takes one off the second write's count and the
  first write's count never drops. The first write then blocks both writes.

``fault_row_discard``
  A read to line 0 is the only request. Its ACT is picked at edge *t*. At
  *t* + 1 the candidate is registered again from the open-row table, which the
  ACT reaches only at that same edge, so the candidate is another ACT. With a
  single discard cycle it is picked at *t* + 2 and the DRAM sees ACT to an open
  bank. The same stale window gives a RD to a just-precharged bank when a PRE
  is picked and a row-hit read is pending.

``fault_allocate_compare``
  A read and then a write to line 0 are accepted on consecutive edges. The
  write is compared while the read is in allocate and not yet in the pool, so
  the write's match vector misses the read and the write does not count it.

``fault_broadcast_check``
  A second read to line 0 is compared at the edge that registers the ACT of
  the first, and allocated while that ACT is in the DFI output register.
  Without the bypass it keeps the row state that compare took from the
  open-row table and enters the pool with its row-hit bit clear on the row
  that the ACT opens.

``fault_no_forcing``
  A read to line 0 is followed by writes to line 0 and line 1, which bring the
  write pool to the drain mark. Writes now go first, so the write to line 1
  precharges row 0 before the read's RD can issue and gets its own ACT and
  WR. The read's PRE and ACT follow, and a new write to line 1 arrives in time
  to do the same again. The read never issues, and neither does the write to
  line 0 behind it. Forcing by the over-age read holds the writes and ends
  this. Note that one write at a time is enough, because each new write
  precharges the row that the read has just opened.

``fault_force_unschedulable``
  With the age cap disabled, a read to line 0 is pending when a write and a
  second read to line 0 arrive. The write counts the first read and the
  second read points at the write, which marks it waited on. The write forces
  write mode although it cannot issue, so the first read is held, nothing
  issues, and once the host is out of credits every edge repeats the same
  state. Letting only a schedulable entry force, as the specification does,
  removes this deadlock.

``fault_read_after_write`` and ``fault_write_after_read``
  Two writes and then a read to line 1 are allocated, and without the rule the
  read is schedulable at once and issues its ACT and RD ahead of both writes.
  The write-after-read case is the same with a read and then a write to
  line 0, where the WR passes the read. The order check at the command fires
  before the wrong data reaches the host.

Bench cases
-----------

Each counterexample should become a case of the testbench. The table gives
the run that holds each one, and two are not held by any run yet.

.. list-table:: Bench cases from the counterexamples
   :header-rows: 1

   * - counterexample
     - bench run
     - case
   * - ``fault_issue_clear``
     - ``+test=same_line``
     - read then write to one line, and write then write, with the older RD or
       WR issuing in the cycle the younger is compared and in the cycle it is
       allocated, and the younger then issuing
   * - ``fault_count_issue``
     - ``+test=same_line``
     - read then write to one line with the gap swept, which moves the RD over
       the write's compare and allocate edges. That one gap puts the write's
       allocate on the free edge has not been confirmed cycle by cycle.
   * - ``fault_count_once``
     - none yet
     - read, write, write to one line, with the read still pending when the
       second write allocates
   * - ``fault_row_discard``
     - ``+test=row_conflict``
     - lone request to a closed bank (no second ACT), and PRE for a conflict
       while a row-hit read to the old row is pending, two cycles apart
   * - ``fault_allocate_compare``
     - ``+test=same_line``
     - same-line read and write accepted on consecutive edges
   * - ``fault_broadcast_check``
     - ``+test=row_conflict``
     - read to a row whose ACT is in the DFI output register while the read is
       compared, and again while it is allocated
   * - ``fault_no_forcing``
     - ``+test=starvation``
     - write to one row of a bank while reads to another row of it arrive one
       at a time, and the read-write-read chain on one line. The current
       trace, a read held in drain mode by writes to another row that arrive
       one at a time, is not a bench case yet.
   * - ``fault_force_unschedulable``
     - ``+test=starvation``
     - read-write-read chain on one line with AGE_CAP = 0, which must drain

Decisions made for the models
-----------------------------

The specification leaves the following open. The models take the choices
below, and the RTL and the specification should state them.

* A read takes its entry when it is registered in compare, the lowest read
  entry that is neither valid nor held by the read in allocate, as the RTL
  does. A write takes its entry from the free list at E2. Both are needed
  before allocate, because bypass 1 sets the match bit of the entry in
  allocate.
* Map and compare look at the free list and the valid bits as they were
  before the edge, so an entry freed at edge *c* + 1 is reused from *c* + 2 on.
* ``host_req_ready`` is loaded from the credit counters as they stand after
  the edge, without the request accepted at that edge, which the counters take
  one edge later. This is the RTL's rule.
* A candidate is recomputed at every edge, discard cycles included. Discarding
  means that the channel pick does not see it.
* A forced mode holds every command of the other kind, ACT and PRE included.
  Without forcing, the preferred kind goes first and the other kind issues
  whenever the preferred one cannot, in both modes.
* An entry's age counts from allocation (E4), and it is over age when the
  count reaches AGE_CAP.
* Read and write tags leave the data path in command order, so read data waits
  behind a write tag issued before it.

What the models leave out
-------------------------

* Both models have one rank and one bank. The rank-switch turnaround, the hold
  of other column commands for an over-age entry waiting on it, and the
  cross-bank age pick are not checked.
* Refresh, idle-row close, the address map, unmapped requests, resets and the
  second channel (with its credit returned at E2) are not modelled.
* DRAM timing is reduced to the discard cycles, a column spacing of 2 and a
  turnaround of 3 cycles. The real values only lengthen the waits.
* The pipeline model assumes the write beats are in the buffer at allocation.
  Late beats are covered by the message model only.
* The age cap is 3 cycles, counted every cycle, instead of units of 16 cycles,
  and the drain marks are 2 and 1.
* The mode decision is not pipelined. The model forces, holds and prefers a
  kind from the pool as it stands before the pick, where the RTL takes two
  cycles, and the oldest forcing entry decides by age rank, where the RTL
  compares the two pools' age counters. Drain mode in the model prefers
  writes, where the RTL holds reads while any write is schedulable. The
  ordering, data and ownership results do not depend on these choices,
  because the message model allows every pick, but the 24-cycle wait bound
  holds only for the model's mode logic.
* The bank pick takes the over-age entry, else the oldest row hit, else the
  oldest, where the RTL keeps row misses back while their pool has a
  schedulable row hit in the bank and lets the oldest forcing entry take its
  bank.
* E0 and E1 are one register. The latency bound is not checked.
