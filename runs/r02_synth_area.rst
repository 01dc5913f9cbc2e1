===================================================
r02: first full-size synthesis, cell count too high
===================================================

Commit 3fce11e, ``make synth`` with ``ABC_AREA = 1``, READ_POOL_DEPTH 32.

.. code-block:: text

   222778 2.94E+04 cells
   25371  7.4E+03   DFFHQNx1_ASAP7_75t_L
     128   33.592   ICGx1_ASAP7_75t_L
   Chip area for module '\lodwar_mcs': 29353.549080

The plan counted about 19,000 flops and 8,700 um2 of cells. The netlist has
25,375 flops and 26,440 um2 of cells after ABC buffers are removed, which puts
the core at 66,641 um2 (321.57 x 214.38 um die) at 47% utilization. The
specification's ceiling is 100,000 cells, so this netlist also fails the size
check.

A hierarchical Yosys count of one channel showed where the logic goes:

.. list-table::
   :header-rows: 1

   * - module
     - generic cells per channel
     - cause
   * - mcs_ch_bank_pick
     - 28,294
     - a pairwise 64 x 64 same-bank compare with the class logic of every pair
   * - mcs_ch_mode
     - 12,602
     - a 64 x 64 AND-OR to find the oldest forcing entry
   * - mcs_ch_pick
     - 8,216
     - the 64-way pick and the per-entry command words
   * - mcs_ch_pool
     - 7,844
     - entry fields, 64-bit hazard masks and a full 64 x 64 age matrix

Fix: the channel is restructured so that no pairwise same-bank compare is
needed (every entry of a bank shares the bank's timing, so the global oldest
pick already gives the per-bank oldest), the age order is kept per pool as a
triangle, and reads and writes are picked by two 32-way picks in parallel.
The result is recorded in r05 and r06.
