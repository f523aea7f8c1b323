// Path list control and swap

module plist_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        training_start,
    input  logic        swap_req,
    output logic        swap_done,
    output logic        swapped,
    output logic [95:0] act_valid,
    output logic [95:0] next_valid,
    output logic        list_ready,
    input  logic        retire,
    input  logic [6:0]  retire_index,
    input  logic        est_clear_next,
    input  logic        est_set_valid,
    input  logic [6:0]  est_index,
    input  logic        est_done,
    input  logic        est_abort,
    input  logic        commit,
    input  logic        next_valid_wr,
    input  logic [2:0]  next_valid_wr_word,
    input  logic [15:0] next_valid_wr_data,
    input  logic        trk_l_req,
    input  logic        trk_l_we,
    input  logic [7:0]  trk_l_addr,
    input  logic [63:0] trk_l_wdata,
    output logic        trk_l_gnt,
    output logic        trk_l_rvalid,
    output logic [63:0] trk_l_rdata,
    input  logic        est_l_req,
    input  logic        est_l_we,
    input  logic [7:0]  est_l_addr,
    input  logic [63:0] est_l_wdata,
    output logic        est_l_gnt,
    output logic        est_l_rvalid,
    output logic [63:0] est_l_rdata,
    input  logic        spi_l_req,
    input  logic        spi_l_we,
    input  logic        spi_l_role,
    input  logic [7:0]  spi_l_addr,
    input  logic [63:0] spi_l_wdata,
    output logic        spi_l_gnt,
    output logic        spi_l_rvalid,
    output logic [63:0] spi_l_rdata
);

    localparam logic [3:0] SW_IDLE    = 4'd0;
    localparam logic [3:0] SW_CHANNEL = 4'd1;
    localparam logic [3:0] SW_SETUP   = 4'd2;
    localparam logic [3:0] SW_ROUND   = 4'd3;
    localparam logic [3:0] SW_DRAIN   = 4'd4;
    localparam logic [3:0] SW_DECIDE  = 4'd5;
    localparam logic [3:0] SW_ISSUE   = 4'd6;
    localparam logic [3:0] SW_UNM1    = 4'd7;
    localparam logic [3:0] SW_ANGLE   = 4'd8;
    localparam logic [3:0] SW_FLUSH   = 4'd9;
    localparam logic [3:0] SW_SWITCH  = 4'd10;

    localparam logic [2:0] TAG_NONE   = 3'd0;
    localparam logic [2:0] TAG_SETUP  = 3'd1;
    localparam logic [2:0] TAG_COLUMN = 3'd2;
    localparam logic [2:0] TAG_GAIN   = 3'd3;
    localparam logic [2:0] TAG_WORD1  = 3'd4;
    localparam logic [2:0] TAG_UNM0   = 3'd5;
    localparam logic [2:0] TAG_UNM1   = 3'd6;

    localparam logic [1:0] FRAC_ZERO = 2'd0;
    localparam logic [1:0] FRAC_LOW  = 2'd1;
    localparam logic [1:0] FRAC_HALF = 2'd2;
    localparam logic [1:0] FRAC_HIGH = 2'd3;

    // roles and list state
    logic        active_sel;
    logic [95:0] word_hit;
    logic [95:0] act_valid_d;
    logic [95:0] next_valid_d;
    logic        handover_en;
    logic        ready_now;
    logic        do_switch;

    // swap engine state
    logic [3:0]  state;
    logic [2:0]  chan;
    logic [7:0]  chan_base;
    logic [3:0]  index;
    logic [1:0]  wait_count;
    logic [11:0] free_new;
    logic [11:0] free_act;
    logic [11:0] remaining;
    logic [11:0] match_valid;
    logic [3:0]  match_act [12];
    logic [3:0]  cur_new;
    logic [3:0]  cur_act;
    logic [15:0] new_delay [12];
    logic [11:0] ch_act_valid;
    logic [11:0] ch_next_valid;
    logic [3:0]  pick;
    logic        pick_any;
    logic        issue_path;
    logic        decide_finish;
    logic        load_channel;
    logic        load_match;
    logic        load_remaining;

    // engine memory requests
    logic        eng_act_rd;
    logic        eng_next_rd;
    logic        eng_next_wr;
    logic [7:0]  eng_act_addr;
    logic [7:0]  eng_next_rd_addr;
    logic [7:0]  eng_next_wr_addr;
    logic [63:0] eng_wdata;
    logic        next_busy;
    logic [2:0]  issue_tag;
    logic [3:0]  issue_index;
    logic [2:0]  tag_kind [3];
    logic [3:0]  tag_index [3];
    logic [2:0]  ret_kind;
    logic [3:0]  ret_index;

    // mean phase rate
    logic signed [19:0] omega_sum;
    logic [3:0]  omega_count;
    logic        mul_busy;
    logic        mul_finish;
    logic [3:0]  mul_step;
    logic signed [20:0] mul_acc;
    logic signed [20:0] mul_add;
    logic [15:0] recip;
    logic        omega_ready;
    logic signed [15:0] omega_mean;
    logic signed [20:0] omega_raw;
    logic signed [15:0] omega_sat;
    logic [23:0] omega_wide;
    logic [23:0] phase_mean;
    logic        setup_return;
    logic        add_rate;
    logic        start_multiply;

    // column search
    logic [15:0] col_int;
    logic [15:0] col_frac;
    logic [1:0]  frac_case;
    logic [16:0] window_low;
    logic        win_valid;
    logic [13:0] win_high;
    logic [13:0] win_next;
    logic [2:0]  win_fine;
    logic [1:0]  win_case;
    logic [15:0] win_f;
    logic [3:0]  win_act;
    logic        columns_busy;
    logic [16:0] delay_wide [12];
    logic [3:0]  window_offset [12];
    logic [2:0]  delay_code [12];
    logic [11:0] near;
    logic [11:0] eligible;
    logic [1:0]  rank [12];
    logic [3:0]  rank_any;
    logic [1:0]  rank_best;
    logic [3:0]  col_pick;
    logic        col_pending;
    logic        col_found;
    logic [3:0]  col_new;
    logic [3:0]  col_act;
    logic [2:0]  col_code;
    logic [15:0] col_f;
    logic [17:0] col_distance;
    logic        best_valid;
    logic [17:0] best_distance;
    logic [3:0]  best_new;
    logic [3:0]  best_act;
    logic        closer;

    // angles
    logic        cordic_start;
    logic        act_done;
    logic        new_done;
    logic [23:0] act_angle;
    logic [23:0] new_angle;
    logic        angle_ready;
    logic [23:0] phase_handed;

    // client arbitration
    logic        swap_busy;
    logic        spi_yield;
    logic [5:0]  yield_count;
    logic        est_live;
    logic        spi_on_act;
    logic        spi_act_gnt;
    logic        spi_next_gnt;
    logic        act_en;
    logic        act_we;
    logic [7:0]  act_addr;
    logic [63:0] act_wdata;
    logic        next_en;
    logic        next_we;
    logic [7:0]  next_addr;
    logic [63:0] next_wdata;
    logic [1:0]  mem_en;
    logic [1:0]  mem_we;
    logic [7:0]  mem_addr [2];
    logic [63:0] mem_wdata [2];
    logic [63:0] mem_rdata [2];
    logic [63:0] act_rdata;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] next_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2:0]  trk_tag_valid;
    logic [2:0]  est_tag_valid;
    logic [2:0]  spi_tag_valid;
    logic [2:0]  spi_tag_macro;

    // gated clocks
    logic        gclk_best;
    logic        gclk_omega_sum;
    logic        gclk_multiply;
    logic        gclk_omega_mean;
    logic        gclk_channel;
    logic        gclk_match;
    logic        gclk_remaining;
    logic        gclk_current;

    function automatic logic [7:0] path_word(input logic [7:0] base, input logic [3:0] path, input logic odd);
        return base + {3'd0, path, odd};
    endfunction

    assign ch_act_valid = act_valid[chan * 12 +: 12];
    assign ch_next_valid = next_valid[chan * 12 +: 12];
    assign ready_now = list_ready || est_done || commit;
    assign do_switch = (state == SW_SWITCH);
    assign swap_busy = (state != SW_IDLE);

    // find the lowest remaining path
    always_comb begin
        pick = 4'd0;
        pick_any = 1'b0;
        for (int i = 11; i >= 0; i--) begin
            if (remaining[i]) begin
                pick = 4'(i);
                pick_any = 1'b1;
            end
        end
    end

    // return side of the engine's reads
    assign ret_kind = tag_kind[2];
    assign ret_index = tag_index[2];
    assign next_busy = (ret_kind == TAG_GAIN) || (ret_kind == TAG_WORD1) || (ret_kind == TAG_UNM0) || (ret_kind == TAG_UNM1);
    assign act_rdata = mem_rdata[active_sel];
    assign columns_busy = (tag_kind[0] == TAG_COLUMN) || (tag_kind[1] == TAG_COLUMN) || (tag_kind[2] == TAG_COLUMN) || win_valid || col_pending;
    assign next_rdata = mem_rdata[!active_sel];

    // issue engine reads by state
    always_comb begin
        eng_act_rd = 1'b0;
        eng_next_rd = 1'b0;
        eng_act_addr = path_word(chan_base, cur_act, 1'b0);
        eng_next_rd_addr = path_word(chan_base, cur_new, 1'b1);
        issue_tag = TAG_NONE;
        issue_index = pick;
        case (state)
            SW_SETUP: begin
                if (!next_busy) begin
                    eng_act_rd = 1'b1;
                    eng_next_rd = 1'b1;
                    eng_act_addr = path_word(chan_base, index, 1'b1);
                    eng_next_rd_addr = path_word(chan_base, index, 1'b0);
                    issue_tag = TAG_SETUP;
                    issue_index = index;
                end
            end
            SW_ROUND: begin
                eng_act_rd = 1'b1;
                eng_act_addr = path_word(chan_base, pick, 1'b0);
                issue_tag = TAG_COLUMN;
            end
            SW_ISSUE: begin
                if (pick_any && omega_ready && !next_busy) begin
                    eng_next_rd = 1'b1;
                    eng_next_rd_addr = path_word(chan_base, pick, 1'b0);
                    if (match_valid[pick]) begin
                        eng_act_rd = 1'b1;
                        eng_act_addr = path_word(chan_base, match_act[pick], 1'b0);
                        issue_tag = TAG_GAIN;
                    end else begin
                        issue_tag = TAG_UNM0;
                    end
                end
            end
            SW_UNM1: begin
                if (!next_busy) begin
                    eng_next_rd = 1'b1;
                    issue_tag = TAG_UNM1;
                    issue_index = cur_new;
                end
            end
            SW_ANGLE: begin
                if ((angle_ready || (act_done && new_done)) && !next_busy) begin
                    eng_act_rd = 1'b1;
                    eng_next_rd = 1'b1;
                    eng_act_addr = path_word(chan_base, cur_act, 1'b1);
                    issue_tag = TAG_WORD1;
                    issue_index = cur_new;
                end
            end
            default: begin
                issue_tag = TAG_NONE;
            end
        endcase
    end

    // carry the kind of each engine read for three cycles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 3; s++) begin
                tag_kind[s] <= TAG_NONE;
                tag_index[s] <= '0;
            end
        end else begin
            tag_kind[0] <= issue_tag;
            tag_index[0] <= issue_index;
            for (int s = 1; s < 3; s++) begin
                tag_kind[s] <= tag_kind[s-1];
                tag_index[s] <= tag_index[s-1];
            end
        end
    end

    // compose the next-list word of a returning read
    assign omega_wide = {{8{omega_mean[15]}}, omega_mean};
    assign phase_mean = (omega_wide << 10) - (omega_wide << 3);
    assign phase_handed = act_rdata[47:24] + act_angle - new_angle;
    assign cordic_start = (ret_kind == TAG_GAIN);

    always_comb begin
        eng_next_wr = next_busy;
        eng_next_wr_addr = path_word(chan_base, ret_index, 1'b1);
        eng_wdata = {16'd0, phase_mean, omega_mean, 2'b00, next_rdata[5:0]};
        case (ret_kind)
            TAG_GAIN: begin
                eng_next_wr_addr = path_word(chan_base, ret_index, 1'b0);
                eng_wdata = {next_rdata[63:32], act_rdata[31:0]};
            end
            TAG_WORD1: begin
                eng_wdata = {act_rdata[63:48], phase_handed, act_rdata[23:8], 2'b00, next_rdata[5:0]};
            end
            TAG_UNM0: begin
                eng_next_wr_addr = path_word(chan_base, ret_index, 1'b0);
                eng_wdata = {next_rdata[63:16], 16'd0};
            end
            default: begin
                eng_wdata = {16'd0, phase_mean, omega_mean, 2'b00, next_rdata[5:0]};
            end
        endcase
    end

    angle_cordic u_angle_act (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .start   (cordic_start),
        .gain_i  (act_rdata[63:48]),
        .gain_q  (act_rdata[47:32]),
        .done    (act_done),
        .angle   (act_angle)
    );

    angle_cordic u_angle_new (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .start   (cordic_start),
        .gain_i  (next_rdata[63:48]),
        .gain_q  (next_rdata[47:32]),
        .done    (new_done),
        .angle   (new_angle)
    );

    // rank each new path against the returning active path
    assign col_int = act_rdata[31:16];

    // bound the window of eligible delays, two below to two above the active delay
    assign window_low = {col_int[15], col_int} - 17'd2;
    assign col_frac = act_rdata[15:0];

    always_comb begin
        if (col_frac == 16'd0) begin
            frac_case = FRAC_ZERO;
        end else if (!col_frac[15]) begin
            frac_case = FRAC_LOW;
        end else if (col_frac == 16'h8000) begin
            frac_case = FRAC_HALF;
        end else begin
            frac_case = FRAC_HIGH;
        end
    end

    // register the window, then rank the new paths against it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_valid <= 1'b0;
            win_high  <= '0;
            win_next  <= '0;
            win_fine  <= '0;
            win_case  <= '0;
            win_f     <= '0;
            win_act   <= '0;
        end else begin
            win_valid <= (ret_kind == TAG_COLUMN);
            win_high  <= window_low[16:3];
            win_next  <= window_low[16:3] + 14'd1;
            win_fine  <= window_low[2:0];
            win_case  <= frac_case;
            win_f     <= col_frac;
            win_act   <= ret_index;
        end
    end

    always_comb begin
        for (int p = 0; p < 12; p++) begin
            delay_wide[p] = {new_delay[p][15], new_delay[p]};
            window_offset[p] = {delay_wide[p][16:3] == win_next, delay_wide[p][2:0]} - {1'b0, win_fine};
            delay_code[p] = window_offset[p][2:0] - 3'd2;
            near[p] = ((delay_wide[p][16:3] == win_high) || (delay_wide[p][16:3] == win_next)) && (window_offset[p] <= 4'd4);
            eligible[p] = 1'b0;
            rank[p] = 2'd0;
            if (free_new[p] && near[p]) begin
                eligible[p] = 1'b1;
                case ({win_case, delay_code[p]})
                    {FRAC_ZERO, 3'd0}: rank[p] = 2'd0;
                    {FRAC_ZERO, 3'd1}: rank[p] = 2'd1;
                    {FRAC_ZERO, 3'd7}: rank[p] = 2'd1;
                    {FRAC_ZERO, 3'd2}: rank[p] = 2'd2;
                    {FRAC_ZERO, 3'd6}: rank[p] = 2'd2;
                    {FRAC_LOW, 3'd0}:  rank[p] = 2'd0;
                    {FRAC_LOW, 3'd1}:  rank[p] = 2'd1;
                    {FRAC_LOW, 3'd7}:  rank[p] = 2'd2;
                    {FRAC_LOW, 3'd2}:  rank[p] = 2'd3;
                    {FRAC_HALF, 3'd0}: rank[p] = 2'd0;
                    {FRAC_HALF, 3'd1}: rank[p] = 2'd0;
                    {FRAC_HALF, 3'd7}: rank[p] = 2'd1;
                    {FRAC_HALF, 3'd2}: rank[p] = 2'd1;
                    {FRAC_HIGH, 3'd1}: rank[p] = 2'd0;
                    {FRAC_HIGH, 3'd0}: rank[p] = 2'd1;
                    {FRAC_HIGH, 3'd2}: rank[p] = 2'd2;
                    {FRAC_HIGH, 3'd7}: rank[p] = 2'd3;
                    default:           eligible[p] = 1'b0;
                endcase
            end
        end
    end

    // keep the best-ranked new path, the lowest index among equals
    always_comb begin
        rank_any = '0;
        for (int p = 0; p < 12; p++) begin
            if (eligible[p]) begin
                rank_any[rank[p]] = 1'b1;
            end
        end
        rank_best = 2'd3;
        for (int r = 3; r >= 0; r--) begin
            if (rank_any[r]) begin
                rank_best = 2'(r);
            end
        end
        col_pick = 4'd0;
        for (int p = 11; p >= 0; p--) begin
            if (eligible[p] && (rank[p] == rank_best)) begin
                col_pick = 4'(p);
            end
        end
    end

    // convert the column winner to its distance
    always_comb begin
        case (col_code)
            3'd1:    col_distance = 18'd65536 - {2'd0, col_f};
            3'd7:    col_distance = 18'd65536 + {2'd0, col_f};
            3'd2:    col_distance = 18'd131072 - {2'd0, col_f};
            3'd6:    col_distance = 18'd131072;
            default: col_distance = {2'd0, col_f};
        endcase
    end

    // search columns and keep the closest pair
    assign closer = col_pending && col_found
                 && (!best_valid || (col_distance < best_distance) || ((col_distance == best_distance) && (col_new < best_new)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            col_pending <= 1'b0;
            col_found   <= 1'b0;
            col_new     <= '0;
            col_act     <= '0;
            col_code    <= '0;
            col_f       <= '0;
            best_valid  <= 1'b0;
        end else begin
            col_pending <= win_valid;
            col_found   <= |eligible;
            col_new     <= col_pick;
            col_act     <= win_act;
            col_code    <= delay_code[col_pick];
            col_f       <= win_f;
            if (closer) begin
                best_valid <= 1'b1;
            end
            if (state == SW_DECIDE) begin
                best_valid <= 1'b0;
            end
        end
    end

    // The enable passes through the distance compare, the deepest gate enable in this unit.
    clk_gate u_cg_best (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (closer),
        .test_enable (scan_en),
        .gated_clk   (gclk_best)
    );

    always_ff @(posedge gclk_best or negedge rst_n) begin
        if (!rst_n) begin
            best_distance <= '0;
            best_new      <= '0;
            best_act      <= '0;
        end else begin
            best_distance <= col_distance;
            best_new      <= col_new;
            best_act      <= col_act;
        end
    end

    // look up the reciprocal of the path count
    always_comb begin
        case (omega_count)
            4'd2:    recip = 16'd32768;
            4'd3:    recip = 16'd21845;
            4'd4:    recip = 16'd16384;
            4'd5:    recip = 16'd13107;
            4'd6:    recip = 16'd10923;
            4'd7:    recip = 16'd9362;
            4'd8:    recip = 16'd8192;
            4'd9:    recip = 16'd7282;
            4'd10:   recip = 16'd6554;
            4'd11:   recip = 16'd5958;
            4'd12:   recip = 16'd5461;
            default: recip = 16'd0;
        endcase
    end

    // multiply the phase rate sum by the reciprocal, one bit per cycle
    assign mul_add = mul_acc + (recip[mul_step] ? {omega_sum[19], omega_sum} : 21'sd0);
    assign omega_raw = (omega_count == 4'd1) ? {omega_sum[19], omega_sum} : mul_acc;

    // clamp the mean to the 16-bit rate field
    always_comb begin
        if (omega_raw > 21'sd32767) begin
            omega_sat = 16'sd32767;
        end else if (omega_raw < -21'sd32768) begin
            omega_sat = -16'sd32768;
        end else begin
            omega_sat = omega_raw[15:0];
        end
    end

    // pace the sum and the multiplier by the setup reads
    assign setup_return = (ret_kind == TAG_SETUP);
    assign add_rate = setup_return && ch_act_valid[ret_index];
    assign start_multiply = setup_return && (ret_index == 4'd11);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mul_busy    <= 1'b0;
            mul_finish  <= 1'b0;
            omega_ready <= 1'b0;
        end else begin
            mul_finish <= 1'b0;
            if (state == SW_CHANNEL) begin
                omega_ready <= 1'b0;
            end
            if (start_multiply) begin
                mul_busy <= 1'b1;
            end
            if (mul_busy && (mul_step == 4'd15)) begin
                mul_busy   <= 1'b0;
                mul_finish <= 1'b1;
            end
            if (mul_finish) begin
                omega_ready <= 1'b1;
            end
        end
    end

    // sum the phase rates of the channel's active paths
    clk_gate u_cg_omega_sum (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      ((state == SW_CHANNEL) || add_rate),
        .test_enable (scan_en),
        .gated_clk   (gclk_omega_sum)
    );

    always_ff @(posedge gclk_omega_sum or negedge rst_n) begin
        if (!rst_n) begin
            omega_sum   <= '0;
            omega_count <= '0;
        end else if (add_rate) begin
            omega_sum   <= omega_sum + {{4{act_rdata[23]}}, act_rdata[23:8]};
            omega_count <= omega_count + 4'd1;
        end else begin
            omega_sum   <= '0;
            omega_count <= '0;
        end
    end

    // step the multiplier
    clk_gate u_cg_multiply (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (start_multiply || mul_busy),
        .test_enable (scan_en),
        .gated_clk   (gclk_multiply)
    );

    always_ff @(posedge gclk_multiply or negedge rst_n) begin
        if (!rst_n) begin
            mul_step <= '0;
            mul_acc  <= '0;
        end else if (mul_busy) begin
            mul_step <= mul_step + 4'd1;
            mul_acc  <= mul_add >>> 1;
        end else begin
            mul_step <= '0;
            mul_acc  <= '0;
        end
    end

    // keep the clamped mean for the rate field and the phase
    clk_gate u_cg_omega_mean (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (mul_finish),
        .test_enable (scan_en),
        .gated_clk   (gclk_omega_mean)
    );

    always_ff @(posedge gclk_omega_mean or negedge rst_n) begin
        if (!rst_n) begin
            omega_mean <= '0;
        end else begin
            omega_mean <= omega_sat;
        end
    end

    // load new-path delays during setup
    for (genvar p = 0; p < 12; p++) begin : g_new_delay
        logic        gclk_new_delay;
        logic [15:0] delay;

        clk_gate u_cg_new_delay (
            .clk         (clk),
            .reset_n     (rst_n),
            .enable      (setup_return && (ret_index == 4'(p))),
            .test_enable (scan_en),
            .gated_clk   (gclk_new_delay)
        );

        always_ff @(posedge gclk_new_delay or negedge rst_n) begin
            if (!rst_n) begin
                delay <= '0;
            end else begin
                delay <= next_rdata[31:16];
            end
        end

        assign new_delay[p] = delay;
    end

    // hold the angles until the second word is written
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            angle_ready <= 1'b0;
        end else if (cordic_start || (issue_tag == TAG_GAIN)) begin
            angle_ready <= 1'b0;
        end else if (act_done && new_done) begin
            angle_ready <= 1'b1;
        end
    end

    // step the swap through the channels
    assign issue_path = (state == SW_ISSUE) && pick_any && omega_ready && !next_busy;
    assign decide_finish = !best_valid || ((free_new & ~(12'd1 << best_new)) == 12'd0) || ((free_act & ~(12'd1 << best_act)) == 12'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= SW_IDLE;
            index      <= '0;
            wait_count <= '0;
            swap_done  <= 1'b0;
            swapped    <= 1'b0;
            for (int p = 0; p < 12; p++) begin
                match_act[p] <= '0;
            end
        end else begin
            swap_done <= 1'b0;
            swapped   <= 1'b0;
            case (state)
                SW_IDLE: begin
                    if (swap_req && !ready_now) begin
                        swap_done <= 1'b1;
                    end else if (swap_req && handover_en) begin
                        state <= SW_CHANNEL;
                    end else if (swap_req) begin
                        state <= SW_SWITCH;
                    end
                end

                // skip a channel without new paths
                SW_CHANNEL: begin
                    index      <= '0;
                    wait_count <= '0;
                    if (ch_next_valid != 12'd0) begin
                        state <= SW_SETUP;
                    end else if (chan == 3'd7) begin
                        state <= SW_SWITCH;
                    end
                end

                // read new delays and active phase rates
                SW_SETUP: begin
                    if (!next_busy) begin
                        index <= index + 4'd1;
                        if (index == 4'd11) begin
                            if ((free_act == 12'd0) || (free_new == 12'd0)) begin
                                state <= SW_ISSUE;
                            end else begin
                                state <= SW_ROUND;
                            end
                        end
                    end
                end

                // read every free active path once per round
                SW_ROUND: begin
                    if ((remaining & ~(12'd1 << pick)) == 12'd0) begin
                        state <= SW_DRAIN;
                    end
                end
                SW_DRAIN: begin
                    if (!columns_busy) begin
                        state <= SW_DECIDE;
                    end
                end

                // match the closest pair or finish the rounds
                SW_DECIDE: begin
                    if (best_valid) begin
                        match_act[best_new] <= best_act;
                    end
                    if (decide_finish) begin
                        state <= SW_ISSUE;
                    end else begin
                        state <= SW_ROUND;
                    end
                end

                // rewrite each new path, handed over or not
                SW_ISSUE: begin
                    if (!pick_any) begin
                        wait_count <= '0;
                        state      <= SW_FLUSH;
                    end else if (omega_ready && !next_busy) begin
                        if (match_valid[pick]) begin
                            state <= SW_ANGLE;
                        end else begin
                            state <= SW_UNM1;
                        end
                    end
                end
                SW_UNM1: begin
                    if (!next_busy) begin
                        state <= SW_ISSUE;
                    end
                end
                SW_ANGLE: begin
                    if ((angle_ready || (act_done && new_done)) && !next_busy) begin
                        state <= SW_ISSUE;
                    end
                end

                // let the last writes land before the next channel
                SW_FLUSH: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd3) begin
                        wait_count <= '0;
                        if (chan == 3'd7) begin
                            state <= SW_SWITCH;
                        end else begin
                            state <= SW_CHANNEL;
                        end
                    end
                end

                // change roles
                SW_SWITCH: begin
                    swap_done <= 1'b1;
                    swapped   <= 1'b1;
                    state     <= SW_IDLE;
                end

                default: begin
                    state <= SW_IDLE;
                end
            endcase
        end
    end

    // move to the next channel
    assign load_channel = (state == SW_IDLE)
                       || ((state == SW_CHANNEL) && (ch_next_valid == 12'd0) && (chan != 3'd7))
                       || ((state == SW_FLUSH) && (wait_count == 2'd3));

    clk_gate u_cg_channel (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (load_channel),
        .test_enable (scan_en),
        .gated_clk   (gclk_channel)
    );

    always_ff @(posedge gclk_channel or negedge rst_n) begin
        if (!rst_n) begin
            chan      <= '0;
            chan_base <= '0;
        end else if (state == SW_IDLE) begin
            chan      <= '0;
            chan_base <= '0;
        end else begin
            chan      <= chan + 3'd1;
            chan_base <= chan_base + 8'd24;
        end
    end

    // take the channel's free paths, then mark each match
    assign load_match = (state == SW_CHANNEL) || ((state == SW_DECIDE) && best_valid);

    clk_gate u_cg_match (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (load_match),
        .test_enable (scan_en),
        .gated_clk   (gclk_match)
    );

    always_ff @(posedge gclk_match or negedge rst_n) begin
        if (!rst_n) begin
            free_new    <= '0;
            free_act    <= '0;
            match_valid <= '0;
        end else if (state == SW_CHANNEL) begin
            free_new    <= ch_next_valid;
            free_act    <= ch_act_valid;
            match_valid <= '0;
        end else begin
            free_new    <= free_new & ~(12'd1 << best_new);
            free_act    <= free_act & ~(12'd1 << best_act);
            match_valid <= match_valid | (12'd1 << best_new);
        end
    end

    // list the paths still to visit in a round or to rewrite
    assign load_remaining = ((state == SW_SETUP) && !next_busy && (index == 4'd11))
                         || (state == SW_ROUND)
                         || (state == SW_DECIDE)
                         || issue_path;

    clk_gate u_cg_remaining (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (load_remaining),
        .test_enable (scan_en),
        .gated_clk   (gclk_remaining)
    );

    always_ff @(posedge gclk_remaining or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= '0;
        end else begin
            case (state)
                SW_SETUP: begin
                    if ((free_act == 12'd0) || (free_new == 12'd0)) begin
                        remaining <= ch_next_valid;
                    end else begin
                        remaining <= free_act;
                    end
                end
                SW_DECIDE: begin
                    if (decide_finish) begin
                        remaining <= ch_next_valid;
                    end else begin
                        remaining <= free_act & ~(12'd1 << best_act);
                    end
                end
                default: begin
                    remaining <= remaining & ~(12'd1 << pick);
                end
            endcase
        end
    end

    // take the path to rewrite
    clk_gate u_cg_current (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (issue_path),
        .test_enable (scan_en),
        .gated_clk   (gclk_current)
    );

    always_ff @(posedge gclk_current or negedge rst_n) begin
        if (!rst_n) begin
            cur_new <= '0;
            cur_act <= '0;
        end else begin
            cur_new <= pick;
            cur_act <= match_act[pick];
        end
    end

    // keep the valid bits of each role
    always_comb begin
        for (int i = 0; i < 96; i++) begin
            word_hit[i] = next_valid_wr && (next_valid_wr_word == 3'(i / 16));
            act_valid_d[i] = act_valid[i] && !(retire && (retire_index == 7'(i)));
            next_valid_d[i] = (next_valid[i] && !est_clear_next && !word_hit[i]) || (est_set_valid && (est_index == 7'(i))) || (word_hit[i] && next_valid_wr_data[i % 16]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            act_valid   <= '0;
            next_valid  <= '0;
            list_ready  <= 1'b0;
            active_sel  <= 1'b0;
            handover_en <= 1'b0;
        end else begin
            if (training_start) begin
                act_valid   <= '0;
                next_valid  <= '0;
                handover_en <= 1'b0;
            end else if (do_switch) begin
                act_valid   <= next_valid;
                next_valid  <= '0;
                handover_en <= 1'b1;
            end else begin
                act_valid  <= act_valid_d;
                next_valid <= next_valid_d;
            end

            if (do_switch) begin
                active_sel <= !active_sel;
            end

            if (training_start || do_switch || est_clear_next || est_abort) begin
                list_ready <= 1'b0;
            end else if (est_done || commit) begin
                list_ready <= 1'b1;
            end
        end
    end

    // let SPI through one cycle in 64 while it waits on the estimator
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            yield_count <= '0;
        end else if (spi_l_req && !spi_l_gnt) begin
            yield_count <= yield_count + 6'd1;
        end else begin
            yield_count <= '0;
        end
    end

    // grant clients: tracker on the active list, estimator on the next, SPI by role
    assign spi_yield = (yield_count == 6'd63);
    assign est_live = est_l_req && !spi_yield;
    assign spi_on_act = !spi_l_role;
    assign trk_l_gnt = trk_l_req && !swap_busy;
    assign est_l_gnt = est_live && !swap_busy;
    assign spi_act_gnt = spi_l_req && spi_on_act && !swap_busy && !trk_l_req;
    assign spi_next_gnt = spi_l_req && !spi_on_act && !swap_busy && !est_live;
    assign spi_l_gnt = spi_act_gnt || spi_next_gnt;

    // steer the active-role macro
    always_comb begin
        act_en = 1'b0;
        act_we = 1'b0;
        act_addr = spi_l_addr;
        act_wdata = spi_l_wdata;
        if (swap_busy) begin
            act_en = eng_act_rd;
            act_addr = eng_act_addr;
        end else if (trk_l_gnt) begin
            act_en = 1'b1;
            act_we = trk_l_we;
            act_addr = trk_l_addr;
            act_wdata = trk_l_wdata;
        end else if (spi_act_gnt) begin
            act_en = 1'b1;
            act_we = spi_l_we;
        end
    end

    // steer the next-role macro
    always_comb begin
        next_en = 1'b0;
        next_we = 1'b0;
        next_addr = spi_l_addr;
        next_wdata = spi_l_wdata;
        if (swap_busy) begin
            next_en = eng_next_rd || eng_next_wr;
            next_we = eng_next_wr;
            next_addr = eng_next_wr ? eng_next_wr_addr : eng_next_rd_addr;
            next_wdata = eng_wdata;
        end else if (est_l_gnt) begin
            next_en = 1'b1;
            next_we = est_l_we;
            next_addr = est_l_addr;
            next_wdata = est_l_wdata;
        end else if (spi_next_gnt) begin
            next_en = 1'b1;
            next_we = spi_l_we;
        end
    end

    // register the controls of each macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_en <= '0;
            mem_we <= '0;
            for (int m = 0; m < 2; m++) begin
                mem_addr[m] <= '0;
            end
        end else begin
            mem_en[active_sel]    <= act_en;
            mem_we[active_sel]    <= act_we;
            mem_addr[active_sel]  <= act_addr;
            mem_en[!active_sel]   <= next_en;
            mem_we[!active_sel]   <= next_we;
            mem_addr[!active_sel] <= next_addr;
        end
    end

    // register each macro's write data on the writes of its role
    for (genvar m = 0; m < 2; m++) begin : g_write_data
        logic        active;
        logic        gclk_write_data;
        logic [63:0] word;

        assign active = (active_sel == 1'(m));

        clk_gate u_cg_write_data (
            .clk         (clk),
            .reset_n     (rst_n),
            .enable      (active ? act_we : next_we),
            .test_enable (scan_en),
            .gated_clk   (gclk_write_data)
        );

        always_ff @(posedge gclk_write_data or negedge rst_n) begin
            if (!rst_n) begin
                word <= '0;
            end else if (active) begin
                word <= act_wdata;
            end else begin
                word <= next_wdata;
            end
        end

        assign mem_wdata[m] = word;
    end

    sram_256x64 u_plist_0 (
        .clk   (clk),
        .en    (mem_en[0]),
        .we    (mem_we[0]),
        .addr  (mem_addr[0]),
        .wdata (mem_wdata[0]),
        .rdata (mem_rdata[0])
    );

    sram_256x64 u_plist_1 (
        .clk   (clk),
        .en    (mem_en[1]),
        .we    (mem_we[1]),
        .addr  (mem_addr[1]),
        .wdata (mem_wdata[1]),
        .rdata (mem_rdata[1])
    );

    // track client reads for three cycles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trk_tag_valid <= '0;
            est_tag_valid <= '0;
            spi_tag_valid <= '0;
            spi_tag_macro <= '0;
        end else begin
            trk_tag_valid <= {trk_tag_valid[1:0], trk_l_gnt && !trk_l_we};
            est_tag_valid <= {est_tag_valid[1:0], est_l_gnt && !est_l_we};
            spi_tag_valid <= {spi_tag_valid[1:0], spi_l_gnt && !spi_l_we};
            spi_tag_macro <= {spi_tag_macro[1:0], spi_on_act ? active_sel : !active_sel};
        end
    end

    // route read data back to its client
    assign trk_l_rvalid = trk_tag_valid[2];
    assign est_l_rvalid = est_tag_valid[2];
    assign spi_l_rvalid = spi_tag_valid[2];
    assign trk_l_rdata = act_rdata;
    assign est_l_rdata = next_rdata;
    assign spi_l_rdata = mem_rdata[spi_tag_macro[2]];

    // one access per macro, engine alone during a swap
    always @(posedge clk) begin
        assert (!(trk_l_gnt && spi_act_gnt) && !(est_l_gnt && spi_next_gnt));
        assert (!(eng_next_rd && eng_next_wr));
        assert (!(swap_busy && (trk_l_req || est_l_req)));
    end

    // Tracker and estimator read data follow the role at return time, so none of their reads may be in flight when the roles change.
    always @(posedge clk) begin
        assert (!(do_switch && ((trk_tag_valid != 3'd0) || (est_tag_valid != 3'd0))));
    end

endmodule
