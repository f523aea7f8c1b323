First synthesis and outline of release 2.0
==========================================

This run took release 2.0's first complete RTL, with 132 bank gates added to
the three unit gates of release 1.0, through the bench, coverage, mutants, the
four-state reset simulation, synthesis, the floorplan and placement. The flow
files were release 1.0's. It ran on commit 56ef28e (the RTL of 27ba738).

Function
--------

The twelve runs of the locked bench passed on the new RTL, bit-exact against
the unchanged cases, with ``FIGURE estimate_cycles 1631136`` as before.
The timing bench (``jialing_timing_tb``, run ``test=full_lists``) measured
the two bounds that every derivative keeps:

.. code-block:: text

   FIGURE tracker_cycles 9175
   FIGURE swap_cycles 3482
   FIGURE swap_block_start_cycles 3478
   BENCH PASS

Release 1.1's RTL gave 8,415 and 3,482 in the same bench. The tracker now
reads each path's two list words again instead of keeping copies, which costs
about 8 cycles a path.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench,coverage``
     - PASS; 12 of 12 runs, 70 s for the runs together (over the 40 s aim)
   * - Coverage
     - 99.2% of lines and 98.0% of branches by the locked bench alone
   * - ``signoff run --only mutants``
     - PASS; 27 of 30 (90%) and 15 of 20 in control logic (75%), against
       27 of 30 and 17 of 20 on release 1.1
   * - ``make reset-x``
     - PASS; 435 control signals known after reset, among them the enable of
       every one of the 135 gates

The eight survivors are listed by the mutant check. Five are in control
logic: an enable of a lane's multiplier stuck at 1, the tracker's retire index
condition inverted, a path-list grant stuck at 1 in the tracker's write-back,
and two stuck conditions of the equalizer's output shift. An added bench
(``jialing_mode_tb``, runs ``test=capture_spi`` and ``test=retired_path``)
then caught two of them, the SPI clock multiplexer's test input and the
equalizer's early ``soft_done``, and the mutant check on commit 307a49d gave
28 of 30 and 16 of 20. Of the six left, five change nothing at the pins and
one changes only ``EST_CYCLES``, by one cycle for each write-back that an SPI
yield refuses, which the specification leaves open. ``doc/verification.rst``
gives the reasoning for each.

Cells
-----

``make synth`` at ``LANES`` = 4, counted as ``runs/synth_cells.rst`` counts
(logic cells without synthesis buffers):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Release 2.0
     - Flip-flops
   * - ``u_mp_est``
     - 22,905
     - 20,399
     - 2,213 to 2,207
   * - ``u_tracker``
     - 20,391
     - 18,052
     - 2,703 to 2,511
   * - ``u_plist_ctrl``
     - 10,578
     - 9,939
     - 1,149
   * - ``u_hist_ctrl``
     - 4,120
     - 3,902
     - 817
   * - ``u_fe_fifo``
     - 2,676
     - 1,541
     - 568
   * - ``u_cfg_regs``
     - 1,887
     - 1,407
     - 260
   * - ``u_out_tx``, ``u_fe_rx``, ``u_spi_slave``
     - 829
     - 526
     - 207
   * - Nine units
     - 63,386
     - 55,766
     - 7,927 to 7,729
   * - Chip, with the core's own cells
     - 63,440
     - 55,820
     -
   * - Synthesis buffers
     - 4,839
     - 3,834
     -
   * - Cell area (um2)
     - 879,360
     - 809,289
     -

The logic falls by 7,620 cells (12%), more than the inventory's estimate of
4,000 to 6,800, which counted only the enable multiplexer cells. The estimator drops 6 flip-flops that are
constant at 4 lanes and the tracker 192 path-list copies. The target of
60,000 is met. A lane costs about 3,100 cells and the rest of the chip about
43,500, so every lane count from 4 to 16 stays above 31,000 and ``LANES``
stays at 4.

Outline
-------

The floorplan stage sizes the core from the cell area with scan flip-flops
and tie cells, the macro area and 54% utilization, at the die width of 2,710
um that the south pads set:

.. code-block:: text

   Cells 1044423 um2, macros 1387180 um2, core 1990.00 x 2264.22 um, die 2710 x 2988 um   (release 1.0)
   Cells 970065 um2, macros 1387180 um2, core 1990.00 x 2196.18 um, die 2710 x 2920 um    (release 2.0)

The die is (0, 0) to (2,710.00, 2,920.00) um, 7,913,200 um2 (release 1.0:
8,097,480 um2), and the core (360.00, 362.88) to (2,349.60, 2,559.06) um.
The macro stack is placed by query from the ``core_clk`` pad, so the lower
pin channel still faces it.

Placement
---------

Placement with release 1.0's flow settings gave:

.. code-block:: text

   WNS 0.007 ns, TNS 0.000 ns at the slow corner, hold -0.196 ns at the fast corner, 80290 cells, 2528746 um2   (release 1.0)
   WNS -0.058 ns, TNS -0.060 ns at the slow corner, hold -0.286 ns at the fast corner, 71292 cells, 2445313 um2  (release 2.0)

Clocks are ideal at placement, with 5% OCV and 0.25 ns of uncertainty, so
-0.058 ns is within 1% of the period. The worst path is the new one that the
tracker's dropped tap copy made: from the path list's read register
(``u_plist_ctrl/u_plist_0/rdata``, at the foot of the west column) through the
lag subtraction and the decided-symbol buffer's 512-to-1 select to
``u_mf_eq/tap_symbol``, 7.90 ns of arrival. Its endpoint is behind two
cascaded gates, so the clock tree gives it a later capture edge than its
launch. Hold is not repaired before the tree.

Not run here: the clock tree, routing and every later stage, the gate-level
simulation, equivalence and power.
