Third release run of release 2.0
================================

This run rebuilt release 2.0 from the RTL on commit 599ef49, in a clean clone
with an empty build folder, at 8 threads, with ``make -k -j4 signoff`` from
11:42:38 UTC. It carries the fanout limit on the ECO's lifts (78c1bf9) and
the ECO's hold floor (46fac7e). The fanout miss of run ``22`` is closed, and
every sign-off group passed or is open on the ``tool:`` row, but the own
clock report failed by 0.2 ps in ``shift``, so ``signoff run --release`` was
not started.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
   * - Synthesis, floorplan, pads, macros, power grid
     - 11:44
   * - Global placement, placement, scan stitching
     - 11:49
   * - Clock tree
     - 11:56
   * - Global routing
     - 12:01
   * - Detailed routing
     - 12:48
   * - Routed-chip ECO (clock balance 12:58)
     - 13:20
   * - Final stage (two router rounds in new sessions)
     - 13:29
   * - GDS merge, fill
     - 13:33, 14:12

Detailed routing gave run ``22``'s ``10_route.odb`` bit for bit, and the ECO
gave the trial of 46fac7e on that database exactly:

.. code-block:: text

   Routed: setup -0.535 ns, hold 0.006 ns, 32 slew and capacitance misses; after the clock balance: setup -0.546 ns, hold 0.000 ns, 32 slew and capacitance misses; after the ECO: setup -0.066 ns, hold 0.030 ns, 95 cells changed; after the skew: setup 0.057 ns, hold 0.030 ns, 8 cells changed
   Final: round 1, 54 router markers in a new session
   Final: round 2, 0 router markers in a new session

Sign-off groups
---------------

.. code-block:: text

   FAIL  electrical   19 of 25 items passed, 305 s
           fail pending/fanout/func/slow_1p08V_125C: nothing fails under the pending row jialing_chip:electrical:fanout/func/slow_1p08V_125C: remove the row
   OPEN  routing      5 of 6 items passed, 643 s
   SIGNOFF FAIL jialing_chip (not signed off): 25 passed; failed: electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record; not run: drc, lvs

The electrical group's 19 measured items passed. Its six failures are the
six pending rows of run ``22``'s fanout miss, which nothing fails under any
more, so the fanout fix of 78c1bf9 holds on the final database. The rows were
removed in 32480c1. Every other group passed: lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, antenna, power, ir, corners, parasitics, slack, clocks, sdc,
constrained, exceptions and goals. The routing group is open on the
``top_layer`` tool row alone.

Own checks
----------

.. code-block:: text

   clock report: FAIL shift slow: core_clk skew 0.600 ns is over 0.6 ns
   HOLD SHARE PASS          (488 hold buffers, 7,968.8 um2, 0.70% of 1,143,228 um2)
   ROUTER CHECK PASS
   SCAN PASS: 4 chains, every bit arrived after exactly its chain's flop count
   RESET X PASS: 435 control signals known from the release of rst_n
   clock gates: PASS: 135 gates, each with scan_en as its test enable

.. code-block:: text

   mode  corner clock    flops sram    min   mean    max   skew insert   slew buffers  result
   func  slow core_clk  7051   10  2.372  2.587  2.945  0.573  2.945  0.124  10-20  ok
   func  fast core_clk  7051   10  1.015  1.117  1.269  0.254  1.269  0.073  10-20  ok
   shift slow core_clk  7729   10  2.345  2.583  2.945  0.600  2.945  0.145   7-20  FAIL
   shift fast core_clk  7729   10  0.950  1.110  1.269  0.319  1.269  0.073   7-20  ok

The sink table gives 2.3445 ns at ``u_fe_fifo`` word 3 and 2.9447 ns at
``u_lane[1]/u_cmac/mul_sum[32]``, a skew of 0.6002 ns. The trial of 46fac7e
read 0.598 ns on the ECO database, and the final stage's two router rounds
moved both ends by 1 ps. Both ends come from the ECO's balance:

