First full pass of release 2.0
==============================

This run continued run ``17``'s database through detailed routing, the
routed-chip ECO and the final stage, on the same commit (da97e7a) and at 8
threads. It is the first routed release 2.0 chip and decided the work of the
closure run.

Detailed routing
----------------

The router's first pass left 61,843 markers (release 1.0: 60,760) and its
tenth 166. The antenna check on the real wires then found 107 violations,
one round of repair added diodes, and the router's second run of ten passes
ended at 264 markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 166.
   [INFO GRT-0012] Found 107 antenna violations.
   [INFO DRT-0199]   Number of violations = 264.
   Total wire length = 4517716 um.

Routed-chip ECO
---------------

.. code-block:: text

   Extracted: setup -0.120 ns at the slow corner, hold -0.077 ns at the fast corner
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 60 hold buffers.
   Extracted: setup -0.132 ns at the slow corner, hold 0.025 ns at the fast corner
   [INFO ANT-0001] Found 0 pin violations.

The repair on the extracted wires sized 11 cells and swapped 8 pins on the
worst paths, in the lanes' multiplier operands, which left -0.091 ns before
the ECO's reroute and -0.132 ns after it. Hold was repaired at 60 endpoints.
The reroute cleared the antennas but kept 184 markers.

Router markers
--------------

