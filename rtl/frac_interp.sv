// Cubic Farrow interpolator

module frac_interp (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              start,
    input  logic              derivative,
    input  logic [3:0][15:0]  x_i,
    input  logic [3:0][15:0]  x_q,
    input  logic [9:0]        mu,
    output logic [21:0]       mul_a,
    output logic [15:0]       mul_b,
    output logic              mul_round,
    input  logic [37:0]       product,
    input  logic [37:0]       product_delayed,
    output logic              done,
    output logic [15:0]       y_i,
    output logic [15:0]       y_q,
    output logic [15:0]       dy_i,
    output logic [15:0]       dy_q
);

    localparam logic [15:0] ONE_SIXTH = 16'd10923;

    logic              running;
    logic [4:0]        step;
    logic              with_derivative;
    logic [9:0]        mu_reg;
    logic [11:0]       mu_triple;
    logic [1:0][15:0]  center;

    logic [3:0][15:0]  x_part;
    logic signed [16:0] diff_0_1;
    logic signed [16:0] diff_0_m1;
    logic signed [16:0] diff_2_m1;
    logic signed [16:0] diff_0_1_reg;
    logic signed [16:0] diff_0_m1_reg;
    logic signed [16:0] diff_2_m1_reg;
    logic signed [19:0] left;
    logic signed [19:0] inner;
    logic signed [19:0] outer;
    logic signed [19:0] a3_next;
    logic signed [19:0] a2_next;
    logic signed [19:0] a1_next;
    logic [1:0][19:0]  a3;
    logic [1:0][19:0]  a2;
    logic [1:0][19:0]  a1;

    logic [1:0]        round;
    logic [1:0]        slot;
    logic              part;
    logic              slope_chain;
    logic              issue;
    logic signed [21:0] chain_value;
    logic signed [21:0] base;
    logic signed [21:0] addend;
    logic signed [21:0] operand_a;
    logic [15:0]       operand_b;

    logic [15:0]       center_now;
    logic signed [21:0] rounded;
    logic signed [22:0] with_center;
    logic signed [15:0] limited;

    logic              gclk_operands;
    logic [1:0]        gclk_coefficient;
    logic              gclk_dy_i;
    logic              gclk_dy_q;
    logic              gclk_y_i;
    logic              gclk_y_q;

    function automatic logic signed [15:0] sat16(input logic signed [22:0] value);
        if (value > 23'sd32767) begin
            return 16'sh7fff;
        end
        if (value < -23'sd32768) begin
            return 16'sh8000;
        end
        return value[15:0];
    endfunction

    // sequence the steps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step    <= 5'd0;
        end else if (start) begin
            running <= 1'b1;
            step    <= 5'd1;
        end else if (running) begin
            running <= step != 5'd19;
            step    <= step + 5'd1;
        end
    end

    assign done = running && step == 5'd19;

    // hold the fraction and center samples
    clk_gate u_cg_operands (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (gclk_operands)
    );

    always_ff @(posedge gclk_operands) begin
        with_derivative <= derivative;
        mu_reg          <= mu;
        mu_triple       <= {2'b00, mu} + {1'b0, mu, 1'b0};
        center[0]       <= x_i[1];
        center[1]       <= x_q[1];
    end

    // form differences, I in the start cycle and Q in the next
    assign x_part    = running ? x_q : x_i;
    assign diff_0_1  = signed'(x_part[1]) - signed'(x_part[2]);
    assign diff_0_m1 = signed'(x_part[1]) - signed'(x_part[0]);
    assign diff_2_m1 = signed'(x_part[3]) - signed'(x_part[0]);

    always_ff @(posedge clk) begin
        diff_0_1_reg  <= diff_0_1;
        diff_0_m1_reg <= diff_0_m1;
        diff_2_m1_reg <= diff_2_m1;
    end

    // form the coefficients
    assign inner   = 20'(diff_0_1_reg);
    assign left    = 20'(diff_0_m1_reg);
    assign outer   = 20'(diff_2_m1_reg);
    assign a3_next = (inner <<< 1) + inner + outer;
    assign a2_next = -(inner <<< 1) - inner - (left <<< 1) - left;
    assign a1_next = (left <<< 1) + left - (inner <<< 2) - (inner <<< 1) - outer;

    for (genvar k = 0; k < 2; k++) begin : g_coefficient
        logic [19:0] held_a3;
        logic [19:0] held_a2;
        logic [19:0] held_a1;

        clk_gate u_cg_coefficient (
            .clk         (clk),
            .reset_n     (rst_n),
            .enable      (running && step == 5'(k + 1)),
            .test_enable (scan_en),
            .gated_clk   (gclk_coefficient[k])
        );

        always_ff @(posedge gclk_coefficient[k]) begin
            held_a3 <= a3_next;
            held_a2 <= a2_next;
            held_a1 <= a1_next;
        end

        assign a3[k] = held_a3;
        assign a2[k] = held_a2;
        assign a1[k] = held_a1;
    end

    // issue four chains in turn: y of I and Q, then y' of I and Q
    assign round       = 2'((step - 5'd2) >> 2);
    assign slot        = step[1:0] - 2'd2;
    assign part        = slot[0];
    assign slope_chain = slot[1];
    assign issue       = running && step >= 5'd2 && step <= 5'd15;

    assign chain_value = product_delayed[31:10];

    always_comb begin
        base      = chain_value;
        addend    = '0;
        operand_b = {6'd0, mu_reg};
        case (round)
            2'd0: begin
                base = 22'(signed'(a3[part]));
                if (slope_chain) begin
                    operand_b = {4'd0, mu_triple};
                end
            end
            2'd1: begin
                addend = slope_chain ? 22'(signed'(a2[part])) <<< 1 : 22'(signed'(a2[part]));
            end
            2'd2: begin
                addend = 22'(signed'(a1[part]));
                if (slope_chain) begin
                    operand_b = ONE_SIXTH;
                end
            end
            default: begin
                operand_b = ONE_SIXTH;
            end
        endcase
    end

    assign operand_a = base + addend;
    assign mul_a     = issue ? operand_a : '0;
    assign mul_b     = issue ? operand_b : '0;

    // the multiplier adds the rounding half to the products by 10923
    assign mul_round = issue && (round == 2'd3 || (round == 2'd2 && slope_chain));

    // stage the center sample a step ahead
    always_ff @(posedge clk) begin
        case (step)
            5'd16: center_now <= center[0];
            5'd17: center_now <= center[1];
            default: center_now <= '0;
        endcase
    end

    // round and limit y' at steps 15 and 16, y at 17 and 18
    assign rounded     = product[37:16];
    assign with_center = 23'(rounded) + 23'(signed'(center_now));
    assign limited     = sat16(with_center);

    clk_gate u_cg_dy_i (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (running && with_derivative && step == 5'd15),
        .test_enable (scan_en),
        .gated_clk   (gclk_dy_i)
    );

    always_ff @(posedge gclk_dy_i) begin
        dy_i <= limited;
    end

    clk_gate u_cg_dy_q (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (running && with_derivative && step == 5'd16),
        .test_enable (scan_en),
        .gated_clk   (gclk_dy_q)
    );

    always_ff @(posedge gclk_dy_q) begin
        dy_q <= limited;
    end

    clk_gate u_cg_y_i (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (running && step == 5'd17),
        .test_enable (scan_en),
        .gated_clk   (gclk_y_i)
    );

    always_ff @(posedge gclk_y_i) begin
        y_i <= limited;
    end

    clk_gate u_cg_y_q (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (running && step == 5'd18),
        .test_enable (scan_en),
        .gated_clk   (gclk_y_q)
    );

    always_ff @(posedge gclk_y_q) begin
        y_q <= limited;
    end

endmodule
