Release run of the mended RTL on the fixed outline
==================================================

This run builds release 2.0 with the RTL mends of 677e6c3, the derated
clock report and ECO balance of ae65655 and the fixed outline of 0470168,
from a clean clone of 0470168 with an empty build folder, at 14 threads,
with ``make -k -j4 signoff`` from 05:29 UTC. It routed the chip and then
crashed in the ECO's second clock balance round at 09:13 UTC, so it has no
final database, sign-off groups, own checks, GDS or decks.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
   * - Synthesis (55,558 logic cells), floorplan, pads, macros, power grid
     - 05:32
   * - Global placement, placement, scan stitching
     - 05:44
   * - Clock tree
     - 05:57
   * - Global routing
     - 06:13
   * - Detailed routing, with one antenna round
     - 08:04

The floorplan gives the outline of release 2.0 at 53.9% utilization, and
the SRAMs stand exactly where run ``26`` put them:

.. code-block:: text

   Cells 968095 um2, macros 1387180 um2, core 1990.00 x 2196.18 um, die 2710 x 2920 um, utilization 53.9%

Global routing ended with 0 congested edges, setup -0.018 ns at slow and
hold -0.067 ns at fast on its estimates. Detailed routing took the course
that run ``26`` was stopped in, and then converged:

.. code-block:: text

   Number of violations = 55452, 35685, 33909, 2621, 603, 388, 194, 127, 88, 70, 68
   Found 93 antenna violations.  Inserted 119 diodes.
   Number of violations = 3072, ..., 101

The 101 markers left are for the final stage's router rounds in new
sessions, as in runs ``20`` to ``25``. Wire length is 4,414,316 um.

ECO
---

.. code-block:: text

   Extracted: setup -1.357 ns at the slow corner, hold -0.125 ns at the fast corner
   Clock balance: common path ends at u_pad_core_clk/p2c, 0.176 ns nominal, credit 0.018 ns
   Clock balance: 7736 core_clk sinks in shift mode from 2.464 to 3.129 ns, mean 2.670 ns, skew 0.665 ns, derated 0.927 ns
   Clock balance: 26 sinks lifted, 164 subtrees delayed by 218 stages, band 2.860 to 3.080 ns
   Clock balance: predicted sinks from 2.832 to 3.080 ns, derated skew 0.527 ns

The extracted routed chip misses setup by 1.357 ns at slow, against
-0.535 ns on run ``25``'s routed chip, before the ECO's repair.

The ECO routed the first round's 218 stages and 26 lifts (two antenna
diodes rounds, 18 markers left) and saved ``11_eco_clock.odb``. The
incremental global route had sent seven changed clock nets out of their
way:

.. code-block:: text

   ECO: clock net u_core/fe_clk_int is routed up to 560 um outside its pins
   ECO: clock net net32134 is routed up to 275 um outside its pins
   ECO: clock net u_core/u_fe_rx/net32153 is routed up to 745 um outside its pins
   (and u_core/u_hist_ctrl/gclk_write_data_bank_clk, u_core/u_mp_est/gclk_winner_*,
   the front-end FIFO's gclk_word_middle_0 nets, 109 to 202 um)
   Extracted: setup -1.400 ns at the slow corner, hold -0.125 ns at the fast corner

``u_core/fe_clk_int`` has four pins within 275 x 598 um; its route from
the global-route stage crossed the SRAM column on Metal5, and the
incremental route went round the column's west end instead. The derated
clock report (``scripts/clock_report.tcl``) run on ``11_eco_clock.odb``
with its SPEF gives:

.. code-block:: text

   mode  corner clock    flops sram  early   mean   late   skew nominal insert  result
   func  slow core_clk  7048   10  2.607  3.041  3.585  0.962  0.670  3.585  FAIL
   func  slow fe_clk     630    0  3.238  3.872  4.124  0.707  0.520  4.124  no limit
   shift slow core_clk  7726   10  2.571  3.101  4.042  1.455  1.144  4.042  FAIL
   shift fast core_clk  7726   10  1.062  1.332  1.657  0.588  0.460  1.657  ok
   shift slow worst pair: late u_core/u_fe_fifo/g_word[3].word[65]$_DFF_P_/CLK,
              early u_core/u_spi_slave/read_shift[13]$_DFF_PN0_/CLK, parting at u_pad_core_clk/p2c

The latest func sinks sit below ``u_hist_ctrl/u_cg_write_data`` (3.34 to
3.59 ns) and ``u_mp_est/g_write_queue`` (3.32 to 3.42 ns), the latest shift
sinks in the front-end FIFO. The second balance round measured the same
spread (2.707 to 3.850 ns nominal), lifted 349 sinks and delayed 168
subtrees towards 3.850 ns, which would have put insertion near 4.04 ns
late, and the session then ended with signal 11 in the incremental global
route that followed, at 09:13 UTC, after the round had removed 40 buffers
while that route was open. ``make`` stopped at the ECO (exit 2, 09:14).

Not finished
------------

- The ECO's repair and skew rounds, the final stage, the own checks, the
  sign-off groups, the GDS, drc, lvs, the density and strict antenna decks
  and the views. Run 27 has no final database.
