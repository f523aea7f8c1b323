Release run with the lockup latches counted as clock balance sinks
==================================================================

This run builds release 2.0 from the RTL on commit da61c4a, in a clean
clone with an empty build folder, at 14 threads, with ``make -k -j4
signoff`` from 20:52 UTC. It carries f16d749's ECO clock balance, which
counts the scan lockup latches (``sg13g2_dllrq``, pin ``GATE_N``) as
``core_clk`` sinks as the own clock report does: the third attempt at the
derated core-clock skew, after runs ``27`` and ``29``.

A first start of the same command on bb72869, at 20:25 UTC, failed in
synthesis within two minutes: ORFS names ``1_2_yosys.v`` and
``1_2_yosys.sdc`` as two targets of one rule, so under ``make -j4`` two
synthesis runs started at once in one folder, and one read the other's
half-written ``mem.json``. Since da61c4a the project's Makefile runs ORFS's
synthesis with one job. Nothing else differs between the two commits.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
   * - Synthesis (55,558 logic cells), floorplan, pads, macros, power grid
     - 20:53
   * - Global placement, placement, scan stitching
     - 20:59
   * - Clock tree
     - 21:05
   * - Global routing (0 congested edges)
     - 21:12
   * - Detailed routing, with one antenna round (101 markers left)
     - 22:18
   * - Routed-chip ECO: two clock balance rounds, repair, two skew rounds,
       one slew round
     - 23:33
   * - Final stage (two windows, four router rounds in new sessions)
     - 00:32
   * - GDS merge, fill
     - 00:33, 01:05

Detailed routing gave run ``27``'s violation counts iteration by iteration
(55,452, 35,685, 33,909, 2,621, ... 68; 93 antenna violations, 119 diodes;
3,072, ... 101), in 66 minutes where run ``27`` took 111 beside other work.

ECO
---

The ECO's summary (``build/flow/reports/11_eco_summary.txt``):

.. code-block:: text

   Routed: setup -1.357 ns, hold -0.125 ns, 36 slew and capacitance misses;
   after clock balance round 1: setup -1.395 ns, hold -0.083 ns, 36 slew and capacitance misses;
   after clock balance round 2: setup -1.395 ns, hold -0.073 ns, 36 slew and capacitance misses;
   after the ECO: setup -0.103 ns, hold 0.031 ns, 54 cells changed;
   after skew round 1: setup -0.102 ns, hold 0.031 ns, 3 cells changed;
   after skew round 2: setup -0.102 ns, hold 0.031 ns, 0 cells changed;
   after slew round 1: setup 0.069 ns, hold 0.031 ns, 3 cells changed, 0 pins over
   (slow corner setup, fast corner hold, extracted)

The balance now counts 7,738 ``core_clk`` sinks in ``shift`` mode, two more
than run ``29`` (the lockup latches). The first round made run ``29``'s
26 lifts and 167 subtrees delayed, with 222 stages where run ``29`` had
218, and 21 changed clock nets kept their earlier routes. The second
round started from the extracted chip:

.. code-block:: text

   Clock balance: 7738 core_clk sinks in shift mode from 2.464 to 3.129 ns, mean 2.670 ns, skew 0.665 ns, derated 0.927 ns
   Clock balance: 26 sinks lifted, 167 subtrees delayed by 222 stages, band 2.860 to 3.080 ns
   Clock balance: predicted sinks from 2.832 to 3.080 ns, derated skew 0.527 ns
   Clock balance: 7738 core_clk sinks in shift mode from 2.707 to 3.082 ns, mean 2.883 ns, skew 0.375 ns, derated 0.648 ns
   Clock balance: 0 sinks lifted, 43 subtrees delayed by 44 stages, band 2.863 to 3.082 ns
   Clock balance: predicted sinks from 2.863 to 3.082 ns, derated skew 0.500 ns

The own clock report (``scripts/clock_report.tcl``), run on a copy of
``11_eco_clock.odb`` and its SPEF after the second round, before the
repair, gave ``CLOCK REPORT PASS``:

.. code-block:: text

   mode  corner clock    flops sram  early   mean   late   skew nominal insert  result
   func  slow core_clk  7048   10  2.708  3.082  3.243  0.516  0.238  3.243  ok
   func  fast core_clk  7048   10  1.062  1.328  1.415  0.346  0.230  1.415  ok
   shift slow core_clk  7726   10  2.708  3.084  3.291  0.566  0.283  3.291  ok
   shift fast core_clk  7726   10  1.062  1.321  1.415  0.346  0.230  1.415  ok

The repair left ``u_core/u_mp_est/stage1_sample[20]`` at -0.102 ns, which
the skew rounds could not delay without leaving the balance band. The slew
round found four pins over their slew limit (``u_hist_ctrl/wire31781/A``,
``u_hist_ctrl/_4642_/Y`` and two ``A_DIN`` pins of ``u_hist_b0_p3``),
changed three cells, and the chip extracted after it met setup at
+0.069 ns. Which of the three changes moved the worst endpoint was not
traced.

Final stage
-----------

The final stage began with the ECO's 8 markers, 7 of them on Metal2 between
``clknet_0_u_core/u_mp_est/lane_clk`` and ``u_hist_ctrl`` nets near
(1300, 1533 to 1606) um, a clock trunk that the stage's windows leave in
place. The windows made it worse, and the router rounds in new sessions
cleared that patch and left two markers beside the ``core_clk`` pad:

