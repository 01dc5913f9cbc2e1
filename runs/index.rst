====
Runs
====

One row per run that decided something. Setup figures are at SS with 38 ps of
uncertainty and 5% derate; hold is at FF.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - GR overflow
     - DRC
     - cells
     - cell area (um2)
   * - r01
     - 3fce11e
     - synthesis stopped in ABC
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r02
     - 3fce11e
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 222,778
     - 26,440
   * - r03
     - 9f21234
     - one channel, trial placement
     - -532 to -712
     - n/a
     - n/a
     - n/a
     - n/a
     - about 80,000
     - about 10,900
   * - r04
     - 3fce11e
     - detailed placement
     - -366
     - -64.2
     - not run
     - 0
     - not run
     - 222,778
     - 28,286 after scan swap
