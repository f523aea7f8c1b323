ECO clock balance with kept clock routes, on run 27's routed database
=====================================================================

This run tries 297555a's ECO on run ``27``'s routed database
(``10_route.odb`` of 0470168): a clone of 297555a with a copy of run
``27``'s build folder, so that ``make eco`` ran the ECO stage alone (its
stamp changed with ``flow/eco.tcl`` and ``flow/clock_balance.tcl``), at 14
threads, from 14:29 UTC. A CI run shared the machine from 14:34 to 15:07.

What 297555a changes against run ``27``'s ECO:

- A changed clock net whose new global route leaves the box of its earlier
  route and its pins by more than a gcell keeps its earlier route, with an
  L-shaped branch to each pin off it.
- The balance band stays below the insertion limit less 0.10 ns.
- Buffers that a lift leaves without loads are removed after the
  incremental global route has ended, not while it is open.

First balance round
-------------------

The round made the same changes as run ``27``'s (26 lifts, 218 stages), and
21 changed clock nets kept their earlier route, among them:

.. code-block:: text

   ECO: clock net u_core/fe_clk_int keeps its earlier route, which the new one left by 554 um, with 2 branches
   ECO: clock net u_core/u_fe_rx/net32153 keeps its earlier route, which the new one left by 742 um, with 2 branches
   ECO: clock net net32141 keeps its earlier route, which the new one left by 396 um, with 2 branches
   ECO: clock net u_core/u_fe_fifo/g_word\[1\].gclk_word_bank_clk keeps its earlier route, which the new one left by 194 um, with 2 branches

The ECO's router converged (3 markers in its last round, five antenna
diodes added and routed), and the extracted chip gave:

.. code-block:: text

   Extracted: setup -1.395 ns at the slow corner, hold -0.079 ns at the fast corner
   Clock balance: 7736 core_clk sinks in shift mode from 2.707 to 3.071 ns, mean 2.883 ns, skew 0.364 ns, derated 0.637 ns

against 2.707 to 3.850 ns (1.454 ns derated) in run ``27``. The own clock
report (``scripts/clock_report.tcl``) on a copy of this database with its
SPEF, taken before the second round wrote over it:

.. code-block:: text

   mode  corner clock    flops sram  early   mean   late   skew nominal insert  result
   func  slow core_clk  7048   10  2.607  3.028  3.225  0.601  0.327  3.225  FAIL
   func  fast core_clk  7048   10  1.062  1.305  1.411  0.343  0.226  1.411  ok
   shift slow core_clk  7726   10  2.571  3.027  3.299  0.712  0.436  3.299  FAIL
   shift fast core_clk  7726   10  1.042  1.298  1.411  0.363  0.248  1.411  ok
   func  slow worst pair: late u_core/u_hist_ctrl/mem_wdata[9]$_DFF_PN0_/CLK,
              early u_core/u_tracker/u_fetch/g_sample[0].held_sample[27]$_DFF_P_/CLK
   shift slow worst pair: late scan_lockup_0_33/GATE_N,
              early u_core/u_spi_slave/read_shift[13]$_DFF_PN0_/CLK

Insertion meets 3.5 ns in both modes (3.299 ns late at most). Skew misses
0.6 ns by 0.001 ns in ``func`` and by 0.112 ns in ``shift``. The latest
``shift`` sink is a scan lockup latch, which the clock report counts and
the ECO's balance does not, since the balance takes only scan flops and
SRAMs as sinks; the earliest is an SPI flop below the SPI clock mux.

Second balance round
--------------------

.. code-block:: text

   Clock balance: 0 sinks lifted, 48 subtrees delayed by 49 stages, band 2.851 to 3.071 ns
   Clock balance: predicted sinks from 2.755 to 3.071 ns, derated skew 0.592 ns

The round was routing its changes at 15:35 UTC, when this record was
written. The run stopped with the session at 16:12 UTC, in the second
round's pin access, so its result, the repair (setup -1.395 ns before it),
the skew rounds, the final stage, sign-off and the decks were never made.
The ECO was run again with the lockup latches counted as sinks in run
``30``.
