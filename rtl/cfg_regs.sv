// Configuration and status registers

module cfg_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        spi_cs_n,
    input  logic        spi_wr_req,
    input  logic        spi_rd_req,
    input  logic [6:0]  spi_addr,
    input  logic [15:0] spi_wdata,
    output logic [15:0] spi_rdata,
    output logic        core_srst,
    output logic        fe_srst,
    output logic        train_req,
    output logic        est_en,
    output logic        commit,
    output logic [15:0] pn_seed,
    output logic [3:0]  paths,
    output logic [7:0]  ch_mask,
    output logic [5:0]  out_shift,
    input  logic        fe_overflow_toggle,
    input  logic        bad_block,
    input  logic        est_abort,
    input  logic        sym_overrun,
    input  logic        swapped,
    input  logic        training,
    input  logic        est_busy,
    input  logic        list_ready,
    input  logic [15:0] block_count,
    input  logic [31:0] est_cycles,
    input  logic [95:0] act_valid,
    input  logic [95:0] next_valid,
    output logic        next_valid_wr,
    output logic [2:0]  next_valid_wr_word,
    output logic [15:0] next_valid_wr_data,
    output logic        spi_h_req,
    output logic        spi_h_bank,
    output logic [1:0]  spi_h_pair,
    output logic [8:0]  spi_h_addr,
    input  logic        spi_h_gnt,
    input  logic        spi_h_rvalid,
    input  logic [63:0] spi_h_rdata,
    output logic        spi_l_req,
    output logic        spi_l_we,
    output logic        spi_l_role,
    output logic [7:0]  spi_l_addr,
    output logic [63:0] spi_l_wdata,
    input  logic        spi_l_gnt,
    input  logic        spi_l_rvalid,
    input  logic [63:0] spi_l_rdata,
    output logic        irq
);

    // register map
    localparam logic [6:0] ADDR_ID          = 7'h00;
    localparam logic [6:0] ADDR_CTRL        = 7'h01;
    localparam logic [6:0] ADDR_STATUS      = 7'h02;
    localparam logic [6:0] ADDR_PN_SEED     = 7'h03;
    localparam logic [6:0] ADDR_EST_CFG     = 7'h04;
    localparam logic [6:0] ADDR_OUT_SHIFT   = 7'h05;
    localparam logic [6:0] ADDR_IRQ_MASK    = 7'h06;
    localparam logic [6:0] ADDR_BLOCK_COUNT = 7'h07;
    localparam logic [6:0] ADDR_CYCLES_LO   = 7'h08;
    localparam logic [6:0] ADDR_CYCLES_HI   = 7'h09;
    localparam logic [6:0] ADDR_MEM_ADDR    = 7'h10;
    localparam logic [6:0] ADDR_MEM_CMD     = 7'h11;
    localparam logic [6:0] ADDR_MEM_RDATA   = 7'h12;
    localparam logic [6:0] ADDR_MEM_WDATA   = 7'h16;
    localparam logic [6:0] ADDR_ACT_VALID   = 7'h20;
    localparam logic [6:0] ADDR_NEXT_VALID  = 7'h28;

    localparam logic [15:0] CHIP_ID = 16'h4A44;

    logic        cs_high;
    logic        armed;
    logic        wr_sync;
    logic        rd_sync;
    logic        wr_seen;
    logic        rd_seen;
    logic        wr_start;
    logic        rd_start;
    logic [6:0]  req_addr;
    logic [15:0] req_wdata;
    logic        do_write;
    logic        do_read;

    logic [5:0]  sticky;
    logic [5:0]  sticky_set;
    logic [5:0]  sticky_clear;
    logic [5:0]  irq_mask;
    logic        overflow_sync;
    logic        overflow_seen;
    logic        overflow_event;

    logic [1:0]  mem_role;
    logic [10:0] mem_addr;
    logic [63:0] mem_rdata;
    logic [63:0] mem_wdata;
    logic        mem_ready;
    logic        cmd_bank;
    logic [10:0] cmd_addr;

    logic        write_ctrl;
    logic        write_cmd;
    logic        write_next_valid;
    logic        next_valid_hit;
    logic        cmd_write;
    logic        cmd_accept;
    logic        cmd_refuse;
    logic        write_withdraw;
    logic        mem_abandon;
    logic        refused;
    logic [15:0] read_value;

    logic        write_pn_seed;
    logic        write_estimate_config;
    logic        write_memory_address;
    logic        load_command;
    logic        load_read_data;
    logic        gclk_request_data;
    logic        gclk_pn_seed;
    logic        gclk_estimate_config;
    logic        gclk_memory_address;
    logic        gclk_command;
    logic        gclk_read_data;
    logic        gclk_read_value;

    // synchronize the frame select, never reset
    // It keeps running through reset so that a frame already under way when
    // rst_n rises is recognized and ignored.
    sync_2ff u_cs_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (spi_cs_n),
        .q     (cs_high)
    );

    // synchronize the requests
    sync_2ff u_wr_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_wr_req),
        .q     (wr_sync)
    );

    sync_2ff u_rd_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_rd_req),
        .q     (rd_sync)
    );

    // arm once spi_cs_n has been seen high after reset
    assign wr_start = wr_sync & ~wr_seen & armed;
    assign rd_start = rd_sync & ~rd_seen & armed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed    <= 1'b0;
            wr_seen  <= 1'b0;
            rd_seen  <= 1'b0;
            do_write <= 1'b0;
            do_read  <= 1'b0;
        end else begin
            armed    <= armed | cs_high;
            wr_seen  <= wr_sync;
            rd_seen  <= rd_sync;
            do_write <= wr_start;
            do_read  <= rd_start;
        end
    end

    // capture the frame fields on the synchronized request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_addr <= 7'd0;
        end else if (wr_start | rd_start) begin
            req_addr <= spi_addr;
        end
    end

    clk_gate u_cg_request_data (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (wr_start),
        .test_enable (scan_en),
        .gated_clk   (gclk_request_data)
    );

    always_ff @(posedge gclk_request_data or negedge rst_n) begin
        if (!rst_n) begin
            req_wdata <= 16'd0;
        end else begin
            req_wdata <= spi_wdata;
        end
    end

    // decode writes
    assign write_ctrl       = do_write & (req_addr == ADDR_CTRL);
    assign write_cmd        = do_write & (req_addr == ADDR_MEM_CMD);
    assign next_valid_hit   = (req_addr[6:3] == ADDR_NEXT_VALID[6:3]) & (req_addr[2:1] != 2'd3);
    assign write_next_valid = do_write & next_valid_hit;

    // pulse TRAIN and COMMIT, refuse COMMIT during an estimate
    assign train_req = write_ctrl & req_wdata[2];
    assign commit    = write_ctrl & req_wdata[4] & ~est_busy;

    // pass NEXT_VALID writes to the list control
    assign next_valid_wr      = write_next_valid & ~est_busy;
    assign next_valid_wr_word = req_addr[2:0];
    assign next_valid_wr_data = req_wdata;

    // judge a memory command
    // A command while CORE_SRST is set is refused because the memory control
    // behind it is held in reset and would never answer.
    assign cmd_write  = req_wdata[0];
    assign cmd_accept = write_cmd & mem_ready & ~core_srst
                      & (~cmd_write | ((mem_role == 2'd1) & ~est_busy));
    assign cmd_refuse = write_cmd & ~cmd_accept;

    // withdraw a waiting list write once an estimate starts
    // A write can wait through a list swap, and the next list must not change
    // under a running estimate.
    assign write_withdraw = spi_l_req & spi_l_we & ~spi_l_gnt & est_busy;

    // drop a pending access while the memory control is in reset
    assign mem_abandon = core_srst & ~mem_ready;

    // collect refusals
    assign refused = (write_ctrl & req_wdata[4] & est_busy)
                   | (write_next_valid & est_busy)
                   | cmd_refuse
                   | write_withdraw
                   | mem_abandon;

    // store control and the narrow fields
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_srst <= 1'b0;
            fe_srst   <= 1'b0;
            est_en    <= 1'b1;
            out_shift <= 6'h10;
            irq_mask  <= 6'h00;
        end else if (do_write) begin
            case (req_addr)
                ADDR_CTRL: begin
                    core_srst <= req_wdata[0];
                    fe_srst   <= req_wdata[1];
                    est_en    <= req_wdata[3];
                end
                ADDR_OUT_SHIFT: begin
                    out_shift <= req_wdata[5:0];
                end
                ADDR_IRQ_MASK: begin
                    irq_mask <= req_wdata[5:0];
                end
                default: begin
                end
            endcase
        end
    end

    // store the wide fields, each on its own gated clock
    assign write_pn_seed         = do_write & (req_addr == ADDR_PN_SEED);
    assign write_estimate_config = do_write & (req_addr == ADDR_EST_CFG);
    assign write_memory_address  = do_write & (req_addr == ADDR_MEM_ADDR);

    clk_gate u_cg_pn_seed (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (write_pn_seed),
        .test_enable (scan_en),
        .gated_clk   (gclk_pn_seed)
    );

    always_ff @(posedge gclk_pn_seed or negedge rst_n) begin
        if (!rst_n) begin
            pn_seed <= 16'h0001;
        end else begin
            pn_seed <= req_wdata;
        end
    end

    clk_gate u_cg_estimate_config (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (write_estimate_config),
        .test_enable (scan_en),
        .gated_clk   (gclk_estimate_config)
    );

    always_ff @(posedge gclk_estimate_config or negedge rst_n) begin
        if (!rst_n) begin
            paths   <= 4'hC;
            ch_mask <= 8'hFF;
        end else begin
            paths   <= req_wdata[3:0];
            ch_mask <= req_wdata[15:8];
        end
    end

    clk_gate u_cg_memory_address (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (write_memory_address),
        .test_enable (scan_en),
        .gated_clk   (gclk_memory_address)
    );

    always_ff @(posedge gclk_memory_address or negedge rst_n) begin
        if (!rst_n) begin
            mem_role <= 2'd0;
            mem_addr <= 11'd0;
        end else begin
            mem_role <= req_wdata[15:14];
            mem_addr <= req_wdata[10:0];
        end
    end

    for (genvar w = 0; w < 4; w++) begin : g_write_word
        logic        gclk_write_word;
        logic [15:0] word;

        clk_gate u_cg_write_word (
            .clk         (clk),
            .reset_n     (rst_n),
            .enable      (do_write & (req_addr == ADDR_MEM_WDATA + 7'(w))),
            .test_enable (scan_en),
            .gated_clk   (gclk_write_word)
        );

        always_ff @(posedge gclk_write_word or negedge rst_n) begin
            if (!rst_n) begin
                word <= 16'd0;
            end else begin
                word <= req_wdata;
            end
        end

        assign mem_wdata[16 * w +: 16] = word;
    end

    // detect front-end overflow toggles
    // The receiver's toggle returns to 0 when FE_SRST resets it, so changes
    // are not counted while FE_SRST is set.
    sync_2ff u_overflow_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (fe_overflow_toggle),
        .q     (overflow_sync)
    );

    assign overflow_event = (overflow_sync ^ overflow_seen) & ~fe_srst;

    // keep sticky status, a new event wins over a clear
    assign sticky_set   = {swapped, sym_overrun, refused, est_abort, bad_block, overflow_event};
    assign sticky_clear = (do_write & (req_addr == ADDR_STATUS)) ? req_wdata[5:0] : 6'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_seen <= 1'b0;
            sticky        <= 6'd0;
            irq           <= 1'b0;
        end else begin
            overflow_seen <= overflow_sync;
            sticky        <= (sticky & ~sticky_clear) | sticky_set;
            irq           <= |(sticky & irq_mask);
        end
    end

    // request memory by role
    // the low role bit picks the history bank or the next list
    assign spi_h_bank  = cmd_bank;
    assign spi_h_pair  = cmd_addr[10:9];
    assign spi_h_addr  = cmd_addr[8:0];
    assign spi_l_role  = cmd_bank;
    assign spi_l_addr  = cmd_addr[7:0];
    assign spi_l_wdata = mem_wdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_ready <= 1'b1;
            spi_h_req <= 1'b0;
            spi_l_req <= 1'b0;
        end else if (mem_abandon) begin
            mem_ready <= 1'b1;
            spi_h_req <= 1'b0;
            spi_l_req <= 1'b0;
        end else if (cmd_accept) begin
            mem_ready <= 1'b0;
            spi_h_req <= mem_role[1];
            spi_l_req <= ~mem_role[1];
        end else begin
            if (spi_h_gnt) begin
                spi_h_req <= 1'b0;
            end
            if (spi_l_gnt | write_withdraw) begin
                spi_l_req <= 1'b0;
            end
            if ((spi_l_gnt & spi_l_we) | write_withdraw) begin
                mem_ready <= 1'b1;
            end
            if (spi_h_rvalid | spi_l_rvalid) begin
                mem_ready <= 1'b1;
            end
        end
    end

    // take the command fields on an accepted command
    assign load_command = cmd_accept & ~mem_abandon;

    clk_gate u_cg_command (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (load_command),
        .test_enable (scan_en),
        .gated_clk   (gclk_command)
    );

    always_ff @(posedge gclk_command or negedge rst_n) begin
        if (!rst_n) begin
            spi_l_we <= 1'b0;
            cmd_bank <= 1'b0;
            cmd_addr <= 11'd0;
        end else begin
            spi_l_we <= cmd_write;
            cmd_bank <= mem_role[0];
            cmd_addr <= mem_addr;
        end
    end

    // take returning read data, the list's over the history's
    assign load_read_data = ~mem_abandon & ~cmd_accept & (spi_h_rvalid | spi_l_rvalid);

    clk_gate u_cg_read_data (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (load_read_data),
        .test_enable (scan_en),
        .gated_clk   (gclk_read_data)
    );

    always_ff @(posedge gclk_read_data or negedge rst_n) begin
        if (!rst_n) begin
            mem_rdata <= 64'd0;
        end else if (spi_l_rvalid) begin
            mem_rdata <= spi_l_rdata;
        end else begin
            mem_rdata <= spi_h_rdata;
        end
    end

    // select the read value
    always_comb begin
        case (req_addr)
            ADDR_ID:                 read_value = CHIP_ID;
            ADDR_CTRL:               read_value = {12'd0, est_en, 1'b0, fe_srst, core_srst};
            ADDR_STATUS:             read_value = {4'd0, mem_ready, list_ready, est_busy, training, 2'd0, sticky};
            ADDR_PN_SEED:            read_value = pn_seed;
            ADDR_EST_CFG:            read_value = {ch_mask, 4'd0, paths};
            ADDR_OUT_SHIFT:          read_value = {10'd0, out_shift};
            ADDR_IRQ_MASK:           read_value = {10'd0, irq_mask};
            ADDR_BLOCK_COUNT:        read_value = block_count;
            ADDR_CYCLES_LO:          read_value = est_cycles[15:0];
            ADDR_CYCLES_HI:          read_value = est_cycles[31:16];
            ADDR_MEM_ADDR:           read_value = {mem_role, 3'd0, mem_addr};
            ADDR_MEM_RDATA:          read_value = mem_rdata[15:0];
            ADDR_MEM_RDATA + 7'd1:   read_value = mem_rdata[31:16];
            ADDR_MEM_RDATA + 7'd2:   read_value = mem_rdata[47:32];
            ADDR_MEM_RDATA + 7'd3:   read_value = mem_rdata[63:48];
            ADDR_MEM_WDATA:          read_value = mem_wdata[15:0];
            ADDR_MEM_WDATA + 7'd1:   read_value = mem_wdata[31:16];
            ADDR_MEM_WDATA + 7'd2:   read_value = mem_wdata[47:32];
            ADDR_MEM_WDATA + 7'd3:   read_value = mem_wdata[63:48];
            ADDR_ACT_VALID:          read_value = act_valid[15:0];
            ADDR_ACT_VALID + 7'd1:   read_value = act_valid[31:16];
            ADDR_ACT_VALID + 7'd2:   read_value = act_valid[47:32];
            ADDR_ACT_VALID + 7'd3:   read_value = act_valid[63:48];
            ADDR_ACT_VALID + 7'd4:   read_value = act_valid[79:64];
            ADDR_ACT_VALID + 7'd5:   read_value = act_valid[95:80];
            ADDR_NEXT_VALID:         read_value = next_valid[15:0];
            ADDR_NEXT_VALID + 7'd1:  read_value = next_valid[31:16];
            ADDR_NEXT_VALID + 7'd2:  read_value = next_valid[47:32];
            ADDR_NEXT_VALID + 7'd3:  read_value = next_valid[63:48];
            ADDR_NEXT_VALID + 7'd4:  read_value = next_valid[79:64];
            ADDR_NEXT_VALID + 7'd5:  read_value = next_valid[95:80];
            default:                 read_value = 16'd0;
        endcase
    end

    // hold the read value until the next request
    clk_gate u_cg_read_value (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (do_read),
        .test_enable (scan_en),
        .gated_clk   (gclk_read_value)
    );

    always_ff @(posedge gclk_read_value or negedge rst_n) begin
        if (!rst_n) begin
            spi_rdata <= 16'd0;
        end else begin
            spi_rdata <= read_value;
        end
    end

endmodule
