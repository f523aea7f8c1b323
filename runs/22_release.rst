Second release run of release 2.0
=================================

This run rebuilt release 2.0 from the RTL on commit eb37bcc, in a clean clone
with an empty build folder, at 8 threads, with ``make -k -j4 signoff`` from
07:32:30 UTC. It carries the ECO's clock balance and skew step of run ``21``
and the Metal2 strips of the fill. Setup, hold and the own skew limit now
pass, but the electrical group fails on one clock net whose fanout the ECO's
balance raised to 11, so ``signoff run --release`` was not started.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
   * - Synthesis, floorplan, pads, macros, power grid
     - 07:33
   * - Global placement, placement, scan stitching
     - 07:39
   * - Clock tree
     - 07:45
   * - Global routing
     - 07:51
   * - Detailed routing
     - 08:36
   * - Routed-chip ECO (clock balance 08:46)
     - 09:10
   * - Final stage (two router rounds in new sessions)
     - 09:22
   * - GDS merge
     - 09:23

Synthesis through detailed routing gave run ``20``'s figures again (global
route summary identical, detailed routing 4,423,880 um of wire and the same
``10_route.odb``), and the ECO gave exactly run ``21``'s trial:

.. code-block:: text

   Routed: setup -0.535 ns, hold 0.006 ns, 32 slew and capacitance misses; after the clock balance: setup -0.539 ns, hold 0.006 ns, 32 slew and capacitance misses; after the ECO: setup -0.120 ns, hold 0.006 ns, 52 cells changed; after the skew: setup 0.088 ns, hold 0.007 ns, 11 cells changed
   Final: round 1, 50 router markers in a new session
   Final: round 2, 0 router markers in a new session

Sign-off groups
---------------

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 254 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_core/u_hist_ctrl/gclk_write_data_middle_0/X 11 (at most 8)
   PASS  slack        42 of 42 items passed, 257 s
   PASS  clocks       16 of 16 items passed, 360 s
   OPEN  routing      5 of 6 items passed, 595 s
   PASS  power        5 of 5 items passed, 1066 s
   figures: bench_estimate_cycles=1.6311e+06 synth_cells=59692 die_area_um2=7.9132e+06 core_area_um2=4.3695e+06 cell_area_um2=1.1506e+06 wire_length_um=4.4248e+06 power_mw=40.132 period_ns=8.47 setup_slack_ns=0.088788 hold_slack_ns=0.005604 timed_endpoints=46962 exceptions=18 excepted_endpoints=886 max_delays_ns=65.88 multicycles=23
   SIGNOFF FAIL jialing_chip (not signed off): 25 passed; failed: electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record; not run: drc, lvs

Every other group passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, antenna, ir,
corners, parasitics, sdc, constrained, exceptions and goals. Run ``20``'s
misses of setup and of the crossings are closed. The routing group is open on
the ``top_layer`` tool row alone.

**Fanout.** The same item fails in both modes and at all three corners. The
balance lifted the seven ``mem_wdata`` flops of the history controller's
``gclk_write_data_leaf_2`` over that leaf, which then drove nothing and was
removed, so its middle buffer went from 5 loads to 11. The lift counted no
loads. Commit (see below) keeps each net within the kit's fanout limit of 8:
on the same routed database the balance then lifts three of the seven flops,
and the other four stay on their leaf.

Own checks
----------

.. code-block:: text

   CLOCK REPORT PASS
   HOLD SHARE PASS          (450 hold buffers, 0.64% of 1,142,582 um2)
   SIGNAL LAYERS PASS
   ROUTER CHECK PASS
   SCAN PASS: 4 chains, every bit arrived after exactly its chain's flop count
   RESET X PASS: 435 control signals known from the release of rst_n
   clock gates: PASS: 135 gates, each with scan_en as its test enable

