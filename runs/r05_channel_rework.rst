=============================================================
r05: channel rework, one channel alone in trial placement
=============================================================

Commit 9d2cda6. One channel alone, Yosys with ``read_slang`` and ABC
(``-D 1250``) to ASAP7 LVT and SLVT at SS, OpenROAD timing-driven global
placement, ``repair_design`` and ``repair_timing``, 1.25 ns with 38 ps of
uncertainty and a 5% late derate, ideal clock, no scan swap. These runs steer
the RTL only and are not full-block runs.

r02 showed a channel spending most of its logic on pairwise work across all 64
entries. The rework removes it without changing the specified behaviour:

* Every entry of one bank shares that bank's timing state, so the global
  oldest-first pick already gives each bank's oldest entry for a command type.
  The bank level keeps only per-bank flags (a schedulable row hit blocks the
  PRE of a row miss unless that miss is over age), looked up through a one-hot
  bank decode.
* Reads go before writes unless a mode says otherwise, so the oldest ready read
  and the oldest ready write are picked by two 32-way picks in parallel and
  chosen by mode late in the cycle. The age order is kept per pool as a
  triangle, and no cross-pool age is needed.
* A request keeps a pointer to the latest older write to its line and, for a
  write, a count of older reads of that line, in place of a 64-bit mask.

.. list-table::
   :header-rows: 1

   * - channel
     - cells
     - flops
     - WNS (ps)
   * - r02/r03 form, read pool 32
     - 79,820
     - 10,568
     - -532 to -712 (no repair_timing)
   * - reworked, read pool 32
     - 45,803
     - 6,784
     - +5.9 (-136 before repair_timing)
   * - reworked, read pool 24
     - 41,968
     - 6,084
     - not placed

The worst path is still the pick loop (``broadcast_act`` to ``issue_entry[3]``
and ``broadcast_bank[4]`` to ``dfi_address[6]``) with only a few picoseconds to
spare. The swap to scan flops, the clock tree and hold were not part of this
trial, so the full-block placement decides whether the loop holds.

The same commit fixed the two write-mode faults that the bench found. Drain and
forced modes only set a preference before, so every RD restarted tRTW and a
waiting WR never met it. Both modes now hold every command of the other kind.

.. list-table::
   :header-rows: 1

   * - bench case
     - before
     - after
   * - drain_refresh, marks 12 and 4
     - no WR in 400 cycles
     - drained to 4 in 34 cycles
   * - starvation, write that a read waits on (AGE_CAP 0)
     - 1,064 cycles
     - 70 cycles
   * - starvation, write to another row (AGE_CAP 8)
     - 960 cycles
     - 156 cycles

READ_POOL_DEPTH is set to 24, the allowed value nearest the planned 50,000
cells, since even at 24 the block stays above that count.
