First synthesis and the lane count
==================================

The first synthesis of the whole chip ran at ``LANES`` = 8 on the RTL of
commit 97600da with the flow of ``flow/config.mk`` (ORFS synthesis,
hierarchical, ``ABC_AREA`` = 1). A single ``corr_lane`` with its ``cmac``,
synthesized alone against the slow library, came to 2,880 cells and
40,603 um2, against 1,500 cells in the plan's budget.

The lane count is the sizing parameter. Between the runs at 8 and 4 lanes the
estimator shrank by 15,087 cells, so a lane costs about 3,770 cells in the
chip, and the rest of the chip is about 48,600 cells. No lane count reaches
the 31,000-cell estimate, and 4, the smallest allowed, comes nearest.
``LANES`` is therefore 4. A full estimate then takes 1,631,085 cycles in the
estimator's unit runs and 1,631,136 in the ``workload`` run of the testbench,
under the goal of 1,800,000 and the 1,850,000 cycles of the
bank window at the top rate.

.. list-table:: Cells per unit (standard cells without the synthesis buffers, which the floorplan removes)
   :header-rows: 1

   * - Unit
     - LANES = 8
     - LANES = 4
     - Flip-flops at 4
     - Area at 4 (um2)
   * - ``u_mp_est``
     - 37,988
     - 22,901
     - 2,213
     - 295,121
   * - ``u_tracker``
     - 20,377
     - 20,380
     - 2,703
     - 288,880
   * - ``u_plist_ctrl``
     - 10,779
     - 10,889
     - 1,149
     - 139,721
   * - ``u_hist_ctrl``
     - 4,141
     - 4,141
     - 817
     - 70,376
   * - ``u_fe_fifo``
     - 2,676
     - 2,676
     - 568
     - 45,515
   * - ``u_cfg_regs``
     - 1,887
     - 1,887
     - 260
     - 26,040
   * - ``u_out_tx``, ``u_fe_rx``, ``u_spi_slave``
     - 829
     - 829
     - 207
     - 15,472
   * - resets, clock muxes, core glue
     - 54
     - 54
     - 10
     - 894
   * - Total
     - 78,731
     - 63,757
     - 7,927
     - 882,025

The units that outgrew the plan are the estimator (lanes of 3,770 cells, tap
products and selection), the tracker (20,380 cells against 6,000, with its
two-pass datapath and the 512-entry decided-symbol buffer with two read
ports), and the path-list control (10,889 cells against about 3,000 for all
memory control, with two CORDIC units and a twelve-way parallel match search
that keep the handover under 4,000 cycles). Each serves the function as
specified. Synthesis also adds one tie cell per flip-flop without a reset,
because every scan flop of the kit has a reset pin.

The synthesized netlist is within the specification's size bar: the locked
plan of 62,000 cells allows 93,000. The figures at 4 lanes are from the
synthesis of ``make place`` on the RTL of commit c6782ef with ``LANES`` = 4.
After the grant change in ``hist_ctrl`` and the path-list control's last
revision, CI on commit c58520d counted 63,440 cells (``u_plist_ctrl``
10,578, ``u_hist_ctrl`` 4,120, the rest within 11 cells of the table).
