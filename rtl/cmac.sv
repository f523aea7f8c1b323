// Complex conjugate multiply-accumulate

module cmac (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               sample_valid,
    input  logic               sample_first,
    input  logic signed [15:0] sample_i,
    input  logic signed [15:0] sample_q,
    input  logic [1:0]         symbol,
    output logic signed [39:0] acc_i,
    output logic signed [39:0] acc_q,

    input  logic               mul_valid,
    input  logic               mul_clear,
    input  logic               mul_negate,
    input  logic signed [15:0] mul_a,
    input  logic signed [15:0] mul_b,
    output logic signed [32:0] mul_sum
);

    logic               term_valid;
    logic               accumulator_load;
    logic               gclk_accumulator;
    logic               gclk_part_sum;
    logic               gclk_mul_sum;
    logic signed [17:0] term_i;
    logic signed [17:0] term_q;
    logic [19:0]        low_i;
    logic [19:0]        low_q;
    logic [19:0]        high_i;
    logic [19:0]        high_q;
    logic               carry_i;
    logic               carry_q;
    logic [17:0]        wide_i;
    logic [17:0]        wide_q;
    logic [17:0]        negate_i;
    logic [17:0]        negate_q;

    logic               op_valid;
    logic               op_clear;
    logic               op_negate;
    logic signed [15:0] op_a;
    logic signed [15:0] op_b;

    logic [7:0]         digit_minus;
    logic [15:0]        minus_spread;
    logic [32:0]        rows [9];
    logic [32:0]        level1 [6];
    logic [32:0]        level2 [6];
    logic [32:0]        level3 [4];
    logic [32:0]        level4 [3];
    logic [32:0]        tree_sum;
    logic [32:0]        tree_carry;
    logic [32:0]        keep_sum;
    logic [32:0]        keep_carry;

    logic               part_valid;
    logic [32:0]        part_sum;
    logic [32:0]        part_carry;
    logic [17:0]        resolve_low;
    logic [15:0]        resolve_high0;
    logic [15:0]        resolve_high1;

    // expand samples and sign masks
    assign wide_i   = {{2{sample_i[15]}}, sample_i};
    assign wide_q   = {{2{sample_q[15]}}, sample_q};
    assign negate_i = {18{symbol[0]}};
    assign negate_q = {18{symbol[1]}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= sample_valid;
        end
    end

    // Form conj(s) * r by additions and subtractions. An inverted operand takes
    // its +1 through the symbol bit added at the end.
    always_ff @(posedge clk) begin
        term_i <= (wide_i ^ negate_i) + (wide_q ^ negate_q) + 18'(symbol[0]) + 18'(symbol[1]);
        term_q <= (wide_q ^ negate_i) + (wide_i ^ ~negate_q) + 18'(symbol[0]) + 18'(!symbol[1]);
    end

    // Accumulate in two 20-bit halves to keep the adders short. The low carry
    // enters the high half one cycle later. The accumulator is loaded while
    // the first sample is still in the term stage, so no select sits in front
    // of the adders.
    assign accumulator_load = (sample_valid && sample_first) || term_valid;

    clk_gate u_cg_accumulator (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (accumulator_load),
        .test_enable (scan_en),
        .gated_clk   (gclk_accumulator)
    );

    always_ff @(posedge gclk_accumulator) begin
        if (sample_valid && sample_first) begin
            low_i   <= 20'd256;
            low_q   <= 20'd256;
            carry_i <= 1'b0;
            carry_q <= 1'b0;
            high_i  <= 20'd0;
            high_q  <= 20'd0;
        end else begin
            {carry_i, low_i} <= {1'b0, low_i} + {1'b0, 20'($signed(term_i))};
            {carry_q, low_q} <= {1'b0, low_q} + {1'b0, 20'($signed(term_q))};
            high_i           <= high_i + {20{term_i[17]}} + 20'(carry_i);
            high_q           <= high_q + {20{term_q[17]}} + 20'(carry_q);
        end
    end

    // Resolve the last carry. The first sample loads a bias of 256, so this is
    // C + 256 and the gain rounding needs no adder.
    assign acc_i = {high_i + 20'(carry_i), low_i};
    assign acc_q = {high_q + 20'(carry_q), low_q};

    // register the multiplier operands
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid    <= 1'b0;
            part_valid  <= 1'b0;
        end else begin
            op_valid    <= mul_valid;
            part_valid  <= op_valid;
        end
    end

    always_ff @(posedge clk) begin
        op_clear  <= mul_clear;
        op_negate <= mul_negate;
        op_a      <= mul_a;
        op_b      <= mul_b;
    end

    // Form radix-4 Booth rows. Each row has its sign bit inverted, and all sign
    // extensions are folded into one constant row. Negating every digit gives
    // -a * b without the overflow of -a at -32768.
    localparam logic [32:0] SIGN_CONSTANT = 33'h1aaab0000;

    for (genvar digit = 0; digit < 8; digit++) begin : g_digit
        logic        below;
        logic        one;
        logic        two;
        logic [16:0] magnitude;
        logic [16:0] row;
        if (digit == 0) begin : g_lowest
            assign below = 1'b0;
        end else begin : g_upper
            assign below = op_b[2*digit-1];
        end
        assign one                     = op_b[2*digit] ^ below;
        assign two                     = (op_b[2*digit+1] ^ op_b[2*digit]) && !one;
        assign digit_minus[digit]      = op_b[2*digit+1] ^ op_negate;
        assign magnitude               = one ? {op_a[15], op_a} : two ? {op_a, 1'b0} : 17'd0;
        assign row                     = magnitude ^ {17{digit_minus[digit]}};
        assign rows[digit]             = 33'({!row[16], row[15:0]}) << (2 * digit);
        assign minus_spread[2*digit]   = digit_minus[digit];
        assign minus_spread[2*digit+1] = 1'b0;
    end

    assign rows[8] = SIGN_CONSTANT | 33'(minus_spread);

    // The running sum stays in carry-save form and joins the next product in
    // the tree, so the second stage is a plain two-input adder.
    assign keep_sum   = op_clear ? 33'd0 : part_sum;
    assign keep_carry = op_clear ? 33'd0 : part_carry;

    // reduce eleven rows to two
    always_comb begin
        for (int group = 0; group < 3; group++) begin
            level1[2*group]   = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
            level1[2*group+1] = ((rows[3*group] & rows[3*group+1])
                              | (rows[3*group] & rows[3*group+2])
                              | (rows[3*group+1] & rows[3*group+2])) << 1;
        end
        for (int group = 0; group < 2; group++) begin
            level2[2*group]   = level1[3*group] ^ level1[3*group+1] ^ level1[3*group+2];
            level2[2*group+1] = ((level1[3*group] & level1[3*group+1])
                              | (level1[3*group] & level1[3*group+2])
                              | (level1[3*group+1] & level1[3*group+2])) << 1;
        end
        level2[4] = keep_sum;
        level2[5] = keep_carry;
        for (int group = 0; group < 2; group++) begin
            level3[2*group]   = level2[3*group] ^ level2[3*group+1] ^ level2[3*group+2];
            level3[2*group+1] = ((level2[3*group] & level2[3*group+1])
                              | (level2[3*group] & level2[3*group+2])
                              | (level2[3*group+1] & level2[3*group+2])) << 1;
        end
        level4[0]  = level3[0] ^ level3[1] ^ level3[2];
        level4[1]  = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
        level4[2]  = level3[3];
        tree_sum   = level4[0] ^ level4[1] ^ level4[2];
        tree_carry = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
    end

    // register the running sum
    clk_gate u_cg_part_sum (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (op_valid),
        .test_enable (scan_en),
        .gated_clk   (gclk_part_sum)
    );

    always_ff @(posedge gclk_part_sum) begin
        part_sum   <= tree_sum;
        part_carry <= tree_carry;
    end

    // Resolve the running sum as a carry-select sum, so that the magnitude
    // reaches the compare tree in time even when the adder is mapped for area.
    assign resolve_low   = {1'b0, part_sum[16:0]} + {1'b0, part_carry[16:0]};
    assign resolve_high0 = part_sum[32:17] + part_carry[32:17];
    assign resolve_high1 = part_sum[32:17] + part_carry[32:17] + 16'd1;

    clk_gate u_cg_mul_sum (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (part_valid),
        .test_enable (scan_en),
        .gated_clk   (gclk_mul_sum)
    );

    always_ff @(posedge gclk_mul_sum) begin
        mul_sum <= {resolve_low[17] ? resolve_high1 : resolve_high0, resolve_low[16:0]};
    end

endmodule
