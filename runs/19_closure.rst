Closure of release 2.0
======================

This run rebuilt release 2.0's clock tree from run ``17``'s scan database
with the tree and global-route stages changed for run ``18``'s misses, and
took it through detailed routing into the routed-chip ECO. The tree was
judged at global route with the own clock report before routing started.
The flow files are those of commit 85a4fb3, and the run used 8 threads. It
decided the flow of the release run (run ``20``, commit 4ce727c), whose tree
and global route came out with the same figures.

Causes and fixes
----------------

Run ``18`` left five misses, each traced to the tree:

- The delay stages were ``sg13g2_buf_16`` cells, 564 of them, which took
  10.17 mW of the workload's power. They are now ``sg13g2_buf_2``. A stage
  stacked on one spot before legalization reads 0.11 ns at the slow corner,
  but 0.13 to 0.17 ns once legalized and globally routed, so the first
  trial of this run put the capture branches 0.9 ns late. The branches are
  now measured legalized and counted at 0.14 ns a stage.
- The tree builder gave every bank gate's output an H-tree of
  ``sg13g2_buf_16`` (1.04 ns from the gate to the flops of a 67-flop bank),
  whose first buffer drove 16 loads in 17 banks and whose every level kept
  the double spacing. The tree stage now builds each bank's tree itself, a
  buffer beside the gate and leaves of at most 8 sinks cut by location.
- The bank gates then still ended about 0.45 ns after the flops beside
  them, and delaying those flops put the whole core tree 0.7 ns later (core
  flops 3.670 to 3.898 ns in the first trial). Each bank gate now climbs its
  parent's tree towards the arrival of the flops beside it, and the branches
  are measured after the free flops get their own driver, which removed three
  needless stages from every branch. The capture branches share a root
  buffer, so the pad drives 7 loads and the level of root buffers is gone.
- The front-end tree was judged by its 34 free flops, not by the 596 flops
  behind its nine bank gates, and so ended 1.36 ns late in shift mode. Each
  mux branch is now judged by every flop below the mux, and the mux nets
  count as parents in the bank balancing.
- One flop of the front end hung 460 um from its leaf (0.41 ns of clock
  slew at slow in the second trial). Flops more than 250 um from their leaf
  now get a buffer beside them.

Placement estimates still missed the long wires of the gates that climbed
their trees: in the second trial the lanes' banks spread over 0.6 ns at
global route, and the own clock report read 0.618 ns of skew in function and
0.764 ns in shift. The global-route stage now balances, in shift mode on
global-route parasitics, each mux branch at its driver and each bank more
than 0.15 ns from the core flops' mean at its gate's clock pin.

Clock tree and global route
---------------------------

.. code-block:: text

   3 unit gates and 132 bank gates
   132 bank trees rebuilt: 4171 sinks, 1225 tree builder buffers replaced by 729
   59 far flops moved to 39 buffers beside them
   core_clk_core: 18 of 75 bank gates moved up 21 tree levels in all
   u_core/u_tracker/dp_clk: 14 of 31 bank gates moved up 21 tree levels in all
   115 delay stages for the bank gates
   7 loads of the clock pad shared in 0 levels of root buffers
   0 gated tree nets set to the default rule, 39 clock nets keep double spacing
   WNS -0.079 ns, TNS -0.079 ns at the slow corner, hold 0.050 ns at the fast corner; core flops 2.669 to 2.897 ns (mean 2.756), SRAM pins mean 1.799 ns
   Round 1: core flops at 2.863 ns in shift mode, delay stages moved: fe_test_clk -1, spi_test_clk +0
   Flops below u_core/u_fe_clk_mux/u_cell: 2.885 ns against the core flops' 2.884 ns
   WNS -0.043 ns, TNS -0.088 ns at the slow corner, hold 0.002 ns at the fast corner, 0 congested edges

The own clock report on the global routes (``make clock-report
CHECK_STAGE=9_groute``, global-route parasitics):

.. code-block:: text

   mode  corner clock    flops sram    min   mean    max   skew insert   slew buffers  result
   func  slow core_clk  7051   10  2.577  2.746  3.120  0.543  3.120  0.115  10-20  ok
   func  fast core_clk  7051   10  1.110  1.238  1.382  0.272  1.382  0.052  10-20  ok
   shift slow core_clk  7729   10  2.534  2.747  3.120  0.586  3.120  0.139   7-20  ok
   shift fast core_clk  7729   10  0.984  1.231  1.382  0.398  1.382  0.061   7-20  ok

.. list-table:: Tree against run 18
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
   * - Delay stages
     - 564 ``sg13g2_buf_16``
     - 235 ``sg13g2_buf_2``, 8 ``sg13g2_buf_16`` (SRAM branches at global route)
   * - Clock nets with double spacing
     - 318
     - 39
   * - Free core flops after the tree, placement estimates
     - 2.939 to 3.168 ns
     - 2.669 to 2.897 ns
   * - Worst slack at global route
     - -0.223 ns (-0.042 ns functional)
     - -0.043 ns
   * - Hold at global route
     - +0.040 ns
     - +0.002 ns

Detailed routing
----------------

The router's first run went from 53,804 markers in its first pass to none in
its ninth. The antenna check then found 90 nets, one round of repair added
119 diodes, and the second run went from 2,713 markers to none:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 53804.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 90 antenna violations.
   [INFO GRT-0015] Inserted 119 diodes.
   [INFO DRT-0199]   Number of violations = 2713.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 4423880 um.

Run ``18`` ended its routing at 264 markers, and release 1.1's wires were
4,751,445 um long.

Bank tree nets named like their buffers
---------------------------------------

The ECO stage extracted the routed chip at -0.652 ns of setup slack, against
-0.043 ns at global route, and its log held over 1,000 warnings of this
kind:

.. code-block:: text

   [WARNING STA-1652] .../10_route_slow.spef line 151413, pin u_core/u_plist_ctrl/gclk_channel_leaf_0:69 not found.

The tree stage had given each new net of a bank tree the name of the buffer
that drives it. A SPEF node ``NAME:N`` of such a net reads as pin ``N`` of
that buffer, so the reader dropped those nodes and the clock arrivals of the
banks were computed on broken parasitics. The stage was stopped there. The
nets now end in ``_clk``, and the tree stage stops if any net has the name of
an instance. The check, run alone on this run's tree database, stops with
729 such nets:

.. code-block:: text

   Error: clash.tcl, 11 729 nets have the names of instances

Not checked
-----------

This run's ECO and final stage were stopped, so it has no routed figures
beyond the router's. The release run carries them.
