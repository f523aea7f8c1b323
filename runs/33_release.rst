Layout of the tracker mend
==========================

This run builds the RTL of commit b6175ed from synthesis to the final
database in ``/work/main``, with an empty build folder, at 14 threads. It
ran ``make -k -j4 signoff`` from 04:44 UTC. b6175ed changes
``rtl/tracker.sv`` and ``rtl/hist_ctrl.sv`` against 7afde3e. No other file
that the flow reads differs from 7afde3e, and no file that the flow reads
changed while the run went on; the commits made beside it changed tests,
the sign-off configuration's extra benches, documents and this record.
The run was stopped at 11:51 UTC, during the GDS fill, after the
sign-off groups had ended.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result
   * - Synthesis to power grid
     - 04:47
     - scan chains of 1,956 flops and more, 96 flops more than run ``30``
   * - Global placement, placement, scan stitching
     - 05:01
     - placement: WNS +0.005 ns at slow, 71,214 cells, 2,452,398 um2
   * - Clock tree
     - 05:11
     - WNS -0.114 ns at slow, hold +0.050 ns at fast
   * - Global routing
     - 05:23
     - 0 congested edges, WNS -0.015 ns, hold -0.043 ns
   * - Detailed routing, one antenna round (98 diodes)
     - 07:08
     - 82 markers left after the antenna round
   * - Routed-chip ECO
     - 08:46
     - see below
   * - Final stage
     - 10:56
     - 18 router markers after its eighth round in a new session

CI ran beside the detailed routing, so its times are not comparable with
run ``30``'s.

ECO
---

``build/flow/reports/11_eco_summary.txt``:

.. code-block:: text

   Routed: setup -0.006 ns, hold -0.024 ns, 34 slew and capacitance misses;
   after clock balance round 1: setup 0.010 ns, hold -0.027 ns, 35 slew and capacitance misses;
   after clock balance round 2: setup -0.037 ns, hold -0.039 ns, 35 slew and capacitance misses;
   after the ECO: setup 0.128 ns, hold 0.030 ns, 25 cells changed;
   after slew round 1: setup 0.128 ns, hold 0.030 ns, 3 cells changed, 0 pins over
   (slow corner setup, fast corner hold, extracted)

The clock balance counted 7,834 ``core_clk`` sinks in ``shift`` mode. The
first round took the derated skew from 1.031 ns to a predicted 0.545 ns;
the chip extracted after it read 0.684 ns, and the second round predicted
0.588 ns, against run ``30``'s 0.500 ns.

Final stage
-----------

.. code-block:: text

   Final: 16 router markers, wires of 267 nets within 15 um rerouted
   Final: 0 router markers left
   Final: round 1, 22 router markers in a new session
   ...
   Final: round 8, 18 router markers in a new session
   Final antennas: 0 nets break an antenna rule on final.odb
   Final: the last round routed 18 markers again, and only the router check of make signoff judges the result

Own checks and sign-off groups
------------------------------

The own clock report of the final database, at the SDC's 5% derates with
common-path pessimism removed, each SRAM counted with its sampling delay:

.. code-block:: text

   mode  corner clock    flops sram  early   mean   late   skew nominal insert   slew buffers  result
   func  slow core_clk  7144   10  2.664  3.123  3.286  0.604  0.326  3.286  0.249  12-22  FAIL
   func  fast core_clk  7144   10  1.076  1.337  1.427  0.343  0.226  1.427  0.118  12-22  ok
   shift slow core_clk  7822   10  2.664  3.120  3.286  0.604  0.326  3.286  0.249  10-22  FAIL
   shift fast core_clk  7822   10  1.076  1.332  1.427  0.343  0.226  1.427  0.118  10-22  ok

The derated skew misses 0.6 ns by 4 ps at the slow corner in both modes;
insertion (3.286 ns) meets 3.5 ns. The fresh router check gives
``ROUTER CHECK FAIL: 2 markers``, both Metal2 spacing under the clock
rule's double spacing: one between ``core_clk_core`` and a root delay
buffer's net at the ``core_clk`` pad, (417.2, 1513.4) um, the place of run
``30``'s two markers, and one on ``clknet_1_0_1_core_clk_core_regs`` at
(1240.9, 848.3) um. ``HOLD SHARE``, ``SIGNAL LAYERS`` and ``SCAN`` pass
(four chains, each bit after exactly its chain's flop count).

The sign-off groups (signoff 1.6d, ``build/signoff/full``, ``--record``)
ended at about 11:50 UTC:

.. code-block:: text

   SIGNOFF FAIL jialing_chip (not signed off): 25 passed; failed: clocks; open: routing;
   not applicable: frozen, rebuilt, levels, faults, record; not run: drc, lvs

``clocks`` fails 2 of its 16 items:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 165.91 ps (at most 150), u_core/u_mp_est/u_lane[1]/u_cmac/mul_sum[20]$_DFF_P_/CLK; 2 of 7824 pins over
   fail slew/shift/typ_1p20V_25C: 165.91 ps (at most 150), u_core/u_mp_est/u_lane[1]/u_cmac/mul_sum[20]$_DFF_P_/CLK; 2 of 7824 pins over

Routing is open on ``top_layer`` alone, the 38 signal bond pads on
TopMetal2 of the ``tool:`` row. Figures from the run: setup slack
+0.127 ns and hold slack +0.032 ns, power 40.41 mW, 59,396 cells at
synthesis (``synth_cells``), wire length 4,458,441 um. gatesim, power, ir,
mutants (27 of 30, 16 of 20, the survivors of CI on ad35f94), rtl and goals
pass. The figures are in ``runs/signoff.csv``, which ``--record`` wrote.

The run was stopped at 11:51 UTC in the GDS fill, so drc, lvs, the density
and strict antenna decks on the final GDS and the views' readback were not
run.

What the misses point to
------------------------

The second balance round ended 0.088 ns above run ``30``'s prediction, so
the final skew has 4 ps too little margin where run ``30`` had 85 ps; the
slew miss is on one leaf net of a lane's gated clock, at the typical
corner, which the ECO's slew round (slow corner) does not look at. Neither
was traced further, and no ECO round was run on this database.