.. code-block:: text

   Final: 8 router markers, wires of 297 nets within 15 um rerouted
   Final: 7 router markers left
   Final: 7 router markers, wires of 686 nets within 30 um rerouted
   Final: 15 router markers left
   Final: round 1, 18 router markers in a new session
   Final: round 2, 16 router markers in a new session
   Final: round 3, 15 router markers in a new session
   Final: round 4, 2 router markers in a new session
   Final: the last round routed 2 markers again, and only the router check of make signoff judges the result

The stage ended at 00:32 UTC.

Own checks
----------

.. code-block:: text

   CLOCK REPORT PASS
   HOLD SHARE PASS      648 cells, 10,581.6 um2 of 1,146,595.6 um2, 0.92% (limit 8.0%)
   SIGNAL LAYERS PASS   0 nets have shapes above Metal5
   ROUTER CHECK FAIL: 2 markers
   SCAN PASS: 4 chains, every bit arrived after exactly its chain's flop count (1932, 1932, 1931, 1931)
   RESET X PASS: 435 control signals known from the release of rst_n on

Each bad-input twin failed as it must: ``signal-layers-low`` (2,969 nets
above Metal4), ``route-check-wide`` (605 markers), ``scan-shift-broken``
(1 of 4 chains wrong) and ``reset-x-noreset`` (294 of 435 unknown).

The clock report of the final database, at the SDC's 5% derates with
common-path pessimism removed, each SRAM counted with its sampling delay:

.. code-block:: text

   mode  corner clock    flops sram  early   mean   late   skew nominal insert  result
   func  slow core_clk  7048   10  2.709  3.084  3.244  0.513  0.238  3.244  ok
   func  fast core_clk  7048   10  1.062  1.328  1.415  0.346  0.229  1.415  ok
   shift slow core_clk  7726   10  2.709  3.086  3.297  0.572  0.288  3.297  ok
   shift fast core_clk  7726   10  1.062  1.322  1.415  0.346  0.229  1.415  ok
   shift slow worst pair: late u_core/u_fe_fifo/g_word[3].word[65]$_DFF_P_/CLK,
              early u_core/u_tracker/u_phase_rot/z_i[13]$_DFF_P_/CLK, parting at u_pad_core_clk/p2c

Skew and insertion meet 0.6 ns and 3.5 ns in both modes, against 0.962
and 1.455 ns (run ``27``) and 0.601 and 0.712 ns (run ``29``'s first round)
in the two earlier attempts.

The fresh router check reads every clock wire under its double spacing,
and its two markers are one place:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:core_clk_core net:free_clk_root_delay_198_net
     bbox = (413.3800, 1502.1900) - (413.6600, 1502.9050) on Layer Metal2

There the pad's net ``core_clk_core`` feeds seven root delay buffers placed
side by side at (405 to 429, 1493 to 1523) um, and its Metal2 wire passes
0.28 um from the next clock net, under the 2x spacing of the clock rule.
Sign-off's routing check, which judges the kit's rules, reports 0
violations and 0 shorts. A trial on a copy of the final database, outside
the flow, did not clear it: rerouting ``core_clk_core`` whole gave 0
markers in its own session and 1 at the same place in a fresh one. The cause is the packing of the root delay buffers at the pad,
which a placement change at the tree stage or an ECO that spreads them would
address; neither was run.

Sign-off groups
---------------

``signoff run signoff/jialing_chip.toml --only ... --record --out
build/signoff/full`` (signoff 1.6d) on the final database:

.. code-block:: text

   SIGNOFF PARTIAL jialing_chip (not signed off): 26 passed; open: routing;
   not applicable: frozen, rebuilt, levels, faults, record; not run: drc, lvs

Routing is open on ``top_layer`` alone, the 38 signal bond pads on
TopMetal2 of the ``tool:`` row; its ``rules`` and ``shorts`` items give 0.
Figures from its ``report.json``:

.. code-block:: text

   setup slack   func slow +0.082 ns, typ +3.268, fast +4.404; shift slow +16.589
   hold slack    func fast +0.031 ns, shift fast +0.031 ns
   power         40.51 mW (clock 17.67, sequential 12.25, combinational 4.03, macros 5.61, pads 0.94)
   IR drop       0.215% (2.58 mV)
   utilisation   58.17%, 75,989 placed cells, 55,504 logic cells, 7,726 registers
   wire length   4,418,382 um, 548,051 vias, router_violations 0
   bench         estimate 1,631,136 cycles; 74.25 s of RTL simulation
   coverage      99.23% of lines, 98.07% of branches
   mutants       90% (27 of 30), control 80% (16 of 20)

The picture ``doc/images/chip_2_0.png`` is drawn from this run's
``build/flow/final.gds`` by the rule of ``make chip-image``.

Decks and views
---------------

.. code-block:: text

   PASS  lvs          24 of 24 items passed, 2092 s
   PASS  drc          3 of 3 items passed, 3528 s
   strict antenna: read 0 markers in 0 of 31 categories; PASS, 0 places over the limit
   Density of build/flow/final.gds, kit density deck: No density rule is broken (Metal2 38.01%)
   VIEWS READBACK PASS

The drc run notes 926 markers inside black boxes, where a bond pad meets
its I/O cell, which it does not count; run ``13`` recorded the same 926. The strict antenna deck's three generated cases and the truncated
views' readback failed or passed as each must.

``make`` ended at 02:05 UTC with exit 2, on ``signoff-own`` alone, whose
``route-check`` failed with the 2 markers above.
