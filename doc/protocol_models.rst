Protocol models
===============

Every request of a channel is compared against the read and write pools, waits
on the older requests to its line, and leaves as ACT, PRE, RD or WR commands
picked by a two-level scheduler. The rules that keep this correct are spread
over several pipeline stages, so we check them with two small Murphi models
before the pool and scheduler RTL is written. The models are in ``model/`` and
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
     - kind, line, entry number from the free list of its pool
   * - E3
     - compare
     - hazard vector over the six entries, row-hit bit
   * - E4
     - pool, 3 read and 3 write entries
     - valid, line, hazard mask, row-hit bit, age, age rank
   * - E5
     - one read and one write candidate
     - entry and command (ACT, PRE, RD or WR)
   * - E6
     - DFI output register
     - command, row, line, value
   * - all
     - free list, open-row table, credits, ready flop, drain flag, column
       turnaround state, discard count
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
#. A RD or WR that is picked clears its entry's bit in the vector being
   compared and in the allocate register, as well as in the pool.
#. Compare and allocate take the row state from the ACT or PRE in the DFI
   output register, which reaches the open-row table and the row-hit bits only
   at the next edge.
#. A bank's candidates are discarded in the two cycles after an ACT or PRE to
   the bank and in the cycle after a RD or WR to it.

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
disabled (AGE_CAP = 0) in the second run.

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
     - every entry number is held exactly once by the free list, the map
       register, the compare register or a valid pool entry, credits match the
       requests in flight, no allocation into a valid entry, no entry missing
       at map
   * - order
     - every hazard bit names a valid older entry to the line, and no RD or WR
       passes an older request to its line that it must wait on
     - the same, plus every older conflicting request has its bit, and the
       compare register names only live entries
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
     - no such state either. With the age cap, the oldest entry issues within 24 cycles of becoming
       the oldest. With the cap disabled, the pools can always drain.

A bound on the oldest entry is enough for progress. The oldest entry has no
older request to wait on, so it is schedulable, and every younger entry becomes
the oldest after at most five others have issued. The liveness property is
rumur's own: from every reachable state a state with empty pools must be
reachable. It proves freedom from deadlock but not from starvation, because the
host can always stop sending, which is why the main run uses the bound.

Results
-------

All three runs pass. Times are wall-clock on two threads.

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
     - 39 s
     - no error
   * - ``pipeline`` (age cap 3)
     - 1,217,745
     - 1,899,205
     - 55 s
     - no error
   * - ``pipeline_nocap`` (age cap disabled, liveness)
     - 855,969
     - 1,317,437
     - 149 s
     - no error

Checks that must fail
---------------------

``make -C model faults`` builds each model with one bypass or rule removed and
passes only if every variant fails with the message expected for it. This shows
that the properties catch the faults that the bypasses and rules are there to
prevent.

.. list-table:: Fault runs
   :header-rows: 1

   * - variant
     - removed
     - first error
     - trace
   * - ``fault_issue_clear``
     - bypass 2
     - compare register names a free entry (R2)
     - 17 edges
   * - ``fault_row_discard``
     - second discard cycle after ACT or PRE
     - ACT to an open bank (R3, two-cycle case)
     - 10 edges
   * - ``fault_allocate_compare``
     - bypass 1
     - an older conflicting request has no hazard bit
     - 8 edges
   * - ``fault_broadcast_check``
     - bypass 3
     - row-hit bit disagrees with the open-row table (R6 fix)
     - 8 edges
   * - ``fault_no_forcing``
     - mode forcing
     - oldest entry waits 24 cycles (R4)
     - 29 edges
   * - ``fault_force_unschedulable``
     - schedulable-only forcing, age cap disabled
     - deadlock (read-write-read chain)
     - 15 edges
   * - ``fault_read_after_write``
     - read waits on an older write (message model)
     - RD passes an older write to its line
     - 8 steps
   * - ``fault_write_after_read``
     - write waits on an older read (message model)
     - WR passes an older read to its line
     - 7 steps

