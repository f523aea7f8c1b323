// Jialing-DFE core

module jialing_core #(
    parameter int LANES = 8
) (
    input  logic       core_clk,
    input  logic       fe_clk,
    input  logic       spi_sck,
    input  logic       rst_n,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic [3:0] scan_in,
    output logic [3:0] scan_out,
    input  logic       fe_frame,
    input  logic       fe_valid,
    input  logic [7:0] fe_data,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       out_clk,
    output logic [7:0] out_data,
    output logic       out_valid,
    output logic       irq
);

    // clocks and resets
    logic        fe_clk_int;
    logic        spi_clk_int;
    logic        core_srst;
    logic        fe_srst;
    logic        core_soft;
    logic        fe_soft;
    logic        core_rst_n;
    logic        dp_rst_n;
    logic        fifo_rd_rst_n;
    logic        fifo_wr_rst_n;
    logic        fe_rst_n;
    logic        spi_rst_n;

    // front end
    logic        fe_wr_en;
    logic [66:0] fe_wr_data;
    logic        fe_wr_full;
    logic        fe_overflow_toggle;
    logic        fifo_pop;
    logic [66:0] fifo_data;
    logic        fifo_empty;

    // sequencing
    logic        train_req;
    logic        training_start;
    logic        sym_start;
    logic [23:0] sym_m;
    logic [8:0]  sym_n;
    logic        sym_bank;
    logic        trk_busy;
    logic        est_start;
    logic        est_bank;
    logic [23:0] est_m0;
    logic        est_busy;
    logic        est_done;
    logic        est_abort;
    logic [31:0] est_cycles;
    logic        swap_req;
    logic        swap_done;
    logic        swapped;
    logic        bad_block;
    logic        sym_overrun;
    logic [15:0] block_count;
    logic        est_en;
    logic        commit;

    // history clients
    logic        trk_h_req;
    logic        trk_h_bank;
    logic [1:0]  trk_h_pair;
    logic [8:0]  trk_h_addr;
    logic        trk_h_gnt;
    logic        trk_h_rvalid;
    logic [63:0] trk_h_rdata;
    logic        est_h_req;
    logic        est_h_we;
    logic        est_h_bank;
    logic [1:0]  est_h_pair;
    logic [8:0]  est_h_addr;
    logic [63:0] est_h_wdata;
    logic [1:0]  est_h_wmask;
    logic        est_h_gnt;
    logic        est_h_rvalid;
    logic [63:0] est_h_rdata;
    logic        spi_h_req;
    logic        spi_h_bank;
    logic [1:0]  spi_h_pair;
    logic [8:0]  spi_h_addr;
    logic        spi_h_gnt;
    logic        spi_h_rvalid;
    logic [63:0] spi_h_rdata;

    // path list clients
    logic [95:0] act_valid;
    logic [95:0] next_valid;
    logic        list_ready;
    logic        retire;
    logic [6:0]  retire_index;
    logic        est_clear_next;
    logic        est_set_valid;
    logic [6:0]  est_index;
    logic        next_valid_wr;
    logic [2:0]  next_valid_wr_word;
    logic [15:0] next_valid_wr_data;
    logic        trk_l_req;
    logic        trk_l_we;
    logic [7:0]  trk_l_addr;
    logic [63:0] trk_l_wdata;
    logic        trk_l_gnt;
    logic        trk_l_rvalid;
    logic [63:0] trk_l_rdata;
    logic        est_l_req;
    logic        est_l_we;
    logic [7:0]  est_l_addr;
    logic [63:0] est_l_wdata;
    logic        est_l_gnt;
    logic        est_l_rvalid;
    logic [63:0] est_l_rdata;
    logic        spi_l_req;
    logic        spi_l_we;
    logic        spi_l_role;
    logic [7:0]  spi_l_addr;
    logic [63:0] spi_l_wdata;
    logic        spi_l_gnt;
    logic        spi_l_rvalid;
    logic [63:0] spi_l_rdata;

    // equalizer, output and registers
    logic [8:0]  dec_addr;
    logic [1:0]  dec_data;
    logic [15:0] pn_seed;
    logic [3:0]  paths;
    logic [7:0]  ch_mask;
    logic [5:0]  out_shift;
    logic        training;
    logic        soft_valid;
    logic [7:0]  soft_i;
    logic [7:0]  soft_q;
    logic        spi_wr_req;
    logic        spi_rd_req;
    logic [6:0]  spi_addr;
    logic [15:0] spi_wdata;
    logic [15:0] spi_rdata;

    // put the front-end and SPI domains on the core clock in test mode
    clk_mux u_fe_clk_mux (
        .func_clk  (fe_clk),
        .test_clk  (core_clk),
        .test_mode (test_mode),
        .clk_out   (fe_clk_int)
    );

    clk_mux u_spi_clk_mux (
        .func_clk  (spi_sck),
        .test_clk  (core_clk),
        .test_mode (test_mode),
        .clk_out   (spi_clk_int)
    );

    // Mask the soft resets in test mode. Scan shift through the CTRL flops would otherwise reset a domain.
    assign core_soft = core_srst && !test_mode;
    assign fe_soft = fe_srst && !test_mode;

    rst_sync u_core_rst_sync (
        .clk       (core_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    rst_sync u_dp_rst_sync (
        .clk       (core_clk),
        .rst_in_n  (rst_n && !core_soft),
        .test_mode (test_mode),
        .rst_out_n (dp_rst_n)
    );

    rst_sync u_fifo_rd_rst_sync (
        .clk       (core_clk),
        .rst_in_n  (rst_n && !core_soft && !fe_soft),
        .test_mode (test_mode),
        .rst_out_n (fifo_rd_rst_n)
    );

    rst_sync u_fifo_wr_rst_sync (
        .clk       (fe_clk_int),
        .rst_in_n  (rst_n && !core_soft && !fe_soft),
        .test_mode (test_mode),
        .rst_out_n (fifo_wr_rst_n)
    );

    rst_sync u_fe_rst_sync (
        .clk       (fe_clk_int),
        .rst_in_n  (rst_n && !fe_soft),
        .test_mode (test_mode),
        .rst_out_n (fe_rst_n)
    );

    // clear the SPI shift logic while the select is high, except in test mode
    assign spi_rst_n = test_mode ? rst_n : (rst_n && !spi_cs_n);

    // front end
    fe_rx u_fe_rx (
        .clk             (fe_clk_int),
        .rst_n           (fe_rst_n),
        .scan_en         (scan_en),
        .fe_frame        (fe_frame),
        .fe_valid        (fe_valid),
        .fe_data         (fe_data),
        .wr_en           (fe_wr_en),
        .wr_data         (fe_wr_data),
        .wr_full         (fe_wr_full),
        .overflow_toggle (fe_overflow_toggle)
    );

    fe_fifo u_fe_fifo (
        .scan_en  (scan_en),
        .wr_clk   (fe_clk_int),
        .wr_rst_n (fifo_wr_rst_n),
        .wr_en    (fe_wr_en),
        .wr_data  (fe_wr_data),
        .wr_full  (fe_wr_full),
        .rd_clk   (core_clk),
        .rd_rst_n (fifo_rd_rst_n),
        .rd_en    (fifo_pop),
        .rd_data  (fifo_data),
        .rd_empty (fifo_empty)
    );

    // memories
    hist_ctrl u_hist_ctrl (
        .clk            (core_clk),
        .rst_n          (dp_rst_n),
        .scan_en        (scan_en),
        .train_req      (train_req),
        .fifo_data      (fifo_data),
        .fifo_empty     (fifo_empty),
        .fifo_pop       (fifo_pop),
        .trk_h_req      (trk_h_req),
        .trk_h_bank     (trk_h_bank),
        .trk_h_pair     (trk_h_pair),
        .trk_h_addr     (trk_h_addr),
        .trk_h_gnt      (trk_h_gnt),
        .trk_h_rvalid   (trk_h_rvalid),
        .trk_h_rdata    (trk_h_rdata),
        .est_h_req      (est_h_req),
        .est_h_we       (est_h_we),
        .est_h_bank     (est_h_bank),
        .est_h_pair     (est_h_pair),
        .est_h_addr     (est_h_addr),
        .est_h_wdata    (est_h_wdata),
        .est_h_wmask    (est_h_wmask),
        .est_h_gnt      (est_h_gnt),
        .est_h_rvalid   (est_h_rvalid),
        .est_h_rdata    (est_h_rdata),
        .spi_h_req      (spi_h_req),
        .spi_h_bank     (spi_h_bank),
        .spi_h_pair     (spi_h_pair),
        .spi_h_addr     (spi_h_addr),
        .spi_h_gnt      (spi_h_gnt),
        .spi_h_rvalid   (spi_h_rvalid),
        .spi_h_rdata    (spi_h_rdata),
        .training_start (training_start),
        .sym_start      (sym_start),
        .sym_m          (sym_m),
        .sym_n          (sym_n),
        .sym_bank       (sym_bank),
        .trk_busy       (trk_busy),
        .est_start      (est_start),
        .est_bank       (est_bank),
        .est_m0         (est_m0),
        .est_busy       (est_busy),
        .est_abort      (est_abort),
        .swap_req       (swap_req),
        .swap_done      (swap_done),
        .bad_block      (bad_block),
        .sym_overrun    (sym_overrun),
        .block_count    (block_count),
        .est_en         (est_en)
    );

    plist_ctrl u_plist_ctrl (
        .clk                (core_clk),
        .rst_n              (dp_rst_n),
        .scan_en            (scan_en),
        .training_start     (training_start),
        .swap_req           (swap_req),
        .swap_done          (swap_done),
        .swapped            (swapped),
        .act_valid          (act_valid),
        .next_valid         (next_valid),
        .list_ready         (list_ready),
        .retire             (retire),
        .retire_index       (retire_index),
        .est_clear_next     (est_clear_next),
        .est_set_valid      (est_set_valid),
        .est_index          (est_index),
        .est_done           (est_done),
        .est_abort          (est_abort),
        .commit             (commit),
        .next_valid_wr      (next_valid_wr),
        .next_valid_wr_word (next_valid_wr_word),
        .next_valid_wr_data (next_valid_wr_data),
        .trk_l_req          (trk_l_req),
        .trk_l_we           (trk_l_we),
        .trk_l_addr         (trk_l_addr),
        .trk_l_wdata        (trk_l_wdata),
        .trk_l_gnt          (trk_l_gnt),
        .trk_l_rvalid       (trk_l_rvalid),
        .trk_l_rdata        (trk_l_rdata),
        .est_l_req          (est_l_req),
        .est_l_we           (est_l_we),
        .est_l_addr         (est_l_addr),
        .est_l_wdata        (est_l_wdata),
        .est_l_gnt          (est_l_gnt),
        .est_l_rvalid       (est_l_rvalid),
        .est_l_rdata        (est_l_rdata),
        .spi_l_req          (spi_l_req),
        .spi_l_we           (spi_l_we),
        .spi_l_role         (spi_l_role),
        .spi_l_addr         (spi_l_addr),
        .spi_l_wdata        (spi_l_wdata),
        .spi_l_gnt          (spi_l_gnt),
        .spi_l_rvalid       (spi_l_rvalid),
        .spi_l_rdata        (spi_l_rdata)
    );

    // estimator
    mp_est #(
        .LANES (LANES)
    ) u_mp_est (
        .clk            (core_clk),
        .rst_n          (dp_rst_n),
        .scan_en        (scan_en),
        .est_start      (est_start),
        .est_abort      (est_abort),
        .est_bank       (est_bank),
        .est_m0         (est_m0),
        .paths          (paths),
        .ch_mask        (ch_mask),
        .est_busy       (est_busy),
        .est_done       (est_done),
        .est_cycles     (est_cycles),
        .est_h_req      (est_h_req),
        .est_h_we       (est_h_we),
        .est_h_bank     (est_h_bank),
        .est_h_pair     (est_h_pair),
        .est_h_addr     (est_h_addr),
        .est_h_wdata    (est_h_wdata),
        .est_h_wmask    (est_h_wmask),
        .est_h_gnt      (est_h_gnt),
        .est_h_rvalid   (est_h_rvalid),
        .est_h_rdata    (est_h_rdata),
        .est_l_req      (est_l_req),
        .est_l_we       (est_l_we),
        .est_l_addr     (est_l_addr),
        .est_l_wdata    (est_l_wdata),
        .est_l_gnt      (est_l_gnt),
        .est_l_rvalid   (est_l_rvalid),
        .est_l_rdata    (est_l_rdata),
        .est_clear_next (est_clear_next),
        .est_set_valid  (est_set_valid),
        .est_index      (est_index),
        .dec_addr       (dec_addr),
        .dec_data       (dec_data)
    );

    // tracker and equalizer
    tracker u_tracker (
        .clk            (core_clk),
        .rst_n          (dp_rst_n),
        .scan_en        (scan_en),
        .training_start (training_start),
        .sym_start      (sym_start),
        .sym_m          (sym_m),
        .sym_n          (sym_n),
        .sym_bank       (sym_bank),
        .busy           (trk_busy),
        .trk_h_req      (trk_h_req),
        .trk_h_bank     (trk_h_bank),
        .trk_h_pair     (trk_h_pair),
        .trk_h_addr     (trk_h_addr),
        .trk_h_gnt      (trk_h_gnt),
        .trk_h_rvalid   (trk_h_rvalid),
        .trk_h_rdata    (trk_h_rdata),
        .trk_l_req      (trk_l_req),
        .trk_l_we       (trk_l_we),
        .trk_l_addr     (trk_l_addr),
        .trk_l_wdata    (trk_l_wdata),
        .trk_l_gnt      (trk_l_gnt),
        .trk_l_rvalid   (trk_l_rvalid),
        .trk_l_rdata    (trk_l_rdata),
        .act_valid      (act_valid),
        .retire         (retire),
        .retire_index   (retire_index),
        .pn_seed        (pn_seed),
        .out_shift      (out_shift),
        .training       (training),
        .soft_valid     (soft_valid),
        .soft_i         (soft_i),
        .soft_q         (soft_q),
        .est_dec_addr   (dec_addr),
        .est_dec_data   (dec_data)
    );

    // output bus
    // The divider that makes out_clk runs on the chip reset; the datapath
    // reset clears the queue and the bus synchronously where out_clk falls.
    out_tx u_out_tx (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .srst       (!dp_rst_n),
        .scan_en    (scan_en),
        .soft_valid (soft_valid),
        .soft_i     (soft_i),
        .soft_q     (soft_q),
        .out_clk    (out_clk),
        .out_data   (out_data),
        .out_valid  (out_valid)
    );

    // host interface
    spi_slave u_spi_slave (
        .sck     (spi_clk_int),
        .rst_n   (spi_rst_n),
        .scan_en (scan_en),
        .mosi    (spi_mosi),
        .miso    (spi_miso),
        .wr_req  (spi_wr_req),
        .rd_req  (spi_rd_req),
        .addr    (spi_addr),
        .wdata   (spi_wdata),
        .rdata   (spi_rdata)
    );

    cfg_regs u_cfg_regs (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .spi_cs_n           (spi_cs_n),
        .spi_wr_req         (spi_wr_req),
        .spi_rd_req         (spi_rd_req),
        .spi_addr           (spi_addr),
        .spi_wdata          (spi_wdata),
        .spi_rdata          (spi_rdata),
        .core_srst          (core_srst),
        .fe_srst            (fe_srst),
        .train_req          (train_req),
        .est_en             (est_en),
        .commit             (commit),
        .pn_seed            (pn_seed),
        .paths              (paths),
        .ch_mask            (ch_mask),
        .out_shift          (out_shift),
        .fe_overflow_toggle (fe_overflow_toggle),
        .bad_block          (bad_block),
        .est_abort          (est_abort),
        .sym_overrun        (sym_overrun),
        .swapped            (swapped),
        .training           (training),
        .est_busy           (est_busy),
        .list_ready         (list_ready),
        .block_count        (block_count),
        .est_cycles         (est_cycles),
        .act_valid          (act_valid),
        .next_valid         (next_valid),
        .next_valid_wr      (next_valid_wr),
        .next_valid_wr_word (next_valid_wr_word),
        .next_valid_wr_data (next_valid_wr_data),
        .spi_h_req          (spi_h_req),
        .spi_h_bank         (spi_h_bank),
        .spi_h_pair         (spi_h_pair),
        .spi_h_addr         (spi_h_addr),
        .spi_h_gnt          (spi_h_gnt),
        .spi_h_rvalid       (spi_h_rvalid),
        .spi_h_rdata        (spi_h_rdata),
        .spi_l_req          (spi_l_req),
        .spi_l_we           (spi_l_we),
        .spi_l_role         (spi_l_role),
        .spi_l_addr         (spi_l_addr),
        .spi_l_wdata        (spi_l_wdata),
        .spi_l_gnt          (spi_l_gnt),
        .spi_l_rvalid       (spi_l_rvalid),
        .spi_l_rdata        (spi_l_rdata),
        .irq                (irq)
    );

    // gate the scan outputs in functional mode
    assign scan_out = scan_in & {4{test_mode}};

endmodule
