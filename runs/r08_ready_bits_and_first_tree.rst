===================================================
r08: ready bits off the bank decode, and the tree
===================================================

Commits 8b2a9d6 (RTL), 2e152f2 (constraints) and dd073c0 (flow), run from an
empty build folder with ``make groute THREADS=8``. Func mode at SS with scan
flops, clock gates, 5% derate and 38 ps of uncertainty.

Placement
=========

In r06 and r07 the worst endpoints were the per-entry ready bits that the bank
pick registers at E5. Their path started at the pick's broadcast bank
register, ran through the timers' 32-way bank decode and the next-cycle flags,
and then through each entry's one-hot lookup of those flags. The timing unit
now gives flags from the counts alone, and for each command kind what the
command in the DFI register holds by relation to its bank, so the bank pick
only compares each entry's bank with the register's. The bench gives the same
cycle counts in all twelve runs as before the change. The flow also repairs
setup once after ``repair_design`` at placement (``flow/post_resize.tcl``).

.. code-block:: text

   repair_timing after repair_design (3_4):
          0* |  0 |  0 |  0 | 0 | 0 | +0.0% |  -21.060 | ... |  -86.2 |  8 | u_mode.read_forced_bank[1]
       final |  0 |  1 |  4 | 0 | 0 | +0.0% |    7.339 | ... |    0.0 |  0 | u_bank_pick.candidate_ready

   scripts/report_placed.tcl on the placed database:
   standard cells 139059 (buffers 10060, flops 16876), taps 6257, macros 14
   cell area 17933 um2, macro area 3013 um2
   die 257.58 x 171.72 um, core 42396 um2, utilization 49.8% (cells, taps and macros)
   Vt mix: LVT 20.6%, RVT 72.1%, SLVT 7.3%
   worst path: u_pick.broadcast_bank[4] -> u_bank_pick.candidate_ready[4], slack +7.9 ps

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - synthesized cells
     - 135,036
     - 138,581
   * - placed WNS before setup repair
     - -103.5 ps
     - -21.1 ps (8 endpoints, TNS -86 ps)
   * - placed WNS and TNS
     - -103.5 ps, -4.90 ns
     - +7.9 ps, 0
   * - worst port budget slack
     - 432 ps
     - 424 ps (``host_wd_ready``)
   * - synthesis, floorplan, placement
     - 569 s, 192 s, 1,250 s
     - 437 s, 134 s, 933 s

The trial target of -62 ps is met without the setup repair too. The pick
loop's worst path (R6) now starts at the broadcast bank register, fans out to
every entry's bank compare, and ends at a ready bit.

Global routing of the placed database (``scripts/report_placed.tcl``, M2 to M7
with the stock 0.25 adjustment and the M7 blockages) finished with no overflow
after 11 extra rounds in 16 minutes. Usage was 50.9% on M2, 49.1% on M3, 38.8%
on M4, 23.8% on M5, 32.3% on M6 and 1.7% on M7, 38.4% in all, with 1.53 m of
wire. Early sign-off passed lock, placement, exceptions and constrained; sdc
failed one item, the shift bound on ``scan_en`` against the limits' 1.25 ns
(``signoff/pending``). The floorplan check passed once its scan-chain walk
followed every buffer branch (repair had split two flops' output nets, and the
walk had taken the functional branch). ``scripts/scan_shift.sh`` shifted a
pattern through all eight chains of the placed netlist (2,397 or 2,398 flops in
chains 0 to 6, 82 in chain 7).

First clock tree, stopped
=========================

Setup after the tree was -244 ps before repair and +0.4 ps after it. Hold then
failed at 7,693 endpoints, -90.5 ps at worst, at the slow corner.

