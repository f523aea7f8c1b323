Clock balance in the ECO
========================

Run ``20`` missed setup by 0.116 ns and the own skew limit by 0.119 ns on
the routed chip, although the tree and global-route stages had balanced the
tree within 0.55 ns on their estimates. This run added a clock balance on the
extracted wires to the routed-chip ECO (``flow/clock_balance.tcl``, commit
fdc2722) and tried it on run ``20``'s routed database (``10_route.odb`` of
4ce727c) in a scratch folder at 8 threads. Synthesis through detailed routing
were not run again.

Causes
------

The extracted sinks of run ``20`` (own clock report, ``func`` at slow) ran
from 2.282 to 3.001 ns around a mean of 2.526 ns. Both ends were few:

- 534 flops hang directly below the tracker's unit gate and ended from 2.282
  to 2.386 ns, and the tracker's banks followed from 2.286 ns. Outside the
  tracker no subtree began before 2.352 ns.
- Three flops ended after 2.85 ns (``u_mp_est/record_exponent[0]`` at
  2.971 ns and the lane 1 ``mul_sum`` bits 29 and 32 at 2.979 and
  3.001 ns). Each hangs behind a repeater that the design repair of
  placement had put on its bank's gated net (``wire32214``,
  ``wire32215``), and then behind a buffer of its own.

The setup miss came from local skew, not from the spread. The 64 capture
flops of ``u_hist_b0_p1`` sit on their capture branch at about 2.70 ns, and
their paths into ``u_mp_est/u_taps`` (``best_found``, ``best_metric``,
``best_lag``) end on flops at 2.47 ns. The ECO's resizing took the chip from
-0.535 to -0.120 ns. Its own timer then saw every endpoint met, so it stopped.

.. code-block:: text

   Startpoint: u_core/u_hist_ctrl/u_hist_b0_p1/rdata[29]$_DFF_P_
   Endpoint: u_core/u_mp_est/u_taps/best_found$_DFFE_PN0P_
      2.814 ^ u_core/u_hist_ctrl/u_hist_b0_p1/rdata[29]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     10.341   data arrival time
     10.817 ^ u_core/u_mp_est/u_taps/best_found$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
     10.221   data required time
     -0.120   slack (VIOLATED)

Fixes
-----

The ECO now balances the tree before its repair (see ``doc/physical.rst``).
It lifts every sink that ends more than 0.30 ns after the mean over the
buffer that feeds its chain of single-load buffers, and delays each subtree
whose earliest flop lies more than 0.45 ns before the latest. After the
repair, the chip is extracted, and each flop within 0.05 ns of missing
setup gets ``sg13g2_buf_2`` stages at its leaf, one at a time, as long as its
launched paths and its hold slack can afford them.

.. code-block:: text

   Clock balance: 7051 core_clk flops from 2.283 to 2.999 ns, mean 2.526 ns, skew 0.716 ns
   Clock balance: u_core/u_hist_ctrl/gclk_write_data_leaf_2 removed, since it drives nothing
   Clock balance: clkbuf_2_2_0_core_clk_core from 2.353 to 2.673 ns, 1 stages
   Clock balance: u_core/u_tracker/dp_clk_tap_root from 2.283 to 2.533 ns, 1 stages
   Clock balance: 10 sinks lifted, 2 subtrees delayed by 2 stages, band 2.375 to 2.825 ns
   Clock skew: clkbuf_leaf_102_core_clk_core_regs gets 2 stages for u_core/u_mp_est/u_taps/best_found$_DFFE_PN0P_, -0.120 to 0.102 ns, 8 flops
   Clock skew: u_core/u_mp_est/u_taps/gclk_best_leaf_0_split gets 1 stages for u_core/u_mp_est/u_taps/best_lag\[1\]$_DFFE_PN0P_, 0.027 to 0.140 ns, 7 flops
   Clock skew: 26 flops within half the margin, 6 moved

Seven of the lifted sinks are the ``mem_wdata`` flops of one history leaf,
which then drove nothing and was removed. The skew step moved the leaf of
``best_found`` and the five leaves of the ``u_cg_best`` bank by two stages
each and one more leaf by one stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (slow setup, fast hold, extracted)
     - Run ``20``'s ECO
     - This run
   * - Routed
     - -0.535 / +0.006 ns
     - -0.535 / +0.006 ns
   * - After the clock balance
     - 
     - -0.539 / +0.006 ns
   * - After the repair
     - -0.116 / +0.004 ns
     - -0.120 / +0.006 ns
   * - After the skew step
     - 
     - +0.088 / +0.005 ns
   * - Own clock report, core_clk skew at slow (func / shift)
     - 0.719 / 0.719 ns (final database)
     - 0.514 / 0.559 ns
   * - Insertion at slow
     - 3.001 ns
     - 2.879 ns (func), 2.900 ns (shift)
   * - Skew at fast (func / shift)
     - 0.269 / 0.300 ns
     - 0.242 / 0.311 ns

The clock report was run on the ECO database with its own SPEF, not on a
final database, so the final stage's router rounds were not part of it. The
skew in ``shift`` mode is set by the front-end branch below its clock mux
(``u_fe_rx`` byte counter at 2.900 ns, ``u_fe_fifo`` word 3 at 2.342 ns),
which the balance leaves alone, so only 0.04 ns remain to the limit there.
The repair's slew round, the final stage, the sign-off groups and the decks
were not run on this trial. The release run (run ``22``) judges them.
