// History memory control

module hist_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        train_req,
    input  logic [66:0] fifo_data,
    input  logic        fifo_empty,
    output logic        fifo_pop,
    input  logic        trk_h_req,
    input  logic        trk_h_bank,
    input  logic [1:0]  trk_h_pair,
    input  logic [8:0]  trk_h_addr,
    output logic        trk_h_gnt,
    output logic        trk_h_rvalid,
    output logic [63:0] trk_h_rdata,
    input  logic        est_h_req,
    input  logic        est_h_we,
    input  logic        est_h_bank,
    input  logic [1:0]  est_h_pair,
    input  logic [8:0]  est_h_addr,
    input  logic [63:0] est_h_wdata,
    input  logic [1:0]  est_h_wmask,
    output logic        est_h_gnt,
    output logic        est_h_rvalid,
    output logic [63:0] est_h_rdata,
    input  logic        spi_h_req,
    input  logic        spi_h_bank,
    input  logic [1:0]  spi_h_pair,
    input  logic [8:0]  spi_h_addr,
    output logic        spi_h_gnt,
    output logic        spi_h_rvalid,
    output logic [63:0] spi_h_rdata,
    output logic        training_start,
    output logic        sym_start,
    output logic [23:0] sym_m,
    output logic [8:0]  sym_n,
    output logic        sym_bank,
    input  logic        trk_busy,
    output logic        est_start,
    output logic        est_bank,
    output logic [23:0] est_m0,
    input  logic        est_busy,
    output logic        est_abort,
    output logic        swap_req,
    input  logic        swap_done,
    output logic        bad_block,
    output logic        sym_overrun,
    output logic [15:0] block_count,
    input  logic        est_en
);

    localparam logic [2:0] SEQ_RUN       = 3'd0;
    localparam logic [2:0] SEQ_WAIT_IDLE = 3'd1;
    localparam logic [2:0] SEQ_ABORT     = 3'd2;
    localparam logic [2:0] SEQ_WAIT_EST  = 3'd3;
    localparam logic [2:0] SEQ_SWAP      = 3'd4;
    localparam logic [2:0] SEQ_WAIT_SWAP = 3'd5;

    localparam logic [8:0] LAST_SAMPLE     = 9'd511;
    localparam logic [8:0] DECISION_OFFSET = 9'd261;
    localparam logic [7:0] FIRST_HALF      = 8'd130;

    // block sequencing state
    logic [2:0]  seq;
    logic        aligned;
    logic        restart;
    logic        first_ready;
    logic        in_block0;
    logic        cur_bank;
    logic [8:0]  sample;
    logic [1:0]  pair_expect;
    logic        block_full;
    logic        block_bad;
    logic        prev_good;
    logic        est_armed;

    // symbol trigger state
    logic        pend_valid;
    logic [7:0]  pend_half;
    logic        pend_bank;

    // front-end word decode
    logic        head_first;
    logic [1:0]  head_pair;
    logic        head_valid;
    logic        head_new_block;
    logic        word_ok;
    logic        fe_req;
    logic        fe_drop;
    logic        fe_gnt;
    logic        fe_claim;
    logic        seq_begin;
    logic        sample_done;
    logic        sym_trigger;
    logic        launch;
    logic        trk_idle;
    logic        block_good;
    logic [15:0] block_index;
    logic [15:0] prev_index;
    logic [7:0]  pend_low;
    logic        swap_finish;
    logic        take_trigger;
    logic        arm_estimate;
    logic        start_estimate;

    // arbitration
    logic [2:0]  fe_macro;
    logic [2:0]  trk_macro;
    logic [2:0]  est_macro;
    logic [2:0]  spi_macro;
    logic        spi_yield;
    logic [5:0]  yield_count;
    logic        est_live;
    logic        est_write_claim;
    logic        trk_blocked;
    logic        est_blocked;
    logic        spi_blocked;
    logic        est_write_gnt;

    // macro side
    logic [7:0]  fe_at;
    logic [7:0]  trk_at;
    logic [7:0]  est_at;
    logic [7:0]  spi_at;
    logic [7:0]  mem_en_d;
    logic [7:0]  mem_we_d;
    logic [8:0]  mem_addr_d [8];
    logic [7:0]  mem_en;
    logic [7:0]  mem_we;
    logic [8:0]  mem_addr [8];
    logic [63:0] mem_wdata;
    logic [1:0]  mem_wmask;
    logic [63:0] mem_rdata [8];

    // gated clocks
    logic        gclk_write_data;
    logic        gclk_sample;
    logic        gclk_block_count;
    logic        gclk_symbol;
    logic        gclk_pending;
    logic        gclk_estimate;

    // read return tags
    logic [2:0]  trk_tag_valid;
    logic [2:0]  est_tag_valid;
    logic [2:0]  spi_tag_valid;
    logic [2:0]  trk_tag_macro [3];
    logic [2:0]  est_tag_macro [3];
    logic [2:0]  spi_tag_macro [3];

    // decode the word at the head of the FIFO
    assign head_first = fifo_data[66];
    assign head_pair = fifo_data[65:64];
    assign head_valid = (seq == SEQ_RUN) && !fifo_empty;
    assign head_new_block = head_first && !first_ready;
    assign word_ok = aligned && (head_pair == pair_expect) && !block_full;
    assign fe_req = head_valid && !head_new_block && word_ok;
    assign fe_drop = head_valid && !head_new_block && !word_ok;
    assign seq_begin = head_valid && head_new_block;
    assign fifo_pop = fe_drop || fe_gnt;

    // find sample completions and symbol triggers
    assign sample_done = fe_gnt && (pair_expect == 2'd3);
    assign sym_trigger = sample_done && sample[0] && !(in_block0 && (sample < DECISION_OFFSET));
    assign trk_idle = !trk_busy && !sym_start && !pend_valid;
    assign launch = pend_valid && !trk_busy && !sym_start;
    assign block_good = block_full && !block_bad;
    assign block_index = block_count - 16'd1;
    assign prev_index = block_count - 16'd2;
    assign pend_low = pend_half + 8'd126;

    // pick the macro of each client
    assign fe_macro = {cur_bank, pair_expect};
    assign trk_macro = {trk_h_bank, trk_h_pair};
    assign est_macro = {est_h_bank, est_h_pair};
    assign spi_macro = {spi_h_bank, spi_h_pair};

    // grant one history write per cycle, the estimator's first
    assign spi_yield = (yield_count == 6'd63);
    assign est_live = est_h_req && !spi_yield;
    assign est_write_claim = est_live && est_h_we;
    assign fe_gnt = fe_req && !est_write_claim;

    // grant per macro: front end, tracker, estimator, SPI
    // The tracker and estimator give way to any word at the FIFO head, written or
    // dropped, so that their grants do not wait for the FIFO's read multiplexer.
    assign fe_claim = head_valid && !est_write_claim;
    assign trk_blocked = fe_claim && (fe_macro == trk_macro);
    assign trk_h_gnt = trk_h_req && !trk_blocked;
    assign est_blocked = (fe_claim && (fe_macro == est_macro)) || (trk_h_req && (trk_macro == est_macro));
    assign est_h_gnt = est_live && !est_blocked;
    assign spi_blocked = (fe_gnt && (fe_macro == spi_macro)) || (trk_h_req && (trk_macro == spi_macro)) || (est_live && (est_macro == spi_macro));
    assign spi_h_gnt = spi_h_req && !spi_blocked;
    assign est_write_gnt = est_h_gnt && est_h_we;

    // steer each macro's access
    always_comb begin
        for (int m = 0; m < 8; m++) begin
            fe_at[m] = fe_gnt && (fe_macro == 3'(m));
            trk_at[m] = trk_h_gnt && (trk_macro == 3'(m));
            est_at[m] = est_h_gnt && (est_macro == 3'(m));
            spi_at[m] = spi_h_gnt && (spi_macro == 3'(m));
            mem_en_d[m] = fe_at[m] || trk_at[m] || est_at[m] || spi_at[m];
            mem_we_d[m] = fe_at[m] || (est_at[m] && est_h_we);
            if (fe_at[m]) begin
                mem_addr_d[m] = sample;
            end else if (trk_at[m]) begin
                mem_addr_d[m] = trk_h_addr;
            end else if (est_at[m]) begin
                mem_addr_d[m] = est_h_addr;
            end else begin
                mem_addr_d[m] = spi_h_addr;
            end
        end
    end

    // register the macro controls
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_en <= '0;
            mem_we <= '0;
            for (int m = 0; m < 8; m++) begin
                mem_addr[m] <= '0;
            end
        end else begin
            mem_en <= mem_en_d;
            mem_we <= mem_we_d;
            for (int m = 0; m < 8; m++) begin
                mem_addr[m] <= mem_addr_d[m];
            end
        end
    end

    // load the shared write data register
    clk_gate u_cg_write_data (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (est_write_gnt || fe_gnt),
        .test_enable (scan_en),
        .gated_clk   (gclk_write_data)
    );

    always_ff @(posedge gclk_write_data or negedge rst_n) begin
        if (!rst_n) begin
            mem_wdata <= '0;
            mem_wmask <= '0;
        end else if (est_write_gnt) begin
            mem_wdata <= est_h_wdata;
            mem_wmask <= est_h_wmask;
        end else begin
            mem_wdata <= fifo_data[63:0];
            mem_wmask <= 2'b11;
        end
    end

    sram_512x64 u_hist_b0_p0 (.clk(clk), .en(mem_en[0]), .we(mem_we[0]), .addr(mem_addr[0]), .wdata(mem_wdata), .wmask(mem_wmask), .rdata(mem_rdata[0]));
    sram_512x64 u_hist_b0_p1 (.clk(clk), .en(mem_en[1]), .we(mem_we[1]), .addr(mem_addr[1]), .wdata(mem_wdata), .wmask(mem_wmask), .rdata(mem_rdata[1]));
    sram_512x64 u_hist_b0_p2 (.clk(clk), .en(mem_en[2]), .we(mem_we[2]), .addr(mem_addr[2]), .wdata(mem_wdata), .wmask(mem_wmask), .rdata(mem_rdata[2]));
    sram_512x64 u_hist_b0_p3 (.clk(clk), .en(mem_en[3]), .we(mem_we[3]), .addr(mem_addr[3]), .wdata(mem_wdata), .wmask(mem_wmask), .rdata(mem_rdata[3]));
    sram_512x64 u_hist_b1_p0 (.clk(clk), .en(mem_en[4]), .we(mem_we[4]), .addr(mem_addr[4]), .wdata(mem_wdata), .wmask(mem_wmask), .rdata(mem_rdata[4]));
    sram_512x64 u_hist_b1_p1 (.clk(clk), .en(mem_en[5]), .we(mem_we[5]), .addr(mem_addr[5]), .wdata(mem_wdata), .wmask(mem_wmask), .rdata(mem_rdata[5]));
    sram_512x64 u_hist_b1_p2 (.clk(clk), .en(mem_en[6]), .we(mem_we[6]), .addr(mem_addr[6]), .wdata(mem_wdata), .wmask(mem_wmask), .rdata(mem_rdata[6]));
    sram_512x64 u_hist_b1_p3 (.clk(clk), .en(mem_en[7]), .we(mem_we[7]), .addr(mem_addr[7]), .wdata(mem_wdata), .wmask(mem_wmask), .rdata(mem_rdata[7]));

    // track granted reads for three cycles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trk_tag_valid <= '0;
            est_tag_valid <= '0;
            spi_tag_valid <= '0;
            for (int s = 0; s < 3; s++) begin
                trk_tag_macro[s] <= '0;
                est_tag_macro[s] <= '0;
                spi_tag_macro[s] <= '0;
            end
        end else begin
            trk_tag_valid <= {trk_tag_valid[1:0], trk_h_gnt};
            est_tag_valid <= {est_tag_valid[1:0], est_h_gnt && !est_h_we};
            spi_tag_valid <= {spi_tag_valid[1:0], spi_h_gnt};
            trk_tag_macro[0] <= trk_macro;
            est_tag_macro[0] <= est_macro;
            spi_tag_macro[0] <= spi_macro;
            for (int s = 1; s < 3; s++) begin
                trk_tag_macro[s] <= trk_tag_macro[s-1];
                est_tag_macro[s] <= est_tag_macro[s-1];
                spi_tag_macro[s] <= spi_tag_macro[s-1];
            end
        end
    end

    // route read data back to its client
    assign trk_h_rvalid = trk_tag_valid[2];
    assign est_h_rvalid = est_tag_valid[2];
    assign spi_h_rvalid = spi_tag_valid[2];
    assign trk_h_rdata = mem_rdata[trk_tag_macro[2]];
    assign est_h_rdata = mem_rdata[est_tag_macro[2]];
    assign spi_h_rdata = mem_rdata[spi_tag_macro[2]];

    // count the cycles that an SPI request waits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            yield_count <= '0;
        end else if (spi_h_req && !spi_h_gnt) begin
            yield_count <= yield_count + 6'd1;
        end else begin
            yield_count <= '0;
        end
    end

    // raise training at reset release and on request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            training_start <= 1'b1;
        end else begin
            training_start <= train_req;
        end
    end

    // follow the block structure of the front-end stream
    assign swap_finish = (seq == SEQ_WAIT_SWAP) && swap_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq         <= SEQ_RUN;
            aligned     <= 1'b0;
            restart     <= 1'b1;
            first_ready <= 1'b0;
            in_block0   <= 1'b0;
            cur_bank    <= 1'b0;
            pair_expect <= '0;
            block_full  <= 1'b0;
            block_bad   <= 1'b0;
            est_abort   <= 1'b0;
            swap_req    <= 1'b0;
            bad_block   <= 1'b0;
        end else begin
            est_abort <= 1'b0;
            swap_req  <= 1'b0;
            bad_block <= 1'b0;

            // write or drop the head word
            if (fe_gnt) begin
                pair_expect <= pair_expect + 2'd1;
                if ((pair_expect == 2'd3) && (sample == LAST_SAMPLE)) begin
                    block_full <= 1'b1;
                end
            end
            if (fe_drop && aligned) begin
                block_bad <= 1'b1;
                aligned   <= 1'b0;
            end
            if (fifo_pop) begin
                first_ready <= 1'b0;
            end

            // hold the first word of a block until the tracker, estimate and swap allow it
            case (seq)
                SEQ_RUN: begin
                    if (seq_begin) begin
                        seq <= SEQ_WAIT_IDLE;
                    end
                end
                SEQ_WAIT_IDLE: begin
                    if (trk_idle) begin
                        seq <= SEQ_ABORT;
                    end
                end
                SEQ_ABORT: begin
                    if (est_busy || est_start) begin
                        est_abort <= 1'b1;
                        seq       <= SEQ_WAIT_EST;
                    end else begin
                        seq <= SEQ_SWAP;
                    end
                end
                SEQ_WAIT_EST: begin
                    if (!est_busy) begin
                        seq <= SEQ_SWAP;
                    end
                end
                SEQ_SWAP: begin
                    swap_req <= 1'b1;
                    seq      <= SEQ_WAIT_SWAP;
                end
                SEQ_WAIT_SWAP: begin
                    if (swap_done) begin
                        seq         <= SEQ_RUN;
                        first_ready <= 1'b1;
                        aligned     <= 1'b1;
                        pair_expect <= '0;
                        block_full  <= 1'b0;
                        block_bad   <= 1'b0;
                        if (restart) begin
                            restart   <= 1'b0;
                            in_block0 <= 1'b1;
                            cur_bank  <= 1'b0;
                        end else begin
                            in_block0 <= 1'b0;
                            cur_bank  <= !cur_bank;
                            bad_block <= !block_good;
                        end
                    end
                end
                default: begin
                    seq <= SEQ_RUN;
                end
            endcase

            // restart block numbering on training
            if (training_start) begin
                aligned     <= 1'b0;
                restart     <= 1'b1;
                first_ready <= 1'b0;
                if (est_busy || est_start) begin
                    est_abort <= 1'b1;
                end
            end
        end
    end

    // count samples within the block
    clk_gate u_cg_sample (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (sample_done || swap_finish),
        .test_enable (scan_en),
        .gated_clk   (gclk_sample)
    );

    always_ff @(posedge gclk_sample or negedge rst_n) begin
        if (!rst_n) begin
            sample <= '0;
        end else if (swap_finish) begin
            sample <= '0;
        end else begin
            sample <= sample + 9'd1;
        end
    end

    // number the blocks
    clk_gate u_cg_block_count (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (swap_finish || training_start),
        .test_enable (scan_en),
        .gated_clk   (gclk_block_count)
    );

    always_ff @(posedge gclk_block_count or negedge rst_n) begin
        if (!rst_n) begin
            prev_good   <= 1'b0;
            block_count <= '0;
        end else if (training_start) begin
            prev_good   <= 1'b0;
            block_count <= '0;
        end else if (restart) begin
            prev_good   <= 1'b0;
            block_count <= 16'd1;
        end else begin
            prev_good   <= block_good;
            block_count <= block_count + 16'd1;
        end
    end

    // Queue symbol triggers, one running and one waiting. A launch in the
    // cycle of training_start would start after the lists clear, so it is
    // dropped with the waiting trigger.
    assign take_trigger = sym_trigger && (!pend_valid || launch);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_valid  <= 1'b0;
            sym_start   <= 1'b0;
            sym_overrun <= 1'b0;
        end else begin
            sym_start   <= launch && !training_start;
            sym_overrun <= 1'b0;

            // take a new trigger or drop it
            if (sym_trigger && pend_valid && !launch) begin
                sym_overrun <= 1'b1;
            end else if (sym_trigger) begin
                pend_valid <= 1'b1;
            end else if (launch) begin
                pend_valid <= 1'b0;
            end

            if (training_start) begin
                pend_valid <= 1'b0;
            end
        end
    end

    clk_gate u_cg_pending (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (take_trigger),
        .test_enable (scan_en),
        .gated_clk   (gclk_pending)
    );

    always_ff @(posedge gclk_pending or negedge rst_n) begin
        if (!rst_n) begin
            pend_half <= '0;
            pend_bank <= 1'b0;
        end else begin
            pend_half <= sample[8:1];
            pend_bank <= cur_bank;
        end
    end

    // launch the waiting symbol
    clk_gate u_cg_symbol (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (launch),
        .test_enable (scan_en),
        .gated_clk   (gclk_symbol)
    );

    always_ff @(posedge gclk_symbol or negedge rst_n) begin
        if (!rst_n) begin
            sym_m    <= '0;
            sym_n    <= '0;
            sym_bank <= 1'b0;
        end else begin
            sym_n    <= {pend_half, 1'b1};
            sym_bank <= pend_bank;
            sym_m    <= {(pend_half >= FIRST_HALF) ? block_index : prev_index, pend_low};
        end
    end

    // start the estimate of the previous block once the tracker is idle
    assign arm_estimate = sample_done && (sample == DECISION_OFFSET) && prev_good && est_en;
    assign start_estimate = !arm_estimate && est_armed && trk_idle && (seq == SEQ_RUN) && !seq_begin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_armed <= 1'b0;
            est_start <= 1'b0;
        end else begin
            est_start <= 1'b0;
            if (arm_estimate) begin
                est_armed <= 1'b1;
            end else if (start_estimate) begin
                est_armed <= 1'b0;
                est_start <= 1'b1;
            end
            if (training_start || (seq == SEQ_WAIT_IDLE)) begin
                est_armed <= 1'b0;
            end
        end
    end

    clk_gate u_cg_estimate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (start_estimate),
        .test_enable (scan_en),
        .gated_clk   (gclk_estimate)
    );

    always_ff @(posedge gclk_estimate or negedge rst_n) begin
        if (!rst_n) begin
            est_bank <= 1'b0;
            est_m0   <= '0;
        end else begin
            est_bank <= !cur_bank;
            est_m0   <= {prev_index, 8'd0};
        end
    end

    // one history write per cycle, one access per macro
    always @(posedge clk) begin
        assert (((mem_en & mem_we) & ((mem_en & mem_we) - 8'd1)) == 8'd0);
        assert (((fe_at & trk_at) | (fe_at & est_at) | (fe_at & spi_at) | (trk_at & est_at) | (trk_at & spi_at) | (est_at & spi_at)) == 8'd0);
    end

endmodule
