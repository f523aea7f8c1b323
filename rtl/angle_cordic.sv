// Gain angle by CORDIC

module angle_cordic (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [15:0] gain_i,
    input  logic [15:0] gain_q,
    output logic        done,
    output logic [23:0] angle
);

    logic signed [19:0] x;
    logic signed [19:0] y;
    logic        [23:0] theta;
    logic         [3:0] step;
    logic               running;
    logic               zero_gain;
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;
    logic        [23:0] step_angle;
    logic signed [19:0] start_x;
    logic signed [19:0] start_y;
    logic               toward;
    logic               gclk_rotate;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        [20:0] x_sum;
    logic        [20:0] y_sum;
    logic        [24:0] theta_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    // arctangent table, 2^-24 circle
    always_comb begin
        case (step)
            4'd0:    step_angle = 24'd2097152;
            4'd1:    step_angle = 24'd1238021;
            4'd2:    step_angle = 24'd654136;
            4'd3:    step_angle = 24'd332050;
            4'd4:    step_angle = 24'd166669;
            4'd5:    step_angle = 24'd83416;
            4'd6:    step_angle = 24'd41718;
            4'd7:    step_angle = 24'd20860;
            4'd8:    step_angle = 24'd10430;
            4'd9:    step_angle = 24'd5215;
            4'd10:   step_angle = 24'd2608;
            4'd11:   step_angle = 24'd1304;
            4'd12:   step_angle = 24'd652;
            4'd13:   step_angle = 24'd326;
            4'd14:   step_angle = 24'd163;
            default: step_angle = 24'd81;
        endcase
    end

    assign toward = y[19];
    assign x_shifted = x >>> step;
    assign y_shifted = y >>> step;
    // add or subtract in one adder, with the carry in on an extra low bit
    assign x_sum = {x, 1'b1} + {y_shifted ^ {20{toward}}, toward};
    assign y_sum = {y, 1'b1} + {x_shifted ^ {20{!toward}}, !toward};
    assign theta_sum = {theta, 1'b1} + {step_angle ^ {24{toward}}, toward};

    assign start_x = {{4{gain_i[15]}}, gain_i};
    assign start_y = {{4{gain_q[15]}}, gain_q};

    // run sixteen steps from each start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running   <= 1'b0;
            zero_gain <= 1'b0;
            done      <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                running   <= 1'b1;
                zero_gain <= (gain_i == 16'd0) && (gain_q == 16'd0);
            end else if (running && (step == 4'd15)) begin
                running <= 1'b0;
                done    <= 1'b1;
            end
        end
    end

    clk_gate u_cg_rotate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (start || running),
        .test_enable (scan_en),
        .gated_clk   (gclk_rotate)
    );

    always_ff @(posedge gclk_rotate or negedge rst_n) begin
        if (!rst_n) begin
            x     <= '0;
            y     <= '0;
            theta <= '0;
            step  <= '0;

        // fold the left half plane onto the right one
        end else if (start) begin
            step <= '0;
            if (gain_i[15]) begin
                x     <= -start_x;
                y     <= -start_y;
                theta <= 24'h800000;
            end else begin
                x     <= start_x;
                y     <= start_y;
                theta <= '0;
            end

        // rotate toward the x axis
        end else begin
            x     <= x_sum[20:1];
            y     <= y_sum[20:1];
            theta <= theta_sum[24:1];
            step  <= step + 4'd1;
        end
    end

    assign angle = zero_gain ? 24'd0 : theta;

endmodule