The markers that the ECO left lie in the spine between the macro columns,
at x 1,150 to 1,400 um and y 1,350 to 2,050 um, on Metal2 and Metal3, 77
spacing markers and 23 shorts in the ECO's report. Most have a gated clock
net on one side: the roots of the bank gates' subtrees
(``clknet_0_u_core/u_mp_est/gclk_winner``,
``clknet_0_u_core/u_mp_est/u_lane[0]/u_cmac/gclk_mul_sum``,
``clknet_1_0_0_u_core/u_fe_fifo/g_word[1].gclk_word``) beside estimator
and history-control signal nets. The tree builder gives each tree root a
non-default rule of double spacing, and with 135 gates the chip now has many
more roots, most of them in the spine, which was already the most crowded
region. The tree database holds 318 clock nets under such a rule (release
1.0's held 33). The fix for the closure run is to keep the double spacing on the
pad's own tree and route the bank gates' subtrees under the default rule.

Final stage
-----------

The final stage rerouted the wires of 729 nets within 15 um of the ECO's 184
markers. Its router ended that round at 72 markers, the antenna check found
8 violations on the new wires, and the next round stood at 77 markers after
ten passes:

.. code-block:: text

   Final: 184 router markers, wires of 729 nets within 15 um rerouted
   [INFO DRT-0199]   Number of violations = 72.
   [INFO GRT-0012] Found 8 antenna violations.
   [INFO DRT-0199]   Number of violations = 77.

The markers stayed in the spine beside the gated subtrees' double-spaced
roots, so the stage was stopped there, before it wrote ``final.odb``. The
closure run builds the tree again without that rule on the gated subtrees.

Sign-off on the ECO database
----------------------------

The sign-off command judged the ECO's database, with ``-D layout=11_eco``
and the groups that read the layout and its extraction:

.. code-block:: text

   signoff run signoff/jialing_chip.toml -D layout=11_eco --only placement,macros,grid,antenna,power,ir,corners,parasitics,slack,clocks,electrical,goals -j 4 --out build/signoff/eco_pass
   FAIL  slack        41 of 42 items passed, 198 s
           fail setup/func/slow_1p08V_125C: -0.13187 ns (at least 0), u_core/u_mp_est/u_lane[2]/u_cmac/carry_i$_SDFF_PP0_/Q to u_core/u_mp_est/u_lane[2]/u_cmac/op_b[3]$_DFF_P_/D; 1 of 16853 endpoints miss, by 0.1319 ns in all
   FAIL  clocks       13 of 16 items passed, 261 s
           fail slew/func/typ_1p20V_25C: 256.4 ps (at most 150), u_core/u_fe_rx/byte_count[0]$_DFF_PN0_/CLK; 5 of 7731 pins over
           fail port_skew/shift/slow_1p08V_125C/core_clk: 1.3565 ns (at most 1.2), u_core/u_fe_rx/byte_count[0]$_DFF_PN0_/CLK at 4.321, mean 2.964; 20 of 7729 port registers over
   FAIL  electrical   13 of 19 items passed, 196 s
           fail fanout/func/slow_1p08V_125C: 17 pins over; worst clkbuf_0_u_core/u_cfg_regs/gclk_read_data/X 16 (at most 8), clkbuf_0_u_core/u_hist_ctrl/gclk_write_data/X 16 (at most 8)
   FAIL  goals        2 of 5 items passed, 0 s
           fail power_mw: 50.318 (at most 50)
   SIGNOFF FAIL jialing_chip (not signed off): 8 passed; failed: slack, clocks, electrical, goals

Placement, macros, grid, antenna, power, IR drop, corners and parasitics
passed. With the misses listed in ``signoff/pending``, a second run of the
power, slack, clocks, electrical and goals groups on the same database
(``build/signoff/eco_pass2``) gave slack, clocks and electrical as open and
the power goal as open, and failed goals only on the figures that such a run
does not measure. The goals ``bench_estimate_cycles`` and ``logic_cells`` have no
figure in a run without the bench and synthesis groups, and the die area
goals passed (7,913,200 um2). The own clock report and hold share on the same
database gave:

.. code-block:: text

   mode  corner clock    flops sram    min   mean    max   skew insert   slew buffers  result
   func  slow core_clk  7051   10  2.687  2.882  3.277  0.590  3.277  0.122  14-25  ok
   func  fast core_clk  7051   10  1.175  1.277  1.423  0.248  1.423  0.067  14-25  ok
   shift slow core_clk  7729   10  2.687  2.964  4.321  1.634  4.321  0.313  14-25  FAIL
   shift fast core_clk  7729   10  1.175  1.306  1.845  0.670  1.845  0.215  14-25  FAIL
   hold share: Hold buffers: 724 cells, 11822.6 um2 of 1201818.6 um2 standard-cell area, 0.98% (limit 8.0%)

Power
-----

.. list-table::
   :header-rows: 1

   * - Part (mW, typical corner, workload)
     - Release 1.1 (run ``14``)
     - Release 2.0 (this run)
   * - Clock network
     - 28.45
     - 27.53
   * - Flip-flops
     - 22.40
     - 12.24
   * - Combinational
     - 4.01
     - 3.99
   * - SRAMs
     - 5.59
     - 5.61
   * - Pads
     - 0.95
     - 0.95
   * - Total
     - 61.39
     - 50.32

The flip-flops saved 10.2 mW, as the inventory expected (11.1 mW), but the
clock network saved only 0.9 mW of the 7.4 mW expected. Split by the
per-instance table of each run:

.. list-table::
   :header-rows: 1

   * - Clock cells
     - Release 1.1
     - Release 2.0
   * - Tree buffers
     - 1,340 cells, 18.98 mW
     - 1,912 cells, 11.39 mW
   * - Delay stages (``sg13g2_buf_16``)
     - 347 cells, 3.84 mW
     - 564 cells, 10.17 mW
   * - Clock gates
     - 3 cells, 0.01 mW
     - 133 cells, 0.21 mW

The tree buffers saved the 7.6 mW that the inventory estimated for the leaf
buffers, and the delay stages that the tree stage adds to balance the bank
gates against the flops beside them took 6.3 mW of it back: they are
``sg13g2_buf_16`` cells at the clock pins of the bank gates, above the gates,
so they switch in every cycle. The fix for the closure run is to build those
stages from small delay cells, and to take a bank gate's delay out of the
tree above it rather than delaying its neighbours.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Fix for the closure run
   * - Power 50.32 mW against 50
     - 564 delay stages of ``sg13g2_buf_16`` in the tree, 10.17 mW
     - small delay cells for the bank gates' stages
   * - Shift-mode skew 1.634 ns and insertion 4.321 ns at slow, port skew
       1.357 ns, clock slew 256 ps at five pins
     - the front-end tree, now with nine bank gates (``u_fe_rx/u_cg_bytes``
       and the FIFO words), spreads 1.22 ns in function; in shift, where
       ``clk_mux`` puts it on ``core_clk``, ``u_fe_rx/byte_count`` ends at
       4.321 ns, 1.36 ns after the mean, at a clock slew of 256 ps
     - balance the front-end tree with its bank gates in both modes, as the
       core tree is
   * - Fanout 16 at 17 tree buffers (limit 8)
     - the first buffer of some bank gates' subtrees
       (``clkbuf_0_u_core/u_cfg_regs/gclk_read_data``) drives 16 sinks
     - hold the gated subtrees to the cluster size of 8
   * - Setup -0.132 ns at one endpoint
     - ``u_lane[2]/u_cmac`` carry to multiplier operand, after the ECO's
       reroute
     - the ECO's repair on the rerouted wires
   * - 184 router markers after the ECO
     - the double spacing of the 135 bank-gate subtree roots in the spine
     - the double spacing on the pad's own tree only

Not run here: the GDS, the decks, the strict antenna deck, the views, the
routing check, the bench, gate-level simulation and equivalence groups, and
the full sign-off run on the final database.
