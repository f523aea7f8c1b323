Clock balance in shift mode
===========================

Run ``23`` missed the own skew limit in ``shift`` by 0.2 ps. This run tried
a corrected clock balance on its routed database (bit for bit run ``22``'s
``10_route.odb``) in a scratch folder, at 6 threads, with
``make openroad SCRIPT=flow/eco.tcl`` and then ``flow/final.tcl``. Its third
trial is commit eebce15. The final database passes the own clock report
with 0.447 ns (``func``) and 0.477 ns (``shift``) at slow, and every
sign-off group that was run passes or is open on the ``tool:`` row.

Cause
-----

Both ends of run ``23``'s ``shift`` skew came from the ECO's balance.

- The latest flop, lane 1's ``mul_sum[32]``, hangs on its leaf through a
  repeater (``wire32214``) and a far-flop buffer (``wire32214_far_0``). The
  balance moved the far buffer's input onto the leaf's net, 563 um from the
  nearest pin of that net and 642 um from the leaf buffer, and predicted the
  repeater's 0.194 ns as the saving. The long branch and the slower slew at the far
  buffer (0.153 to 0.200 ns through it) took 0.14 ns of that back, so the
  flop ended at 2.944 ns. Lifts whose new branch was short, such as
  ``wire32215`` at 167 um, ended within 1 ps of their prediction.
- The earliest flop, the front-end word 3, lies below the front-end clock
  mux. The balance skipped every sink below a mux, because it measured in
  ``func`` mode. The front-end branch alone spans 2.346 to 2.904 ns in
  ``shift``, with ``u_fe_rx/byte_count[4:0]`` 640 um from their leaf at the
  top, so mending lane 1 alone would have left 0.558 ns.

Trials
------

The first trial measured every flop in ``shift`` mode and refused a lift
that lands more than ``ECO_CLOCK_LIFT_REACH`` (250 um) from every pin of its
new net. It failed at 0.889 ns, for another reason: the incremental global
route sent three changed clock nets far out of their way, with guides out to
x = 2,390 and x = 345 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Change
     - Wire capacitance (pF)
     - Routed length (um)
   * - ``gclk_winner_middle_0_clk``
     - lifted pin added
     - 0.183 to 0.496
     - 942 to 3,549
   * - lane 1 ``gclk_mul_sum_leaf_4_clk``
     - lifted pin added
     - 0.059 to 0.304
     -
   * - ``net32189`` (front-end branch)
     - one delay stage
     - 0.060 to 0.222
     - 462 to 2,229

The ECO's incremental routes inherited the global-route stage's 10% track
adjustment. The second trial routes the ECO's nets with no tracks held back
(restored before the database is written), lifts a flop over its own buffer
first, and reports every changed clock net whose route leaves its pins' box
by 100 um. No net was reported, ``net32189`` routed at 472 um, and the
lifted flops ended 0.03 to 0.05 ns earlier than predicted. It
ended at setup +0.026 ns, on the SRAM read path into ``u_taps/best_lag[1]``,
the same endpoint at which run ``23``'s ECO ended with +0.057 ns. The third
trial adds a second round of the skew step, which gave that endpoint's leaf
one stage. The skew step's ceiling is now the earliest extracted flop in
``shift`` plus 0.55 ns.

.. code-block:: text

   Clock balance: 7729 core_clk flops in shift mode from 2.283 to 2.999 ns, mean 2.529 ns, skew 0.716 ns
   Clock balance: u_core/u_fe_fifo/g_word\[3\].u_cg_word/u_cell from 2.365 to 2.677 ns, 1 stages
   Clock balance: 17 sinks lifted, 4 subtrees delayed by 4 stages, band 2.409 to 2.859 ns
   Routed: setup -0.535 ns, hold 0.006 ns, 32 slew and capacitance misses; after the clock balance: setup -0.544 ns, hold 0.002 ns, 32 slew and capacitance misses; after the ECO: setup -0.070 ns, hold 0.029 ns, 78 cells changed; after skew round 1: setup 0.026 ns, hold 0.026 ns, 9 cells changed; after skew round 2: setup 0.067 ns, hold 0.026 ns, 1 cells changed
   Final: round 1, 25 router markers in a new session
   Final: round 2, 0 router markers in a new session
   route check: 0 markers on final.odb

Results on the final database
-----------------------------

The own clock report ran on the final database with its corner SPEF, as
``make views`` writes them:

.. code-block:: text

   mode  corner clock    flops sram    min   mean    max   skew insert   slew buffers  result
   func  slow core_clk  7051   10  2.376  2.588  2.823  0.447  2.823  0.124  10-20  ok
   func  fast core_clk  7051   10  1.016  1.117  1.249  0.233  1.249  0.068  10-20  ok
   shift slow core_clk  7729   10  2.376  2.584  2.853  0.477  2.853  0.152   8-20  ok
   shift fast core_clk  7729   10  0.965  1.110  1.249  0.284  1.249  0.068   8-20  ok
   CLOCK REPORT PASS

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  crossings    15 of 15 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  routing      5 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   HOLD SHARE PASS    (480 hold buffers, 0.69% of 1,142,921 um2)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23 (599ef49)
     - This run (eebce15)
   * - Setup, func, slow / typical / fast (ns)
     - +0.057 / +3.328 / +4.150
     - +0.067 / +3.350 / +4.150
   * - Hold, fast, func / shift (ns)
     - +0.029 / +0.029
     - +0.027 / +0.025
   * - Skew, slow, func / shift (ns)
     - 0.573 / 0.600
     - 0.447 / 0.477
   * - Skew, fast, func / shift (ns)
     - 0.254 / 0.319
     - 0.233 / 0.284
   * - Insertion, slow (ns)
     - 2.945
     - 2.853
   * - Largest clock-pin slew, slow, shift (ns)
     - 0.145
     - 0.152
   * - Power (mW), clock network (mW)
     - 40.13, 17.39
     - 40.13, 17.40
   * - Standard-cell area (um2), placed cells
     - 1,151,246, 75,858
     - 1,150,928, 75,846
   * - Hold buffers
     - 488, 0.70%
     - 480, 0.69%
   * - Wire length (um)
     - 4,426,249
     - 4,424,635

The front-end branch moves by as much in ``func`` mode, where it runs on
``fe_clk`` (122.07 ns). The front-end input hold stayed at 4.01 ns, the
worst ``fe_clk`` hold at 0.06 ns at fast, and the port registers lie at
2.651 to 2.857 ns against the branch's mean of 2.729 ns. Those figures come
from probes in OpenSTA on the ECO database, and sign-off's slack and clocks
groups passed on the final database.

Not checked
-----------

- The GDS, fill, drc, lvs, the strict antenna deck, the density deck, the
  views, the scan shift simulation and the four-state reset simulation were
  not run on this database, nor the sign-off groups that judge the RTL and
  the synthesized netlist, which this change does not touch.
- The cause of trial 1's detours was not isolated: trial 2 changed both the
  track adjustment and the order of the lifts. ``net32189`` had the same
  change in both and routed short only with the adjustment released.
- A release run of eebce15 is the next step.
