// Matched filter, feedback filter and decision

module mf_eq (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         symbol_begin,
    input  logic [8:0]   slot,
    input  logic         fill_start,
    input  logic [15:0]  pn_seed,
    output logic         filling,
    output logic         training,
    input  logic         tap_valid,
    input  logic [63:0]  tap_word,
    output logic         taps_busy,
    input  logic         product_start,
    input  logic         second_pass,
    input  logic [15:0]  g_i,
    input  logic [15:0]  g_q,
    input  logic [15:0]  z_i,
    input  logic [15:0]  z_q,
    input  logic [15:0]  dz_i,
    input  logic [15:0]  dz_q,
    output logic [21:0]  mul_a,
    output logic [15:0]  mul_b,
    input  logic [37:0]  product,
    output logic         product_done,
    output logic [33:0]  phase_error,
    output logic [33:0]  delay_error,
    input  logic         decide,
    input  logic         training_end,
    input  logic [5:0]   out_shift,
    output logic         symbol_ready,
    output logic [7:0]   soft_i,
    output logic [7:0]   soft_q,
    input  logic [8:0]   est_dec_addr,
    output logic [1:0]   est_dec_data
);

    logic signed [47:0] sum_i;
    logic signed [47:0] sum_q;
    logic signed [47:0] operand_i;
    logic signed [47:0] operand_q;
    logic               negate_i;
    logic               negate_q;
    logic               add_i;
    logic               add_q;
    logic [47:0]        addend_i;
    logic [47:0]        addend_q;
    logic               carry_i;
    logic               carry_q;
    logic               pending_i;
    logic [33:0]        error_addend;
    logic               error_carry;
    logic               pending_error;
    logic               restart_error;

    logic [8:0]         feedback_slot;
    logic [1:0]         feedback_symbol;
    logic               tap_first;
    logic               tap_second;
    logic [1:0]         tap_symbol;
    logic [27:0]        tap_b_i;
    logic [27:0]        tap_b_q;
    logic signed [47:0] tap_value;

    logic               running;
    logic [3:0]         step;
    logic               with_errors;
    logic [1:0]         issue_kind;
    logic [1:0]         capture_kind;
    logic               use_slope;
    logic [15:0]        vector_i;
    logic [15:0]        vector_q;
    logic [15:0]        operand_a;
    logic [15:0]        operand_b;
    logic               issue;
    logic               capture;
    logic               negate;

    logic [1:0]         decision;
    logic [1:0]         pn_symbol;
    logic               pn_advance;
    logic [6:0]         fill_count;
    logic               decision_pending;
    logic               write_request;
    logic [8:0]         write_slot;
    logic [1:0]         write_symbol;
    logic               write_taken;

    logic               shifting;
    logic               soft_done;
    logic [5:0]         shift_count;
    logic               round_i;
    logic               round_q;

    logic               fill_load;
    logic               gclk_fill;
    logic               gclk_tap;
    logic               gclk_phase_error;
    logic               gclk_delay_error;
    logic               shift_load;
    logic               gclk_shift;
    logic               soft_load;
    logic               gclk_soft;

    function automatic logic [7:0] sat8(input logic signed [47:0] value, input logic round);
        if (value > 48'sd126) begin
            return 8'h7f;
        end
        if (value < -48'sd128) begin
            return 8'h80;
        end
        return value[7:0] + {7'd0, round};
    endfunction

    // read the decision of symbol m - L for each tap
    assign feedback_slot = slot - {2'b00, tap_word[6:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_first  <= 1'b0;
            tap_second <= 1'b0;
        end else begin
            tap_first  <= tap_valid && tap_word[7];
            tap_second <= tap_first;
        end
    end

    clk_gate u_cg_tap (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (tap_valid),
        .test_enable (scan_en),
        .gated_clk   (gclk_tap)
    );

    always_ff @(posedge gclk_tap) begin
        tap_symbol <= feedback_symbol;
        tap_b_i    <= tap_word[63:36];
        tap_b_q    <= tap_word[35:8];
    end

    assign taps_busy = tap_first || tap_second || pending_i;
    assign tap_value = tap_first ? 48'(signed'(tap_b_i)) <<< 12 : 48'(signed'(tap_b_q)) <<< 12;

    // Form conj(g) z as the complex conjugate multiply-accumulate of "FPGA
    // Implementation of a Covariance Matrix Based on Complex Floating-Point
    // Arithmetic", section 1.4, in fixed point with one real product a cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step    <= 4'd0;
        end else if (product_start) begin
            running <= 1'b1;
            step    <= 4'd1;
        end else if (running) begin
            running <= !product_done;
            step    <= step + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (product_start) begin
            with_errors <= second_pass;
        end
    end

    assign product_done = running && step == (with_errors ? 4'd13 : 4'd9);

    // issue (v.i g.i), (v.q g.q), (v.q g.i), (v.i g.q), v = z' first in the second pass
    assign issue      = running && step >= 4'd1 && step <= (with_errors ? 4'd8 : 4'd4);
    assign issue_kind = 2'(step - 4'd1);
    assign use_slope  = with_errors && step <= 4'd4;
    assign vector_i   = use_slope ? dz_i : z_i;
    assign vector_q   = use_slope ? dz_q : z_q;

    always_comb begin
        case (issue_kind)
            2'd0: begin
                operand_a = vector_i;
                operand_b = g_i;
            end
            2'd1: begin
                operand_a = vector_q;
                operand_b = g_q;
            end
            2'd2: begin
                operand_a = vector_q;
                operand_b = g_i;
            end
            default: begin
                operand_a = vector_i;
                operand_b = g_q;
            end
        endcase
    end

    assign mul_a = issue ? 22'(signed'(operand_a)) : '0;
    assign mul_b = issue ? operand_b : '0;

    // take each product three steps after its issue
    assign capture      = running && step >= 4'd4 && step <= (with_errors ? 4'd11 : 4'd7);
    assign capture_kind = 2'(step - 4'd4);

    // delay error from the z' products, phase error from the z products
    always_comb begin
        if (step <= 4'd7) begin
            case (capture_kind)
                2'd0: negate = decision[0];
                2'd1: negate = decision[0];
                2'd2: negate = decision[1];
                default: negate = !decision[1];
            endcase
        end else begin
            case (capture_kind)
                2'd0: negate = !decision[1];
                2'd1: negate = !decision[1];
                2'd2: negate = decision[0];
                default: negate = !decision[0];
            endcase
        end
    end

    // Register every addend with its sign applied, and zero when idle, so that
    // the accumulators see a plain add from flops. Each sum lands one cycle
    // after its capture.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_i     <= 1'b0;
            pending_error <= 1'b0;
            addend_i      <= '0;
            addend_q      <= '0;
            carry_i       <= 1'b0;
            carry_q       <= 1'b0;
        end else begin
            pending_i     <= add_i;
            pending_error <= capture && with_errors;
            addend_i      <= add_i ? operand_i ^ {48{negate_i}} : '0;
            addend_q      <= add_q ? operand_q ^ {48{negate_q}} : '0;
            carry_i       <= add_i && negate_i;
            carry_q       <= add_q && negate_q;
        end
    end

    always_ff @(posedge clk) begin
        error_addend  <= product[33:0] ^ {34{negate}};
        error_carry   <= negate;
        restart_error <= step == 4'd4 || step == 4'd8;
    end

    clk_gate u_cg_phase_error (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (pending_error),
        .test_enable (scan_en),
        .gated_clk   (gclk_phase_error)
    );

    always_ff @(posedge gclk_phase_error) begin
        phase_error <= (restart_error ? 34'd0 : phase_error) + error_addend + 34'(error_carry);
    end

    clk_gate u_cg_delay_error (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (pending_error && restart_error),
        .test_enable (scan_en),
        .gated_clk   (gclk_delay_error)
    );

    always_ff @(posedge gclk_delay_error) begin
        delay_error <= phase_error;
    end

    // Feed the feedback sum into U with the opposite sign, so that U ends as V.
    // Each tap takes two cycles, B.i and then B.q.
    always_comb begin
        operand_i = 48'(signed'(product[33:0]));
        operand_q = 48'(signed'(product[33:0]));
        negate_i  = 1'b0;
        negate_q  = capture_kind == 2'd3;
        add_i     = capture && !with_errors && !capture_kind[1];
        add_q     = capture && !with_errors && capture_kind[1];
        if (tap_first || tap_second) begin
            operand_i = tap_value;
            operand_q = tap_value;
            negate_i  = tap_first ? !tap_symbol[0] : tap_symbol[1];
            negate_q  = tap_first ? !tap_symbol[1] : !tap_symbol[0];
            add_i     = 1'b1;
            add_q     = 1'b1;
        end
    end

    // accumulate U, which becomes V and is then shifted for the soft value
    always_ff @(posedge clk) begin
        if (symbol_begin) begin
            sum_i <= '0;
            sum_q <= '0;
        end else if (shifting && shift_count != 6'd0) begin
            sum_i <= sum_i >>> 1;
            sum_q <= sum_q >>> 1;
        end else begin
            sum_i <= sum_i + addend_i + 48'(carry_i);
            sum_q <= sum_q + addend_q + 48'(carry_q);
        end
    end

    // decide, PN symbols while training
    pn_gen u_pn_gen (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (fill_start),
        .seed    (pn_seed),
        .advance (pn_advance),
        .symbol  (pn_symbol)
    );

    assign pn_advance = (filling && write_taken) || (decide && training);

    always_ff @(posedge clk) begin
        if (decide) begin
            decision <= training ? pn_symbol : {sum_q[47], sum_i[47]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            training         <= 1'b0;
            decision_pending <= 1'b0;
        end else if (fill_start) begin
            training         <= 1'b1;
            decision_pending <= 1'b0;
        end else begin
            if (decide) begin
                decision_pending <= 1'b1;
            end else if (write_taken) begin
                decision_pending <= 1'b0;
            end
            if (decide && training_end) begin
                training <= 1'b0;
            end
        end
    end

    // count the training fill
    assign fill_load = fill_start || (filling && write_taken);

    clk_gate u_cg_fill (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (fill_load),
        .test_enable (scan_en),
        .gated_clk   (gclk_fill)
    );

    always_ff @(posedge gclk_fill or negedge rst_n) begin
        if (!rst_n) begin
            filling    <= 1'b0;
            fill_count <= 7'd0;
        end else if (fill_start) begin
            filling    <= 1'b1;
            fill_count <= 7'd0;
        end else begin
            filling    <= fill_count != 7'd127;
            fill_count <= fill_count + 7'd1;
        end
    end

    // fill slots 384 to 511 with the PN symbols of m = -128 to -1
    assign write_request = filling || decision_pending;
    assign write_slot    = filling ? {2'b11, fill_count} : slot;
    assign write_symbol  = filling ? pn_symbol : decision;

    dec_buf u_dec_buf (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .write_request   (write_request),
        .write_slot      (write_slot),
        .write_symbol    (write_symbol),
        .write_taken     (write_taken),
        .feedback_slot   (feedback_slot),
        .feedback_symbol (feedback_symbol),
        .estimate_slot   (est_dec_addr),
        .estimate_symbol (est_dec_data)
    );

    // shift V by S, keeping the last bit out for rounding
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifting  <= 1'b0;
            soft_done <= 1'b0;
        end else if (symbol_begin) begin
            shifting  <= 1'b0;
            soft_done <= 1'b0;
        end else if (decide) begin
            shifting  <= 1'b1;
        end else if (shifting && shift_count == 6'd0) begin
            shifting  <= 1'b0;
            soft_done <= 1'b1;
        end
    end

    assign symbol_ready = soft_done && !decision_pending;

    assign shift_load = decide || (shifting && shift_count != 6'd0);

    clk_gate u_cg_shift (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (shift_load),
        .test_enable (scan_en),
        .gated_clk   (gclk_shift)
    );

    always_ff @(posedge gclk_shift) begin
        if (decide) begin
            shift_count <= out_shift;
            round_i     <= 1'b0;
            round_q     <= 1'b0;
        end else begin
            shift_count <= shift_count - 6'd1;
            round_i     <= sum_i[0];
            round_q     <= sum_q[0];
        end
    end

    assign soft_load = shifting && shift_count == 6'd0;

    clk_gate u_cg_soft (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (soft_load),
        .test_enable (scan_en),
        .gated_clk   (gclk_soft)
    );

    always_ff @(posedge gclk_soft) begin
        soft_i <= sat8(sum_i, round_i);
        soft_q <= sat8(sum_q, round_q);
    end

endmodule