.. code-block:: text

   Startpoint: host_wd_data[134] (input port clocked by mclk)
   Endpoint: u_write_data.beat_pin[134]$_DFF_P_   Path Type: min   Corner: WC
                         376.4  376.4   clock network delay (propagated)
                           0.0  376.4 v input external delay
      1    0.6    9.0   19.5  398.5 v input1200/Y (BUFx2_ASAP7_75t_L)
                         466.9  466.9   clock network delay (propagated)
                           8.0  474.9   clock uncertainty
                          14.0  489.0   library hold time
                               -90.4   slack (VIOLATED)

The registers' clock arrival at SS spread from 364 to 472 ps (mean 428), and
with the 5% derate early on one side and late on the other, a path between two
branches that part near the root needs about 90 ps of data delay. Port inputs
have none beyond their buffer, and the pools' gated entry fields are loaded
from ungated stage registers. Hold repair with BUFx2 alone added 8,845 buffers
in 15 minutes, then stopped improving at -41.3 ps and -8.1 ns, and the run was
stopped.

Two changes follow, both in the tree stage. Leaf clusters of 12 sinks within
25 um, against the builder's 30 within 50, gave 368 to 448 ps in a trial of
the tree alone on this placement (``-balance_levels`` changed nothing). The HB
delay cells, which the platform's ``*xp*`` pattern bars, are freed from the
tree on, so that hold repair has cells of 30 to 50 ps.

Trees two to four
=================

.. list-table::
   :header-rows: 1

   * - tree
     - change
     - result
   * - 2
     - clusters of 12 within 25 um, HB cells free, hold repair with
       ``-max_iterations 3500``
     - setup -238 ps to +1.7 ps. Hold from -95.3 ps and -47.7 ns to
       -11.6 ps and -19.6 ps by about 2,900 iterations, then no gain while
       buffers were still added (the cap counts per pass). Stopped.
   * - 3
     - hold repair stopped at 3% of the instances in buffers, then an HB2
       cell at each endpoint left
     - 4,435 hold buffers (+2.1% area), 3 endpoints left, then
       ``insert_buffer`` crashed on a cell name of its own making
   * - 4
     - the HB2 cells named explicitly
     - 3 endpoints mended in one round; setup +1.0 ps, hold +0.2 ps at
       placement parasitics; 694 s

The endpoint that repair could not mend was a scan input,
``u_pool.read_count[110]/SI``, fed straight from
``u_pool.g_fields[51].pointer[2]``, whose gated clock arrived 68 ps earlier
(-30.9 ps before repair). One HB2 cell at the pin adds 54 ps at SS.

``scripts/report_port_clocks.tcl`` on the tree of r08, slow corner, placement
parasitics (insertion delay in ps):

.. code-block:: text

   interface registers      min     mean      max   spread
   host        360    423.5    437.0    465.2     41.7
   dfi0         25    418.8    428.6    438.0     19.3
   dfi1         25    427.1    430.3    438.0     10.9
   dp0         320    423.4    440.9    465.5     42.1
   dp1         319    422.1    431.9    496.6     74.5
   reg          82    110.4    114.6    117.5      7.1
   mclk      16790    368.2    422.8    496.6    128.3

Global routing of the fourth tree finished with no overflow (40.6% of the
resources, 52.7% on M2 and 50.6% on M3, 11 minutes). On global-route
parasitics setup read -239.2 ps at 1,209 endpoints (``u_mode.column_hold``
and the pick's DFI address), against +1.0 ps on placement parasitics, and the
repair brought it to +0.02 ps in 802 s. Hold repair then stalled at +6.8 ps,
short of its 15 ps margin, adding about one buffer an iteration, and the run
was stopped there. The global-route round now aims at 5 ps within 1% of the
instances in buffers.

Two faults of the tree's SRAM join showed up in r08. Two macros' four clock
pins landed on one leaf (``clknet_leaf_832``), whose 12 registers, all
``dp1`` port registers, were clocked up to 74 ps after the mean, and the join
could take a clock-gated leaf, as it had in an earlier trial. A leaf now
qualifies only when buffers alone lead back to the mclk pin, and each takes at
most one macro. Run r09 repeats the tree from r08's placement with both fixes.
