=====================================================
r06: placement of the reworked channel, read pool 32
=====================================================

RTL of commit 9d2cda6 but with the read pool still at 32 (the run started just
before READ_POOL_DEPTH was set to 24), flow settings of commit e565227 apart
from the scan-enable multicycle. ``make place`` on 8 threads, func mode at SS,
placement parasitics, ideal clocks, ``scripts/report_placed.tcl``.

.. code-block:: text

   standard cells 151134 (buffers 13692, flops 18145), taps 6383, macros 14
   cell area 19454 um2, macro area 3013 um2
   die 264.87 x 176.58 um, core 44882 um2, utilization 50.5% (cells, taps and macros)
   Vt mix: LVT 22.2%, RVT 71.5%, SLVT 6.3%
   wns max -75.37
   tns max -3153.37

.. list-table::
   :header-rows: 1

   * - item
     - r04 (first channel form)
     - r06 (reworked channel)
   * - synthesized cells
     - 222,778
     - 147,523
   * - cell area after placement (um2)
     - 28,286
     - 19,454
   * - die (um)
     - 321.57 x 214.38
     - 264.87 x 176.58
   * - WNS / TNS at SS
     - -366 ps / -64.2 ns
     - -75 ps / -3.15 ns
   * - failing endpoints
     - several thousand
     - 122
   * - make place
     - 83 min
     - 36 min

The worst path is now the channel-pick loop of channel 1
(``u_pick.write_credit_return`` to ``u_bank_pick.candidate_ready[15]``), with
a NOR2x1 driving nine loads for 159 ps. ORFS does no setup repair before the
clock tree, so this is the netlist as mapped and resized by ``repair_design``.
The age-cap path of r04 no longer shows, since the forcing logic shrank.

Two things were seen in this run and acted on. The flow SDC timed
``scan_en`` against 1.25 ns, so the scan-enable tree showed about -1.7 ns and
the timing-driven placer spent its weights there; the flow SDC now gives it
eight cycles (commit e565227). And global routing of this placement was
stopped after 18 minutes in its tenth overflow round, so routability is not
shown with ``GPL_ROUTABILITY_DRIVEN = 0``, which r04's placement needed five
rounds for. Congestion stays open until a global route completes.

Port budgets were met with at least 452 ps to spare, and the floorplan check
passed with all 18,133 scan flops on eight chains.