- ``mul_sum[32]`` hangs on a repeater (``wire32214``) and a far-flop
  buffer. The balance moved the far buffer's input onto the leaf's net,
  563 um from the nearest pin of that net, and predicted the
  repeater's 0.194 ns as the saving. The long branch on the leaf's net and
  the slower slew at the far buffer took 0.14 ns of it back.
- The front-end word 3 hangs below the front-end clock mux, whose branch
  the balance left out because it runs on ``fe_clk`` in ``func`` mode.

Commit eebce15 mends both. The balance measures every flop in ``shift``
mode, below the muxes too, lifts a flop over its own buffer first and only
within 250 um of the new net, routes the ECO's nets with no tracks held back
and takes a second skew round. Tried on this run's routed database, its ECO
ends at setup +0.067 ns and hold +0.026 ns, and the own clock report on its
ECO database reads 0.447 ns (``func``) and 0.477 ns (``shift``) at slow
(run ``24``).

Release 1.1 against release 2.0
-------------------------------

Release 1.1's figures are run ``14``'s (commit e50b529), and this column is
run ``23``'s. Synthesis is unchanged since run ``20``, so the logic cells per
unit are run ``20``'s table (``runs/20_release.rst``). Power is on the
workload at the typical corner, slack at sign-off with 5% OCV, skew and
insertion from the own clock report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0 (run 23)
   * - Power, total (mW)
     - 61.39
     - 40.13
   * - Clock network, flip-flops, combinational, SRAMs, pads (mW)
     - 28.45, 22.40, 4.01, 5.59, 0.95
     - 17.39, 12.24, 3.94, 5.61, 0.95
   * - Logic cells, nine units
     - 63,386
     - 55,766
   * - Flip-flops at synthesis, clock gates
     - 7,927, 3
     - 7,729, 135
   * - Standard-cell area, routed (um2)
     - 1,241,195
     - 1,151,246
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
     - +0.057 / +3.328 / +4.150
   * - Hold, func, slow / typical / fast (ns)
     - +0.211 / +0.108 / +0.026
     - +0.107 / +0.066 / +0.029
   * - Setup, shift, slow / typical / fast (ns)
     - +16.113 / +17.216 / +17.896
     - +16.077 / +17.215 / +17.889
   * - Hold, shift, slow / typical / fast (ns)
     - +0.211 / +0.108 / +0.026
     - +0.107 / +0.066 / +0.029
   * - Skew, func, slow / fast (ns)
     - 0.452 / 0.194
     - 0.573 / 0.254
   * - Skew, shift, slow / fast (ns)
     - 0.557 / 0.280
     - 0.600 / 0.319
   * - Insertion, slow, func / shift (ns)
     - 2.874 / 2.932
     - 2.945 / 2.945
   * - Wire length (um)
     - 4,751,445
     - 4,426,249
   * - Hold buffers
     - 204, 0.27%
     - 488, 0.70%
   * - Static IR drop, worse rail
     - 0.39% (4.71 mV)
     - 0.21% (2.49 mV)

GDS, decks and views
--------------------

The GDS was merged at 13:33 UTC and filled by 14:12 UTC. drc passed (3 of
3 items, 3,152 s) and lvs passed (24 of 24 items, 2,330 s). The kit's
density deck broke no rule, and the strict antenna deck read no marker in its
31 categories (1,961 s), with no ECO. Its three generated cases and the other
bad inputs failed or passed as they must: the broken scan chain (1 of 4
chains wrong), the reset simulation without reset (294 of 435 signals
unknown), the router check at 0.6 um clock spacing (552 markers) and the
truncated LEF in the views' readback. The views were written from the final
database and read back (``VIEWS READBACK PASS``, with the readback's note
that the clock report ends with ``CLOCK REPORT FAIL``). The bond list that
they give is run ``22``'s, line for line, and so the list in
``doc/integration.rst``. ``make -k -j4 signoff`` ended with exit 2 at
15:04:33 UTC, from ``signoff-checks`` (the stale pending rows),
``signoff-own`` and ``signoff-views`` (the clock report).

Not checked or not finished
---------------------------

- ``signoff run --release`` was not run, because the own clock report fails.
- The hand-off views were written from this run's final database and carry
  the failing clock report, so they are not handed off.
