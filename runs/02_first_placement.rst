Placement of the full-size netlist
==================================

The flow ran from ORFS synthesis through detailed placement on the whole chip:
pad ring, floorplan at 54% utilization, the two macro columns, the power grid,
scan flop replacement, global placement, ``repair_design``, detailed
placement and ``repair_timing``. Timing is at the slow corner with ideal
clocks, 5% derates and 0.25 ns of setup uncertainty. The bar of this stage is
a WNS no worse than -0.42 ns (5% of 8.47 ns).

At eight lanes
--------------

The first placement at ``LANES`` = 8 missed by 1.22 ns. Its worst endpoints
were bits of the list write data register of ``plist_ctrl``, fed by the
handover's phase sum. Between that run and the last one at eight lanes the
RTL of the memory control was still being finished, and the flow came to fix
the SRAM capture flip-flops under their read data pins, which took the worst
read path from 0.45 to 1.14 ns of slack. Which change removed the 1.22 ns was
not isolated. The last run at eight lanes ended at -0.016 ns with 96,349
cells.

At four lanes
-------------

``LANES`` became 4 after the first synthesis (see :doc:`01_first_synthesis`).
The first run at four lanes, on commit 0e27825, ended at -0.358 ns with a
single failing endpoint:

.. code-block:: text

   Startpoint: u_core/u_fe_fifo/rd_binary[2]
   Endpoint:   u_core/u_mp_est/u_taps/best_found
      1.504 v u_core/u_fe_fifo/_3280_/Y      FIFO read multiplexer
      3.042 ^ u_core/u_fe_fifo/_3288_/Y
      4.835 v u_core/u_hist_ctrl/_3514_/Y    pair check, front-end grant
      5.506 ^ u_core/u_hist_ctrl/_3549_/Y    estimator grant
      8.194 ^ u_core/u_mp_est/u_taps/best_found/D
     -0.358   slack (VIOLATED)

The estimator's grant waited for the front-end write grant, which waited for
the pair number of the word at the FIFO head, read through the FIFO's
eight-way multiplexer. ``hist_ctrl`` now blocks the tracker and the estimator
on a macro whenever a word stands at the FIFO head, whether it is then
written or dropped. That costs them one cycle per dropped word and takes the
FIFO data out of their grant. The run on commit ffe696b ended at -0.011 ns, and CI on a clean clone of
commit 99abaa1 gave the same figures.
Its worst path is now the estimator's read of the decided-symbol buffer
(address, 512-way multiplexer in ``dec_buf``, symbol shift register), 7.84 ns
of 7.83 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0e27825
     - ffe696b
   * - WNS (ns)
     - -0.358
     - -0.011
   * - TNS (ns)
     - -0.358
     - -0.011
   * - Cells after placement
     - 78,608
     - 78,230
   * - Cell area at the floorplan (mm2)
     - 1.047
     - 1.044
   * - Core (um)
     - 1,990 x 2,268
     - 1,990 x 2,264
   * - Die (um)
     - 2,710 x 2,991
     - 2,710 x 2,988
   * - Utilization at the floorplan
     - 53.9%
     - 54.0%
   * - Synthesis to placement, 6 threads
     - 7 min 13 s
     - 6 min 58 s

Global routing then showed that no signal layer crosses a macro north to
south, so logic placed in one pin channel but talking to another detoured
around the column: a five-iteration global route on the netlist of ffe696b
had 1,415 overflow, 945 of it outside the core. The macros stage now caps
each pin channel at 30% density during global placement and lifts the cap
before legalization. On the same netlist the overflow fell to 240, all on
five ``hist_ctrl`` nets that run around the east column. CI on a clean clone
of commit c58520d then placed the design at -0.034 ns (TNS -0.073 ns,
78,326 cells), with the estimator's history sample register as the worst
endpoint: the read-return select ``est_tag_macro`` of ``hist_ctrl`` fans out
through a chain of buffers to the 64-bit gather multiplexer. A copy of that
select per pin channel would remove the chain.

The floorplan check passed on every run (utilization, column order and
orientation, the ``core_clk`` pad facing a gap, keep-outs, pads on their
sides, 7,927 scan flops connected, routing layers). Detailed routing and DRC
were not run: the clock tree is not built yet, so the hold figure of
-0.23 ns at the fast corner is that of ideal clocks with no hold repair.