The bad inputs failed as they must: the broken scan chain (1 of 4 chains
wrong), the reset simulation without reset (294 of 435 signals unknown), the
router check at 0.6 um clock spacing (555 markers) and the strict antenna
deck's over-limit case.

.. code-block:: text

   mode  corner clock    flops sram    min   mean    max   skew insert   slew buffers  result
   func  slow core_clk  7051   10  2.362  2.571  2.876  0.514  2.876  0.127  10-20  ok
   func  fast core_clk  7051   10  1.018  1.110  1.260  0.242  1.260  0.079  10-20  ok
   shift slow core_clk  7729   10  2.339  2.568  2.898  0.559  2.898  0.142   7-20  ok
   shift fast core_clk  7729   10  0.949  1.103  1.260  0.311  1.260  0.079   7-20  ok

In ``shift`` the skew is set by the front-end branch below its clock mux,
which the ECO's balance leaves alone (``u_fe_rx`` byte counter at 2.898 ns,
``u_fe_fifo`` word 3 at 2.339 ns), so 0.041 ns remain to the limit.

Release 1.1 against release 2.0
-------------------------------

Release 1.1's figures are run ``14``'s (commit e50b529), and release 2.0's
are this run's. Synthesis is unchanged since run ``20``, so the logic cells
per unit are run ``20``'s table (``runs/20_release.rst``). Power is on the
workload at the typical corner, slack at sign-off with 5% OCV, skew and
insertion from the own clock report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0 (run 22)
   * - Power, total (mW)
     - 61.39
     - 40.13
   * - Clock network, flip-flops, combinational, SRAMs, pads (mW)
     - 28.45, 22.40, 4.01, 5.59, 0.95
     - 17.40, 12.24, 3.94, 5.61, 0.95
   * - Logic cells, nine units
     - 63,386
     - 55,766
   * - Flip-flops at synthesis, clock gates
     - 7,927, 3
     - 7,729, 135
   * - Standard-cell area, routed (um2)
     - 1,241,195
     - 1,150,611
   * - Die (um)
     - 2,710 x 2,988 (8,097,480 um2)
     - 2,710 x 2,920 (7,913,200 um2)
   * - Core (um)
     - (360.00, 362.88) to (2,349.60, 2,627.10)
     - (360.00, 362.88) to (2,349.60, 2,559.06)
   * - Utilization, floorplan and routed
     - 54.0%, 58.34%
     - 53.9%, 58.08%
   * - Setup, func, slow / typical / fast (ns)
     - +0.031 / +3.284 / +4.124
     - +0.089 / +3.380 / +4.150
   * - Hold, func, slow / typical / fast (ns)
     - +0.211 / +0.108 / +0.026
     - +0.060 / +0.021 / +0.006
   * - Setup, shift, slow / typical / fast (ns)
     - +16.113 / +17.216 / +17.896
     - +15.936 / +17.126 / +17.831
   * - Hold, shift, slow / typical / fast (ns)
     - +0.211 / +0.108 / +0.026
     - +0.060 / +0.021 / +0.006
   * - Skew, func, slow / fast (ns)
     - 0.452 / 0.194
     - 0.514 / 0.242
   * - Skew, shift, slow / fast (ns)
     - 0.557 / 0.280
     - 0.559 / 0.311
   * - Insertion, slow, func / shift (ns)
     - 2.874 / 2.932
     - 2.876 / 2.898
   * - Wire length (um)
     - 4,751,445
     - 4,424,779
   * - Hold buffers
     - 204, 0.27%
     - 450, 0.64%
   * - Static IR drop, worse rail
     - 0.39% (4.71 mV)
     - 0.21% (2.49 mV)

GDS, density and views
----------------------

The GDS was merged at 09:23 UTC and filled by 10:04 UTC. The kit's density
deck broke no rule (Metal2 37.86% over the chip, 36.23% in run ``20``), so
run ``20``'s M2Fil.h window is closed. The hand-off views were written from
the final database and read back (``VIEWS READBACK PASS``). They carry the
fanout miss, so they are not handed off.

