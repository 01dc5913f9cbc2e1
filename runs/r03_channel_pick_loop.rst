=====================================================
r03: channel-pick loop, timers taken out of the loop
=====================================================

Trial placement of one channel alone (Yosys and ABC to ASAP7 LVT at SS,
OpenROAD global placement and ``repair_design``, no ``repair_timing``, no
clock tree), 1.25 ns clock. These runs are not full-block runs and were made
only to steer the RTL.

The first form of the loop looked up each entry's bank timing flags (32 banks
for each of 64 entries) and updated the bank timers from the pick in the same
cycle. The worst path ran from the timer flops through the lookup, the 64-way
age pick and the command mux back into the timers.

The timers now load from the DFI output register one cycle after the pick (a
load stores T - 2, so the rules are unchanged), and the bank pick registers at
E5 whether each entry's next command meets timing in the following cycle. The
pick only applies its own last command on top of that bit (same bank, same
rank for PRE all and REF, column after column, ACT after ACT in the rank).

.. list-table::
   :header-rows: 1

   * - loop structure
     - WNS (ps)
     - failing endpoints
   * - lookup and timer update in the loop
     - -1,261
     - 1,131
   * - timers from the DFI register, ready bit at E5 (four runs)
     - -532 to -712
     - 122 to 124

The remaining loop is the registered ready bit, a block term, a 63-input age
AND, a 64-way AND-OR of per-entry DFI words and the refresh and close select,
about 15 gate levels plus fan-out buffering. It is still 0.5 ns over, and the
E5 ready bit about 0.3 ns over. Commit 9f21234.
