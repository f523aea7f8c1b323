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
     - 20399
     - 2207
     - 273050
     - 1207
   * - u_tracker
     - 18052
     - 2511
     - 261149
     - 1274
   * - u_plist_ctrl
     - 9939
     - 1149
     - 132459
     - 742
   * - u_hist_ctrl
     - 3902
     - 817
     - 69153
     - 406
   * - u_fe_fifo
     - 1541
     - 568
     - 36701
     - 101
   * - u_cfg_regs
     - 1407
     - 260
     - 22842
     - 92
   * - u_out_tx
     - 264
     - 85
     - 5916
     - 8
   * - u_spi_slave
     - 146
     - 48
     - 3136
     - 4
   * - u_fe_rx
     - 116
     - 74
     - 3984
     - 0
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
     - 55820
     - 7729
     - 809289
     - 3834