The lift's fix
--------------

Commit 78c1bf9 keeps every net that takes lifted sinks within the fanout
limit of 8. It was tried on this run's routed database (identical to run
``20``'s) in a scratch folder:

.. code-block:: text

   Clock balance: 6 sinks lifted, 3 subtrees delayed by 3 stages, band 2.396 to 2.846 ns
   Routed: setup -0.535 ns, hold 0.006 ns, 32 slew and capacitance misses; after the clock balance: setup -0.546 ns, hold 0.000 ns, 32 slew and capacitance misses; after the ECO: setup -0.082 ns, hold 0.000 ns, 57 cells changed; after the skew: setup 0.036 ns, hold 0.000 ns, 9 cells changed

``gclk_write_data_middle_0`` then drives 8 loads (five leaves and three
lifted flops). Hold ends at +0.00007 ns, because the third delayed subtree
moved capture clocks later and the hold repair ran only for negative slack.
The own clock report on that trial's ECO database (with its own SPEF, before
any final stage) fails by 0.005 ns in ``shift`` at slow:

.. code-block:: text

   mode  corner clock    flops sram    min   mean    max   skew insert   slew buffers  result
   func  slow core_clk  7051   10  2.374  2.589  2.947  0.574  2.947  0.124  10-20  ok
   shift slow core_clk  7729   10  2.343  2.584  2.947  0.605  2.947  0.144   7-20  FAIL

The latest sink is ``u_lane[1]/u_cmac/mul_sum[32]``, 630 um from its leaf,
which ended at 2.947 ns where this run had it at 2.876 ns after the same
lift. Only the set of rerouted nets differs between the two, so the long
net's route came out longer. The earliest sink in ``shift`` is the front-end
word 3 below its clock mux, which the balance does not touch. Both ends need
work before the next release run: the balance should also judge the sinks
below the clock muxes in ``shift`` mode, and a sink that far from its leaf
should get a branch of its own rather than a lift.

Commit 46fac7e then lets the ECO repair hold below 0.01 ns too. Its ECO,
tried on the same routed database, repaired hold ahead of the skew step and
ended with setup +0.057 ns and hold +0.030 ns. The own clock report on its
ECO database passes, but with 0.002 ns to spare in ``shift``:

.. code-block:: text

   Routed: setup -0.535 ns, hold 0.006 ns, 32 slew and capacitance misses; after the clock balance: setup -0.546 ns, hold 0.000 ns, 32 slew and capacitance misses; after the ECO: setup -0.066 ns, hold 0.030 ns, 95 cells changed; after the skew: setup 0.057 ns, hold 0.030 ns, 8 cells changed
   func  slow core_clk  7051   10  2.374  2.588  2.944  0.570  2.944  0.124  10-20  ok
   shift slow core_clk  7729   10  2.346  2.585  2.944  0.598  2.944  0.145   7-20  ok

Not checked or not finished
---------------------------

- drc passed (3 of 3 items, 3,231 s), so run ``20``'s M2Fil.h marker is
  closed, and lvs passed (24 of 24 items, 2,401 s). The strict antenna deck
  read no marker in its 31 categories on the chip's GDS (2,056 s), with no
  ECO. ``make -k -j4 signoff`` ended with exit 2 at 10:57:32 UTC, and only
  its ``signoff-checks`` part failed (the electrical group).
- ``signoff run --release`` was not run, since the electrical group fails.
- No release run of 78c1bf9 and 46fac7e was made. Their ECO was judged on
  this run's routed database only, with the own clock report on the ECO
  database. The sign-off groups, the final stage and the decks were not run
  on it.
- The bond list that ``make views`` wrote from this run's final database is
  the list in ``doc/integration.rst``, line for line. The chip picture
  (``doc/images/chip_2_0.png``) was drawn from this run's filled GDS with
  ``make chip-image`` in the clone.
