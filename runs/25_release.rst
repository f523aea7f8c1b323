Fourth release run of release 2.0
=================================

This run rebuilds release 2.0 from the RTL on commit eebce15, in a clean
clone with an empty build folder, at 8 threads, with ``make -k -j4 signoff``
from 14:36:29 UTC. It carries the ECO's clock balance in ``shift`` mode of
run ``24``. This record holds what had finished by 17:00 UTC: every stage to
the final database, the own checks on it and the sign-off groups apart from
the decks. The GDS fill, drc, lvs, the density deck, the strict antenna
deck, the views and the exit status of ``make`` had not finished, and
``signoff run --release`` was not started.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
   * - Synthesis, floorplan, pads, macros, power grid
     - 14:38
   * - Global placement, placement, scan stitching
     - 14:46
   * - Clock tree
     - 14:53
   * - Global routing
     - 14:59
   * - Detailed routing
     - 15:51
   * - Routed-chip ECO (clock balance 16:02)
     - 16:27
   * - Final stage (two router rounds in new sessions)
     - 16:35
   * - GDS merge
     - 16:38

Detailed routing gave runs ``22`` and ``23``'s ``10_route.odb`` bit for bit.
The ECO gave run ``24``'s third trial exactly, and the final database is bit
for bit run ``24``'s, so run ``24``'s figures for it hold here:

.. code-block:: text

   Routed: setup -0.535 ns, hold 0.006 ns, 32 slew and capacitance misses; after the clock balance: setup -0.544 ns, hold 0.002 ns, 32 slew and capacitance misses; after the ECO: setup -0.070 ns, hold 0.029 ns, 78 cells changed; after skew round 1: setup 0.026 ns, hold 0.026 ns, 9 cells changed; after skew round 2: setup 0.067 ns, hold 0.026 ns, 1 cells changed
   Final: round 1, 25 router markers in a new session
   Final: round 2, 0 router markers in a new session

Own checks
----------

The own clock report of this run removed the SDC's derates before it read
any arrival, so its skew and insertion below are nominal. The derated skew
of this layout was not measured.

.. code-block:: text

   CLOCK REPORT PASS
   HOLD SHARE PASS
   SIGNAL LAYERS PASS
   ROUTER CHECK PASS
   SCAN PASS: 4 chains, every bit arrived after exactly its chain's flop count
   RESET X PASS: 435 control signals known from the release of rst_n
   clock gates: PASS: 135 gates, each with scan_en as its test enable

.. code-block:: text

   mode  corner clock    flops sram    min   mean    max   skew insert   slew buffers  result
   func  slow core_clk  7051   10  2.376  2.588  2.823  0.447  2.823  0.124  10-20  ok
   func  fast core_clk  7051   10  1.016  1.117  1.249  0.233  1.249  0.068  10-20  ok
   shift slow core_clk  7729   10  2.376  2.584  2.853  0.477  2.853  0.152   8-20  ok
   shift fast core_clk  7729   10  0.965  1.110  1.249  0.284  1.249  0.068   8-20  ok

Sign-off groups
---------------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 201 s
   PASS  electrical   19 of 19 items passed, 198 s
   PASS  clocks       16 of 16 items passed, 300 s
   OPEN  routing      5 of 6 items passed, 574 s
   PASS  power        5 of 5 items passed, 716 s
   figures: bench_estimate_cycles=1.6311e+06 synth_cells=59692 die_area_um2=7.9132e+06 core_area_um2=4.3695e+06 cell_area_um2=1.1509e+06 wire_length_um=4.4246e+06 power_mw=40.133 period_ns=8.47 setup_slack_ns=0.067335 hold_slack_ns=0.025119
   SIGNOFF PARTIAL jialing_chip (not signed off): 26 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record; not run: drc, lvs

Every group passed: lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, antenna, power,
ir, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and goals. The routing group is open on the ``top_layer`` tool
row alone. This is the first release 2.0 run in which no group fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 14)
     - Release 2.0 (this run)
   * - Power, total (mW)
     - 61.39
     - 40.13
   * - Clock network, flip-flops, combinational, SRAMs, pads (mW)
     - 28.45, 22.40, 4.01, 5.59, 0.95
     - 17.40, 12.24, 3.93, 5.61, 0.95
   * - Logic cells, nine units
     - 63,386
     - 55,766
   * - Flip-flops at synthesis, clock gates
     - 7,927, 3
     - 7,729, 135
   * - Standard-cell area, routed (um2)
     - 1,241,195
     - 1,150,928
   * - Die (um)
     - 2,710 x 2,988 (8,097,480 um2)
     - 2,710 x 2,920 (7,913,200 um2)
   * - Core (um)
     - (360.00, 362.88) to (2,349.60, 2,627.10)
     - (360.00, 362.88) to (2,349.60, 2,559.06)
   * - Utilization, floorplan and routed
     - 54.0%, 58.34%
     - 53.9%, 58.09%
   * - Setup, func, slow / typical / fast (ns)
     - +0.031 / +3.284 / +4.124
     - +0.067 / +3.350 / +4.150
   * - Hold, func, slow / typical / fast (ns)
     - +0.211 / +0.108 / +0.026
     - +0.109 / +0.057 / +0.027
   * - Setup, shift, slow / typical / fast (ns)
     - +16.113 / +17.216 / +17.896
     - +16.075 / +17.212 / +17.887
   * - Hold, shift, slow / typical / fast (ns)
     - +0.211 / +0.108 / +0.026
     - +0.109 / +0.057 / +0.025
   * - Skew, func, slow / fast (ns)
     - 0.452 / 0.194
     - 0.447 / 0.233
   * - Skew, shift, slow / fast (ns)
     - 0.557 / 0.280
     - 0.477 / 0.284
   * - Insertion, slow, func / shift (ns)
     - 2.874 / 2.932
     - 2.823 / 2.853
   * - Wire length (um)
     - 4,751,445
     - 4,424,635
   * - Hold buffers
     - 204, 0.27%
     - 480, 0.69%
   * - Static IR drop, worse rail
     - 0.39% (4.71 mV)
     - 0.21% (2.49 mV)

The bench group took 193 s beside the other groups, 78 s of it in its runs,
against the 40 s that the sign-off command advises. Coverage was 99.2% of
lines and 98.0% of branches, and 28 of 30 and 16 of 20 mutants were caught.

Not finished at this record
---------------------------

- The GDS fill, drc, lvs, the kit's density deck, the strict antenna deck,
  the views and their readback, and the exit status of ``make``.
- ``signoff run --release``, which waits for all of them.
