Synthesis cell count
====================

Standard cells of ``jialing_chip`` per unit of ``u_core`` after synthesis at
``LANES`` = 4. Buffers that synthesis inserts are counted apart,
because the floorplan stage removes them. Area is in square micrometres.
The row ``u_core`` holds the logic of the core module itself.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area
     - Buffers
   * - u_mp_est
     - 22905
     - 2213
     - 295326
     - 1571
   * - u_tracker
     - 20391
     - 2703
     - 288818
     - 1542
   * - u_plist_ctrl
     - 10578
     - 1149
     - 137143
     - 854
   * - u_hist_ctrl
     - 4120
     - 817
     - 70146
     - 433
   * - u_fe_fifo
     - 2676
     - 568
     - 45515
     - 227
   * - u_cfg_regs
     - 1887
     - 260
     - 26040
     - 167
   * - u_out_tx
     - 414
     - 85
     - 6916
     - 26
   * - u_fe_rx
     - 243
     - 74
     - 5045
     - 12
   * - u_spi_slave
     - 172
     - 48
     - 3511
     - 7
   * - u_core
     - 17
     - 0
     - 134
     - 0
   * - u_fifo_wr_rst_sync
     - 7
     - 2
     - 145
     - 0
   * - u_dp_rst_sync
     - 7
     - 2
     - 145
     - 0
   * - u_fifo_rd_rst_sync
     - 7
     - 2
     - 145
     - 0
   * - u_fe_rst_sync
     - 7
     - 2
     - 145
     - 0
   * - u_core_rst_sync
     - 7
     - 2
     - 145
     - 0
   * - u_fe_clk_mux
     - 1
     - 0
     - 20
     - 0
   * - u_spi_clk_mux
     - 1
     - 0
     - 20
     - 0
   * - Total
     - 63440
     - 7927
     - 879360
     - 4839
