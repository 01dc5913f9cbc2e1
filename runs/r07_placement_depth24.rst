==========================================================
r07: placement at READ_POOL_DEPTH 24, the CI flow's figures
==========================================================

Commit 8f04b67 (RTL of 723d88c: read pool 24 and the settings copied next
to each channel; flow of e565227 with the scan-enable multicycle), run as CI
runs it from an empty build folder: ``make place THREADS=8``, then ``make
signoff-early`` and ``make check-floorplan``. Func mode at SS, placement
parasitics, ideal clocks, ``scripts/report_placed.tcl``.

.. code-block:: text

   standard cells 136795 (buffers 10741, flops 16876), taps 6229, macros 14
   cell area 17704 um2, macro area 3013 um2
   die 255.96 x 170.64 um, core 41853 um2, utilization 49.9% (cells, taps and macros)
   Vt mix: LVT 21.2%, RVT 73.4%, SLVT 5.3%
   wns max -103.53
   tns max -4898.83

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis (135,036 cells, 19,027 um2 before ABC buffers are removed)
     - 569 s
   * - floorplan
     - 192 s
   * - placement
     - 1,250 s
   * - early sign-off
     - about 6 min, SIGNOFF PARTIAL with lock, sdc, constrained, exceptions and placement passed
   * - floorplan check
     - passed, eight chains holding all 16,864 scan flops

The worst endpoints are the per-entry ready bits that channel 1's bank pick
registers at E5 (``u_pick.broadcast_bank[4]`` to
``u_bank_pick.candidate_ready[20]``, -103.5 ps), then the DFI address
register of the pick loop (-60.8 ps in channel 0). The ready bit is the bank
timing of the command just issued, looked up per entry through the one-hot
bank decode, so its fan-out from the broadcast register costs about 200 ps
before the logic starts. Splitting that broadcast register per group of
entries, or registering the per-bank timing flags one stage earlier, is the
next RTL change for this path. ORFS repairs setup only after the clock tree,
so this netlist has had ``repair_design`` alone.

r06 (read pool 32) gave -75 ps on a similar path; the two runs differ in
netlist, die and placement, so the 28 ps between them is within the run-to-run
spread seen on this loop in r03 and r05 (about 150 ps) and does not rank the
depth. Port budgets were met with at least 432 ps to spare (``host_wd_ready``).
The trial target of -62 ps (5% of the period) is missed and stays in
``signoff/pending``. Global routing of this placement was not completed in
this run, so congestion with ``GPL_ROUTABILITY_DRIVEN = 0`` is still unshown.
