// Feedback tap products and selection

module est_taps (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               start,
    input  logic               abort,
    input  logic [3:0]         path_count,
    input  logic [7:0]         channel_mask,
    output logic               done,

    output logic               h_req,
    output logic               h_we,
    output logic [8:0]         h_addr,
    output logic [63:0]        h_wdata,
    input  logic               h_gnt,
    input  logic               h_rvalid,
    input  logic [63:0]        h_rdata,

    output logic               l_req,
    output logic               l_we,
    output logic [7:0]         l_addr,
    output logic [63:0]        l_wdata,
    input  logic               l_gnt,
    input  logic               l_rvalid,
    input  logic [63:0]        l_rdata,

    output logic               mul_valid,
    output logic               mul_clear,
    output logic               mul_negate,
    output logic signed [15:0] mul_a,
    output logic signed [15:0] mul_b,
    input  logic signed [32:0] mul_sum
);

    // The lag sums use pair 0 of the estimated bank, whose residuals are no
    // longer needed. A.i is at word L, A.q at 128 + L and N at 256 + L.
    localparam logic [1:0] AREA_REAL   = 2'd0;
    localparam logic [1:0] AREA_IMAG   = 2'd1;
    localparam logic [1:0] AREA_METRIC = 2'd2;

    typedef enum logic [4:0] {
        IDLE,
        CLEAR,
        CHANNEL,
        OUTER,
        INNER,
        CHECK,
        PRODUCT,
        MULTIPLY,
        STORE,
        ADVANCE,
        METRIC_READ,
        METRIC_ROUND,
        METRIC_SQUARE,
        METRIC_STORE,
        SCAN,
        PICK,
        TAP_READ,
        TAP_ROUND,
        TAP_WRITE
    } state_t;

    state_t             state;
    logic [7:0]         step;
    logic [2:0]         channel;
    logic [6:0]         base;
    logic [3:0]         outer;
    logic [3:0]         inner;
    logic               list_wait;
    logic signed [15:0] outer_i;
    logic signed [15:0] outer_q;
    logic [7:0]         outer_delay;
    logic signed [15:0] inner_i;
    logic signed [15:0] inner_q;
    logic [7:0]         inner_delay;
    logic               swap;
    logic [6:0]         lag;

    logic [1:0]         read_step;
    logic [1:0]         read_back;

    logic signed [47:0] acc_i;
    logic signed [47:0] acc_q;
    logic [23:0]        acc_i_low;
    logic [23:0]        acc_i_high;
    logic [23:0]        acc_q_low;
    logic [23:0]        acc_q_high;
    logic [47:0]        acc_i_next;
    logic [47:0]        acc_q_next;
    logic               carry;
    logic               add_imag;
    logic [24:0]        low_sum;
    logic [23:0]        high_sum;

    logic [6:0]         request_count;
    logic [6:0]         back_count;
    logic [31:0]        cand_metric;
    logic [6:0]         cand_lag;
    logic               eligible;
    logic               best_found;
    logic [31:0]        best_metric;
    logic [6:0]         best_lag;
    logic               have_prev;
    logic [31:0]        prev_metric;
    logic [6:0]         prev_lag;
    logic [3:0]         tap;

    logic signed [15:0] low_i;
    logic signed [15:0] low_q;
    logic signed [15:0] high_i;
    logic signed [15:0] high_q;
    logic signed [15:0] metric_i;
    logic signed [15:0] metric_q;
    logic [27:0]        tap_i;
    logic [27:0]        tap_q;
    logic               read_phase;

    logic               step_load;
    logic               outer_load;
    logic               inner_load;
    logic               read_real;
    logic               read_imag;
    logic               rounding;
    logic               scan_return;
    logic               take_best;
    logic               prev_load;
    logic               gclk_step;
    logic               gclk_outer;
    logic               gclk_inner;
    logic               gclk_acc_i_low;
    logic               gclk_acc_i_high;
    logic               gclk_acc_q_low;
    logic               gclk_acc_q_high;
    logic               gclk_best;
    logic               gclk_prev;

    // round to b = sat16((A + 32768) >>> 16)
    function automatic logic signed [15:0] metric_round(input logic signed [47:0] value);
        logic [31:0] scaled;
        scaled = value[47:16] + 32'(value[15]);
        if (scaled[31:15] == {17{scaled[15]}}) begin
            metric_round = scaled[15:0];
        end else begin
            metric_round = scaled[31] ? 16'sh8000 : 16'sh7fff;
        end
    endfunction

    // round to B = sat28((A + 2048) >>> 12)
    function automatic logic [27:0] tap_round(input logic signed [47:0] value);
        logic [35:0] scaled;
        scaled = value[47:12] + 36'(value[11]);
        if (scaled[35:27] == {9{scaled[27]}}) begin
            tap_round = scaled[27:0];
        end else begin
            tap_round = scaled[35] ? 28'h8000000 : 28'h7ffffff;
        end
    endfunction

    // order the pair by delay
    assign low_i    = swap ? inner_i : outer_i;
    assign low_q    = swap ? inner_q : outer_q;
    assign high_i   = swap ? outer_i : inner_i;
    assign high_q   = swap ? outer_q : inner_q;
    assign metric_i = metric_round(acc_i);
    assign metric_q = metric_round(acc_q);
    assign tap_i    = tap_round(acc_i);
    assign tap_q    = tap_round(acc_q);

    // drive history requests
    assign read_phase = state == PRODUCT || state == METRIC_READ || state == TAP_READ;

    always_comb begin
        h_req   = 1'b0;
        h_we    = 1'b0;
        h_addr  = 9'd0;
        h_wdata = 64'd0;
        if (state == CLEAR) begin
            h_req  = 1'b1;
            h_we   = 1'b1;
            h_addr = {1'b0, step};
        end else if (read_phase) begin
            h_req  = read_step != 2'd2;
            h_addr = {read_step[0] ? AREA_IMAG : AREA_REAL, lag};
        end else if (state == STORE) begin
            h_req   = 1'b1;
            h_we    = 1'b1;
            h_addr  = {step[0] ? AREA_IMAG : AREA_REAL, lag};
            h_wdata = step[0] ? 64'(acc_q) : 64'(acc_i);
        end else if (state == METRIC_STORE) begin
            h_req   = 1'b1;
            h_we    = 1'b1;
            h_addr  = {AREA_METRIC, lag};
            h_wdata = {32'd0, mul_sum[31:0]};
        end else if (state == SCAN) begin
            h_req  = request_count != 7'd127;
            h_addr = {AREA_METRIC, request_count + 7'd1};
        end
    end

    // drive list requests
    always_comb begin
        l_req   = 1'b0;
        l_we    = 1'b0;
        l_addr  = 8'd0;
        l_wdata = best_found ? {acc_i[27:0], acc_q[27:0], 1'b1, best_lag} : 64'd0;
        if (state == OUTER) begin
            l_req  = !list_wait;
            l_addr = {base + 7'(outer), 1'b0};
        end else if (state == INNER) begin
            l_req  = !list_wait;
            l_addr = {base + 7'(inner), 1'b0};
        end else if (state == TAP_WRITE) begin
            l_req  = 1'b1;
            l_we   = 1'b1;
            l_addr = {4'hc, tap};
        end
    end

    // drive multiplier operations
    always_comb begin
        mul_valid  = 1'b0;
        mul_clear  = 1'b0;
        mul_negate = 1'b0;
        mul_a      = low_i;
        mul_b      = high_i;
        if (state == MULTIPLY) begin
            case (step)
                8'd0: begin
                    mul_valid = 1'b1;
                    mul_clear = 1'b1;
                end
                8'd1: begin
                    mul_valid = 1'b1;
                    mul_a     = low_q;
                    mul_b     = high_q;
                end
                8'd3: begin
                    mul_valid = 1'b1;
                    mul_clear = 1'b1;
                    mul_b     = high_q;
                end
                8'd4: begin
                    mul_valid  = 1'b1;
                    mul_negate = 1'b1;
                    mul_a      = low_q;
                end
                default: begin
                    mul_valid = 1'b0;
                end
            endcase
        end else if (state == METRIC_SQUARE && step[7:1] == 7'd0) begin
            mul_valid = 1'b1;
            mul_clear = !step[0];
            mul_a     = step[0] ? acc_q[15:0] : acc_i[15:0];
            mul_b     = step[0] ? acc_q[15:0] : acc_i[15:0];
        end
    end

    // Add in two 24-bit halves on consecutive cycles. The term is read straight
    // from the multiplier, which holds it for both.
    always_comb begin
        if (add_imag) begin
            low_sum  = {1'b0, acc_q[23:0]} + {1'b0, mul_sum[23:0]};
            high_sum = acc_q[47:24] + {{15{mul_sum[32]}}, mul_sum[32:24]} + 24'(carry);
        end else begin
            low_sum  = {1'b0, acc_i[23:0]} + {1'b0, mul_sum[23:0]};
            high_sum = acc_i[47:24] + {{15{mul_sum[32]}}, mul_sum[32:24]} + 24'(carry);
        end
    end

    // rank after the previous tap
    assign cand_metric = h_rdata[31:0];
    assign cand_lag    = back_count + 7'd1;
    assign eligible = cand_metric != 32'd0
                   && (!have_prev
                       || cand_metric < prev_metric
                       || (cand_metric == prev_metric && cand_lag > prev_lag));
    assign take_best = eligible && (!best_found || cand_metric > best_metric);

    // sequence the tap phase
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            done           <= 1'b0;
            channel        <= 3'd0;
            base           <= 7'd0;
            outer          <= 4'd0;
            inner          <= 4'd0;
            list_wait      <= 1'b0;
            lag            <= 7'd0;
            read_step      <= 2'd0;
            read_back      <= 2'd0;
            request_count  <= 7'd0;
            back_count     <= 7'd0;
            best_found     <= 1'b0;
            have_prev      <= 1'b0;
            tap            <= 4'd0;
            swap           <= 1'b0;
            add_imag       <= 1'b0;
            carry          <= 1'b0;
        end else if (abort) begin
            state          <= IDLE;
            done           <= 1'b0;
            list_wait      <= 1'b0;
            add_imag       <= 1'b0;
        end else begin
            done           <= 1'b0;
            if (read_phase && h_req && h_gnt) begin
                read_step <= read_step + 2'd1;
            end
            if (read_phase && h_rvalid) begin
                read_back <= read_back + 2'd1;
            end

            case (state)
                IDLE: begin
                    if (start) begin
                        state <= CLEAR;
                    end
                end

                // zero the lag accumulators
                CLEAR: begin
                    if (h_gnt) begin
                        if (step == 8'd255) begin
                            state   <= CHANNEL;
                            channel <= 3'd0;
                        end
                    end
                end

                CHANNEL: begin
                    if (channel_mask[channel] && path_count > 4'd1) begin
                        state <= OUTER;
                        base  <= 7'({channel, 3'd0}) + 7'({channel, 2'd0});
                        outer <= 4'd0;
                    end else if (channel == 3'd7) begin
                        state     <= METRIC_READ;
                        lag       <= 7'd1;
                        read_step <= 2'd0;
                        read_back <= 2'd0;
                    end else begin
                        channel <= channel + 3'd1;
                    end
                end

                // fetch path gains and delays
                OUTER: begin
                    if (l_req && l_gnt) begin
                        list_wait <= 1'b1;
                    end
                    if (list_wait && l_rvalid) begin
                        list_wait <= 1'b0;
                        inner     <= outer + 4'd1;
                        state     <= INNER;
                    end
                end

                INNER: begin
                    if (l_req && l_gnt) begin
                        list_wait <= 1'b1;
                    end
                    if (list_wait && l_rvalid) begin
                        list_wait <= 1'b0;
                        state     <= CHECK;
                    end
                end

                CHECK: begin
                    if (outer_delay != inner_delay && outer_delay[0] == inner_delay[0]) begin
                        swap         <= inner_delay < outer_delay;
                        lag          <= inner_delay < outer_delay ? 7'((outer_delay - inner_delay) >> 1)
                                                                  : 7'((inner_delay - outer_delay) >> 1);
                        read_step    <= 2'd0;
                        read_back    <= 2'd0;
                        state        <= PRODUCT;
                    end else begin
                        state <= ADVANCE;
                    end
                end

                PRODUCT: begin
                    if (read_back == 2'd2) begin
                        state <= MULTIPLY;
                    end
                end

                // The real part of conj(g_low) * g_high is ready at step 4 and the
                // imaginary part at step 7.
                MULTIPLY: begin
                    case (step)
                        8'd4: begin
                            carry <= low_sum[24];
                        end
                        8'd6: begin
                            add_imag <= 1'b1;
                        end
                        8'd7: begin
                            carry <= low_sum[24];
                        end
                        8'd8: begin
                            add_imag <= 1'b0;
                            state    <= STORE;
                        end
                        default: begin
                        end
                    endcase
                end

                STORE: begin
                    if (h_gnt) begin
                        if (step[0]) begin
                            state <= ADVANCE;
                        end
                    end
                end

                // step to the next pair
                ADVANCE: begin
                    if (inner == path_count - 4'd1) begin
                        if (outer == path_count - 4'd2) begin
                            if (channel == 3'd7) begin
                                state     <= METRIC_READ;
                                lag       <= 7'd1;
                                read_step <= 2'd0;
                                read_back <= 2'd0;
                            end else begin
                                state   <= CHANNEL;
                                channel <= channel + 3'd1;
                            end
                        end else begin
                            state <= OUTER;
                            outer <= outer + 4'd1;
                        end
                    end else begin
                        state <= INNER;
                        inner <= inner + 4'd1;
                    end
                end

                // compute every lag metric
                METRIC_READ: begin
                    if (read_back == 2'd2) begin
                        state <= METRIC_ROUND;
                    end
                end

                // keep b in place of A, so the squares start from registers
                METRIC_ROUND: begin
                    state <= METRIC_SQUARE;
                end

                // N stays in the multiplier from step 4 until the next lag.
                METRIC_SQUARE: begin
                    if (step == 8'd4) begin
                        state <= METRIC_STORE;
                    end
                end

                METRIC_STORE: begin
                    if (h_gnt) begin
                        if (lag == 7'd127) begin
                            state         <= SCAN;
                            request_count <= 7'd0;
                            back_count    <= 7'd0;
                            best_found    <= 1'b0;
                            have_prev     <= 1'b0;
                            tap           <= 4'd0;
                        end else begin
                            state     <= METRIC_READ;
                            lag       <= lag + 7'd1;
                            read_step <= 2'd0;
                            read_back <= 2'd0;
                        end
                    end
                end

                // scan the metrics once per tap
                SCAN: begin
                    if (h_req && h_gnt) begin
                        request_count <= request_count + 7'd1;
                    end
                    if (h_rvalid) begin
                        back_count <= back_count + 7'd1;
                        if (take_best) begin
                            best_found <= 1'b1;
                        end
                    end
                    if (back_count == 7'd127) begin
                        state <= PICK;
                    end
                end

                PICK: begin
                    if (best_found) begin
                        state     <= TAP_READ;
                        lag       <= best_lag;
                        read_step <= 2'd0;
                        read_back <= 2'd0;
                    end else begin
                        state <= TAP_WRITE;
                    end
                end

                TAP_READ: begin
                    if (read_back == 2'd2) begin
                        state <= TAP_ROUND;
                    end
                end

                // keep B in place of A, so the list write data comes from registers
                TAP_ROUND: begin
                    state <= TAP_WRITE;
                end

                // write the tap, zero once none is left
                TAP_WRITE: begin
                    if (l_gnt) begin
                        tap <= tap + 4'd1;
                        if (tap == 4'd15) begin
                            state <= IDLE;
                            done  <= 1'b1;
                        end else if (best_found) begin
                            state         <= SCAN;
                            have_prev     <= 1'b1;
                            best_found    <= 1'b0;
                            request_count <= 7'd0;
                            back_count    <= 7'd0;
                        end
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // step the phase counter
    assign step_load = !abort
                    && ((state == IDLE && start)
                        || (state == CLEAR && h_gnt)
                        || (state == PRODUCT && read_back == 2'd2)
                        || state == MULTIPLY
                        || (state == STORE && h_gnt)
                        || state == METRIC_ROUND
                        || state == METRIC_SQUARE);

    clk_gate u_cg_step (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (step_load),
        .test_enable (scan_en),
        .gated_clk   (gclk_step)
    );

    always_ff @(posedge gclk_step or negedge rst_n) begin
        if (!rst_n) begin
            step <= 8'd0;
        end else begin
            case (state)
                CLEAR, STORE, METRIC_SQUARE: begin
                    step <= step + 8'd1;
                end
                MULTIPLY: begin
                    step <= step == 8'd8 ? 8'd0 : step + 8'd1;
                end
                default: begin
                    step <= 8'd0;
                end
            endcase
        end
    end

    // take the outer path
    assign outer_load = !abort && state == OUTER && list_wait && l_rvalid;

    clk_gate u_cg_outer (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (outer_load),
        .test_enable (scan_en),
        .gated_clk   (gclk_outer)
    );

    always_ff @(posedge gclk_outer or negedge rst_n) begin
        if (!rst_n) begin
            outer_i     <= 16'sd0;
            outer_q     <= 16'sd0;
            outer_delay <= 8'd0;
        end else begin
            outer_i     <= l_rdata[63:48];
            outer_q     <= l_rdata[47:32];
            outer_delay <= l_rdata[23:16];
        end
    end

    // take the inner path
    assign inner_load = !abort && state == INNER && list_wait && l_rvalid;

    clk_gate u_cg_inner (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (inner_load),
        .test_enable (scan_en),
        .gated_clk   (gclk_inner)
    );

    always_ff @(posedge gclk_inner or negedge rst_n) begin
        if (!rst_n) begin
            inner_i     <= 16'sd0;
            inner_q     <= 16'sd0;
            inner_delay <= 8'd0;
        end else begin
            inner_i     <= l_rdata[63:48];
            inner_q     <= l_rdata[47:32];
            inner_delay <= l_rdata[23:16];
        end
    end

    // Load each accumulator half on its own gate, because the product sum
    // writes the halves in different steps.
    assign read_real  = read_phase && h_rvalid && read_back == 2'd0;
    assign read_imag  = read_phase && h_rvalid && read_back != 2'd0;
    assign rounding   = state == METRIC_ROUND || state == TAP_ROUND;
    assign acc_i      = {acc_i_high, acc_i_low};
    assign acc_q      = {acc_q_high, acc_q_low};

    // pick the accumulator inputs
    always_comb begin
        case (state)
            MULTIPLY: begin
                acc_i_next = {high_sum, low_sum[23:0]};
                acc_q_next = {high_sum, low_sum[23:0]};
            end
            METRIC_ROUND: begin
                acc_i_next = 48'(metric_i);
                acc_q_next = 48'(metric_q);
            end
            TAP_ROUND: begin
                acc_i_next = 48'(tap_i);
                acc_q_next = 48'(tap_q);
            end
            default: begin
                acc_i_next = h_rdata[47:0];
                acc_q_next = h_rdata[47:0];
            end
        endcase
    end

    clk_gate u_cg_acc_i_low (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (!abort && (read_real || rounding || (state == MULTIPLY && step == 8'd4))),
        .test_enable (scan_en),
        .gated_clk   (gclk_acc_i_low)
    );

    clk_gate u_cg_acc_i_high (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (!abort && (read_real || rounding || (state == MULTIPLY && step == 8'd5))),
        .test_enable (scan_en),
        .gated_clk   (gclk_acc_i_high)
    );

    clk_gate u_cg_acc_q_low (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (!abort && (read_imag || rounding || (state == MULTIPLY && step == 8'd7))),
        .test_enable (scan_en),
        .gated_clk   (gclk_acc_q_low)
    );

    clk_gate u_cg_acc_q_high (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (!abort && (read_imag || rounding || (state == MULTIPLY && step == 8'd8))),
        .test_enable (scan_en),
        .gated_clk   (gclk_acc_q_high)
    );

    always_ff @(posedge gclk_acc_i_low or negedge rst_n) begin
        if (!rst_n) begin
            acc_i_low <= 24'd0;
        end else begin
            acc_i_low <= acc_i_next[23:0];
        end
    end

    always_ff @(posedge gclk_acc_i_high or negedge rst_n) begin
        if (!rst_n) begin
            acc_i_high <= 24'd0;
        end else begin
            acc_i_high <= acc_i_next[47:24];
        end
    end

    always_ff @(posedge gclk_acc_q_low or negedge rst_n) begin
        if (!rst_n) begin
            acc_q_low <= 24'd0;
        end else begin
            acc_q_low <= acc_q_next[23:0];
        end
    end

    always_ff @(posedge gclk_acc_q_high or negedge rst_n) begin
        if (!rst_n) begin
            acc_q_high <= 24'd0;
        end else begin
            acc_q_high <= acc_q_next[47:24];
        end
    end

    // Clock the best metric on every scan return and keep the comparison as a
    // select. The comparison reads SRAM data, which must not reach a gate.
    assign scan_return = !abort && state == SCAN && h_rvalid;

    clk_gate u_cg_best (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (scan_return),
        .test_enable (scan_en),
        .gated_clk   (gclk_best)
    );

    always_ff @(posedge gclk_best or negedge rst_n) begin
        if (!rst_n) begin
            best_metric <= 32'd0;
            best_lag    <= 7'd0;
        end else if (take_best) begin
            best_metric <= cand_metric;
            best_lag    <= cand_lag;
        end
    end

    // keep the last tap for the next scan
    assign prev_load = !abort && state == TAP_WRITE && l_gnt && tap != 4'd15 && best_found;

    clk_gate u_cg_prev (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (prev_load),
        .test_enable (scan_en),
        .gated_clk   (gclk_prev)
    );

    always_ff @(posedge gclk_prev or negedge rst_n) begin
        if (!rst_n) begin
            prev_metric <= 32'd0;
            prev_lag    <= 7'd0;
        end else begin
            prev_metric <= best_metric;
            prev_lag    <= best_lag;
        end
    end

endmodule
