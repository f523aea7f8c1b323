// Phase rotator

module phase_rot (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         start,
    input  logic         both,
    input  logic [7:0]   phase,
    input  logic [15:0]  y_i,
    input  logic [15:0]  y_q,
    input  logic [15:0]  dy_i,
    input  logic [15:0]  dy_q,
    output logic [21:0]  mul_a,
    output logic [15:0]  mul_b,
    input  logic [37:0]  product,
    input  logic [37:0]  product_delayed,
    output logic         done,
    output logic [15:0]  z_i,
    output logic [15:0]  z_q,
    output logic [15:0]  dz_i,
    output logic [15:0]  dz_q
);

    logic               running;
    logic [3:0]         step;
    logic               with_derivative;
    logic [7:0]         phase_reg;
    logic [7:0]         lookup_phase;
    logic [6:0]         table_index;
    logic [10:0]        table_value;
    logic signed [11:0] wave;
    logic signed [11:0] sine;
    logic signed [11:0] cosine;

    logic [15:0]        operand_a;
    logic signed [11:0] operand_b;
    logic signed [27:0] pair_sum;
    logic signed [15:0] limited;

    logic               gclk_phase;
    logic               gclk_sine;
    logic               gclk_cosine;
    logic               gclk_z_i;
    logic               gclk_z_q;
    logic               gclk_dz_i;
    logic               gclk_dz_q;

    function automatic logic signed [15:0] sat16(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            return 16'sh7fff;
        end
        if (value < -17'sd32768) begin
            return 16'sh8000;
        end
        return value[15:0];
    endfunction

    // sequence the steps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step    <= 4'd0;
        end else if (start) begin
            running <= 1'b1;
            step    <= 4'd1;
        end else if (running) begin
            running <= !done;
            step    <= step + 4'd1;
        end
    end

    assign done = running && step == (with_derivative ? 4'd12 : 4'd8);

    clk_gate u_cg_phase (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (gclk_phase)
    );

    always_ff @(posedge gclk_phase) begin
        with_derivative <= both;
        phase_reg       <= phase;
    end

    // look up sine in the start cycle and cosine one quarter later
    assign lookup_phase = running ? phase_reg + 8'd64 : phase;
    assign table_index  = lookup_phase[6] ? 7'd64 - {1'b0, lookup_phase[5:0]} : {1'b0, lookup_phase[5:0]};

    trk_sine_table u_table (
        .index (table_index),
        .value (table_value)
    );

    assign wave = lookup_phase[7] ? -signed'({1'b0, table_value}) : signed'({1'b0, table_value});

    // follow the phase input while idle so that the start cycle needs no enable
    clk_gate u_cg_sine (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (!running),
        .test_enable (scan_en),
        .gated_clk   (gclk_sine)
    );

    always_ff @(posedge gclk_sine) begin
        sine <= wave;
    end

    clk_gate u_cg_cosine (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (running && step == 4'd1),
        .test_enable (scan_en),
        .gated_clk   (gclk_cosine)
    );

    always_ff @(posedge gclk_cosine) begin
        cosine <= wave;
    end

    // issue y then y' in pairs that are summed as they leave the multiplier
    always_comb begin
        case (step[1:0])
            2'd1: operand_a = step[2] ? dy_q : y_q;
            2'd2: operand_a = step[2] ? dy_i : y_i;
            2'd3: operand_a = step[2] ? dy_i : y_i;
            default: operand_a = step[2] ? y_q : dy_q;
        endcase
        operand_b = step[0] ? sine : cosine;
    end

    assign mul_a = (running && step >= 4'd1 && step <= 4'd8) ? 22'(signed'(operand_a)) : '0;
    assign mul_b = (running && step >= 4'd1 && step <= 4'd8) ? 16'(operand_b) : '0;

    // combine pairs, z at steps 5 and 7, z' at 9 and 11
    assign pair_sum = step[1] ? product[27:0] - product_delayed[27:0] : product[27:0] + product_delayed[27:0];
    assign limited  = sat16(pair_sum[27:11]);

    clk_gate u_cg_z_i (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (running && step == 4'd5),
        .test_enable (scan_en),
        .gated_clk   (gclk_z_i)
    );

    always_ff @(posedge gclk_z_i) begin
        z_i <= limited;
    end

    clk_gate u_cg_z_q (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (running && step == 4'd7),
        .test_enable (scan_en),
        .gated_clk   (gclk_z_q)
    );

    always_ff @(posedge gclk_z_q) begin
        z_q <= limited;
    end

    clk_gate u_cg_dz_i (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (running && step == 4'd9),
        .test_enable (scan_en),
        .gated_clk   (gclk_dz_i)
    );

    always_ff @(posedge gclk_dz_i) begin
        dz_i <= limited;
    end

    clk_gate u_cg_dz_q (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (running && step == 4'd11),
        .test_enable (scan_en),
        .gated_clk   (gclk_dz_q)
    );

    always_ff @(posedge gclk_dz_q) begin
        dz_q <= limited;
    end

endmodule
