=========================================================
r22: rebuild on the mended RTL, views and ECO rounds
=========================================================

Two RTL defects were mended at aa5cc1b, so the base was built again from an
empty build folder on a new machine: a read and a write to two rows of one
bank livelocked with T_RCD above T_RAS and AGE_CAP 0, and the start-up PRE
all came inside the DRAM's T_RFC after a short mclk reset that followed a
REF. The run also carries the corrected hand-off views (65ce6c3: the
abstract LEF leaves the reserved M7 tracks open, and the revision's views
take its budgets) and the ECO's routing rounds (7faf049).

``make -k final THREADS=8`` ran from aa5cc1b's RTL (the hooks as at
3cd6d93) and took the base to its final stage. ``make -k -j2 signoff
SIGNOFF_ARGS=--record THREADS=8`` followed from 7ec2a65, with every stage
kept by its key. It wrote the views, ran the own checks and started the
base's sign-off beside the ECO revision.

Base flow
=========

.. code-block:: text

   synth 225 s   floorplan 62 s   place 517 s   cts 495 s   groute 1960 s
   route 6460 s  mend 461 s       final 598 s        (10,778 s in all)

   synthesis             139,078 cells (r21: 138,567 by sign-off's count)
   after the tree        worst slack max 3.70    worst slack min 6.72
   global route round 1  worst slack max -398.21
   round 2, round 3      -64.35, -19.22
   end of groute         worst slack max 20.08   worst slack min 5.05
   Route: before the slew repair, 7 pins over the slew limit
   Route: after the slew repair, 0 pins over the slew limit
   detailed routing      Number of violations = 0.  Total wire length = 1387906 um.
   mend                  worst slack max 29.74 (Vt hold: 1 endpoint left below 0 ps, -0.22)
   final                 Design area 22791 um^2 54% utilization.

The global-route stage needed three repair rounds instead of r21's four and
took 33 minutes instead of 62. Detailed routing took 6,460 s at 14 threads,
beside CI for its last half hour.

Own checks
==========

.. code-block:: text

   XCHECK PASS: 620 cycles with every control output known
   check_views base: every port at its budget in the SDC of both corners
   check_floorplan: all passed        (floorplan, placed and final databases)
   ok   1342 reserved M7 tracks free, blocked and off the track grid; 2531 M7 shapes between them
   ok   abstract LEF: 1436 M7 shapes, none within spacing of a reserved track, covering all 2531 M7 shapes of the block
   ok   Vt mix LVT 35114, RVT 105609, SLVT 11454 (7.5%)
   ok   8 scan chains hold all 16868 scan flops
   SCAN PASS

``make port-clocks`` at SS:

.. code-block:: text

   interface registers      min     mean      max   spread
   host        360    392.0    402.6    413.1     21.1
   dfi0         25    392.4    409.7    423.0     30.6
   dfi1         25    415.0    419.0    423.6      8.6
   dp0         320    396.1    404.0    412.3     16.3
   dp1         319    392.9    403.5    414.7     21.8
   reg          82     90.7     93.7     96.0      5.2
   mclk      16794    374.5    407.2    523.6    149.2

``make check-views-faults`` on the routed views rejected each planted fault:

.. code-block:: text

   reserved_track: rejected, FAIL abstract LEF: M7 obstruction at x 11.520 to 11.552 um is within spacing of the reserved track at 11.536
   wrong_budget: rejected, FAIL slow: port dp1_wr_valid has the output mclk max fall delay 560.0000 ps, not 500 ps
   base_as_eco: rejected, FAIL slow: port host_req_ready has the output mclk max fall delay 560.0000 ps, not 680 ps
   no_fast: rejected, FAIL missing view build/views_faults/no_fast/lodwar_mcs_fast.lib

Sign-off of the base
====================

The first ``signoff run`` inside ``make signoff`` failed crossings after
seven minutes: the configuration named the synthesized copies of the
register address bits 6 to 4 by their instance names in r21's netlist
(``_257777_`` to ``_257779_``), and the new synthesis called them
``_258767_`` to ``_258769_``. That run was stopped, the entry now takes any
unnamed flop that the held address reaches (a603cdc), and ``signoff run
signoff/lodwar_mcs.toml -D flow=build/flow -j 6 --record`` was started by hand
on the same database. It took 5,872 s beside the ECO's routing:

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 510 s
   FAIL  slack        43 of 45 items passed, 2214 s
         fail hold/func/FF: -0.000155 ns (at least 0), scan_in[7] to u_reg_port.reg_rdata[0]$_SDFFE_PP0P_/SI; 1 of 34792 endpoints miss
         fail hold/shift/FF: -0.000155 ns (at least 0), scan_in[7] to u_reg_port.reg_rdata[0]$_SDFFE_PP0P_/SI; 1 of 51662 endpoints miss
   PASS  routing      6 of 6 items passed, 5872 s
   SIGNOFF FAIL lodwar_mcs (not signed off): 26 passed; failed: slack; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

   pass setup/func/SS | 0.029741 ns (at least 0)
   pass hold/func/SS | 0.013302 ns (at least 0)
   pass slew/func/SS | 0 pins over; worst place38163/A 0.2873 ns (at most 0.32)
   pass port_skew/func/SS/mclk | 0.016448 ns (at most 0.0625), mean 0.3819
   pass slew/func/TT | 38.879 ps (at most 60)
   pass drop/VDD | 1.9701 % (at most 2.5)
   pass drop/VSS | 1.4604 % (at most 2.5)
   pass total | 117 mW on the run test=workload, mode func, corner TT

The hold miss is the path the timing ECO stage left at -0.22 ps on the
flow's extraction:

.. code-block:: text

   0.0468 ^ u_reg_port.access_address[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.0468 v input external delay
   0.0641 v scan_in_buffer_7/Y (BUFx2_ASAP7_75t_R)
   0.0707 v u_reg_port.reg_rdata[0]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
   0.0563 ^ u_reg_port.reg_rdata[0]$_SDFFE_PP0P_/CLK
   0.0708   data required time (8 ps uncertainty, 6.5 ps library hold)
  -0.0002   slack (VIOLATED)

Sign-off times the input from a cfg_clk port register's clock pin, which the
tree reaches 9.5 ps ahead of the capturing flop's, and the flow read the path
at +5.05 ps, so no repair before routing took it. The mend swaps Vt only: the
launch is a port, and its buffer is already RVT, the slowest flavour used.
An RVT capturing flop has the larger hold constraint, so swapping it would
make the miss worse. The row ``lodwar_mcs:slack:hold/*/FF`` now stands in
``signoff/pending``; it was added while the run went, so this run's verdict
does not reflect it, and it has not yet been seen applied. The mend is a
slower cell of the same footprint (HB2xp67_ASAP7_75t_R) on that buffer, with
its two nets routed again, as a step of the timing ECO stage.

runs/signoff.csv was renewed by this run.

ECO revision
============

``make eco`` ran from 7ec2a65 at 8 threads. The Vt repair again touched no
cell, and the 320 moved ``dp1_*`` nets were routed among the kept wires:

.. code-block:: text

   ECO: 2340 clock nets and 2824 clock cells set dont_touch
   Vt hold: 1 endpoints left below 0 ps
   ECO: touched cells 0 (0 added, 0 removed, 0 resized, 0 moved) of 152177 standard cells, 0.00%
   ECO: 152476 nets keep their wires
   ECO: 364 kept nets lose their non-default rule
   [ERROR DRT-1231] Pin g_channel\[1\].u_channel.u_pool.g_fields\[48\].bank\[1\]$_DFF_P_/D does not have access point
   ECO: routing attempt 1 stopped at ..., 4 wires of its cell taken up
   [ERROR DRT-1231] Pin g_channel\[1\].u_channel.u_pool.g_fields\[4\].row\[3\]$_DFF_P_/SE does not have access point
   ECO: routing attempt 2 stopped at ..., 4 wires of its cell taken up
   [INFO DRT-0199]   Number of violations = 4801.

Each of the first two attempts stopped at about 90% of its first iteration,
26 and 45 minutes after its start (pin access itself took 5 minutes), at a
kept flop of channel 1's pool whose nets no ECO step had touched. The third
attempt finished its first iteration after 36 minutes with 4,801 markers, of
the kinds r21 showed (shorts 2,259, end-of-line keep-out 1,110, cut spacing
680, on M2 to M7). Its next iteration brought the count
to 2,706 and then stopped with DRT-1231 at a third kept flop, outside channel
1's pool:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2706.
   [ERROR DRT-1231] Pin u_write_data.queue\[33\]$_DFFE_PP_/SI does not have access point
   ECO: routing attempt 3 stopped at u_write_data.queue\[33\]$_DFFE_PP_/SI, 4 wires of its cell taken up

So the stops also come after the first iteration, each at a new cell, and
each costs a whole attempt. The fourth attempt had not ended when this record
was written, and no round that takes up the kept nets named by markers had
begun, so whether the rounds converge is not known. With at most five
attempts a round, the stage is likely to stop on DRT-1231 before it gets
there. Taking up every signal net of the cells beside the moved nets' guides
ahead of the first attempt, or routing every net again (``ECO_ROUTE=all``),
are the next choices.

Not run or not checked
======================

- The ECO revision's clean routed database, GDS, views, ``make
  eco-check-final`` and sign-off. The revision's views with its budgets, and
  the check of the revision's abstract LEF, have therefore run only on the
  placed database of the bench's build (65ce6c3, 7ec2a65).
- The pending row for the hold miss has not been seen applied by a sign-off
  run.
- The whole ``make signoff`` did not finish. Its base half, with the
  restarted sign-off, reached its verdict 2 h 4 min after ``make signoff``
  began on the kept stages.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - r21 (RTL 8b2a9d6)
     - r22 (RTL aa5cc1b)
   * - verdict
     - SIGNOFF OPEN, sdc open
     - SIGNOFF FAIL, slack failed (hold at FF), sdc open
   * - synthesized cells
     - 138,567
     - 139,064
   * - cells on the final database
     - 151,606
     - 152,177
   * - setup at SS
     - +35.9 ps
     - +29.7 ps
   * - hold at SS / FF
     - +13.6 / +4.8 ps
     - +13.3 / -0.155 ps
   * - pins over the slew limit
     - 0 (worst 307.8 ps)
     - 0 (worst 287.3 ps)
   * - port skew at SS
     - 24.5 ps
     - 16.4 ps
   * - IR drop VDD / VSS
     - 1.97% / 1.46%
     - 1.97% / 1.46%
   * - SLVT share
     - 8.9%
     - 7.5%
   * - detailed routing
     - 0 violations, 1,432,551 um
     - 0 violations, 1,387,906 um
   * - base stages
     - 12,061 s
     - 10,778 s