The traces, in short:

``fault_issue_clear``
  A read to line 0 sits in the pool with its row open. A write to line 0 is
  accepted and reaches compare in the same cycle in which the read's RD is
  picked. The compare register keeps the read's bit although the entry is now
  free, and the write would wait on it forever or on the next read that takes
  that entry.

``fault_row_discard``
  A write to line 1 is the only request. Its ACT is picked at edge t. At t+1
  the candidate is registered again from the open-row table, which the ACT
  reaches only at that same edge, so the candidate is another ACT. With a
  single discard cycle it is picked at t+2 and the DRAM sees ACT to an open
  bank. The same stale window gives a RD to a just-precharged bank when a PRE
  is picked and a row-hit read is pending.

``fault_allocate_compare``
  A read and then a write to line 0 are accepted on consecutive edges. The
  write is compared while the read is in allocate and not yet in the pool, so
  the write's mask misses the read's bit.

``fault_broadcast_check``
  A write to line 0 is in the pool and its ACT is in the DFI output register
  when a read to line 0 is compared. Compare reads the open-row table, which
  does not have the ACT yet, and the read enters the pool with its row-hit bit
  clear on an open row.

``fault_no_forcing``
  A write to line 1 and a read to line 0 are pending. The write's ACT opens
  row 1, the read's PRE (reads first) closes it before the WR can issue, the
  read's ACT and RD follow, and a new read to line 0 repeats the cycle. The
  write never issues. Note that this needs only one read at a time, not a
  stream of row hits, because the read's PRE takes the row that the older
  write just opened.

``fault_force_unschedulable``
  With the age cap disabled, a read to line 0 is pending when a write and a
  second read to line 0 arrive. The write waits on the first read and the
  second read waits on the write. The write forces write mode although it
  cannot issue, so the first read is held, nothing issues, and once the host
  is out of credits every edge repeats the same state. Letting only a
  schedulable entry force, as the specification does, removes this deadlock.

``fault_read_after_write`` and ``fault_write_after_read``
  Two writes and then a read to line 1 are allocated, and without the rule the
  read is schedulable at once and issues its ACT and RD ahead of both writes.
  The write-after-read case is the same with a read and then a write to
  line 0, where the WR passes the read. The order check at the command fires
  before the wrong data reaches the host.

Bench cases
-----------

Each counterexample becomes a case of the testbench:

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
       at a time, and the read-write-read chain on one line
   * - ``fault_force_unschedulable``
     - ``+test=starvation``
     - read-write-read chain on one line with AGE_CAP = 0, which must drain

Decisions made for the models
-----------------------------

The specification leaves the following open. The models take the choices
below, and the RTL and the specification should state them.

* Read entries are also taken from the free list at E2, like write entries.
  The request in allocate must carry an entry number, because bypass 1 sets
  the bit of that entry in the younger request's vector.
* Map reads the free list as it was before the edge, so an entry freed by a RD
  or WR is reused from the next edge on.
* A RD or WR clears hazard bits, frees its entry and returns its credit at the
  edge that places it in the DFI output register, not when it reaches the
  pins. The RTL frees the entry and returns the credit one edge later, while
  the entry is already not schedulable, which only delays reuse by a cycle.
* ``host_req_ready`` is loaded from the credit counters as they were before
  the edge, before the request accepted at that edge is counted. With the
  threshold of 2 this never overfills a pool. The RTL loads it from the
  counters as they stand after the edge. The ``pool_full`` bench run holds
  each pool full with nothing able to issue and sees no overfill.
* The models keep a hazard mask per entry. The RTL keeps a pointer to the
  latest older write of the line and a count of older reads, so the models'
  results do not carry over to those fields (design review C2).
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
* E0 and E1 are one register. The latency bound is not checked.
