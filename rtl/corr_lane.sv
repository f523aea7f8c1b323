// Correlator lane

module corr_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               sample_valid,
    input  logic               sample_first,
    input  logic               sample_last,
    input  logic signed [15:0] sample_i,
    input  logic signed [15:0] sample_q,
    input  logic [1:0]         symbol,

    input  logic               tap_valid,
    input  logic               tap_clear,
    input  logic               tap_negate,
    input  logic signed [15:0] tap_a,
    input  logic signed [15:0] tap_b,

    output logic signed [15:0] gain_i,
    output logic signed [15:0] gain_q,
    output logic signed [32:0] product
);

    logic signed [39:0] acc_i;
    logic signed [39:0] acc_q;
    logic               last_term;
    logic               last_acc;
    logic               square_q;
    logic signed [15:0] round_i;
    logic signed [15:0] round_q;
    logic               gclk_gain;

    logic               mul_valid;
    logic               mul_clear;
    logic               mul_negate;
    logic signed [15:0] mul_a;
    logic signed [15:0] mul_b;

    // round and saturate the gain
    function automatic logic signed [15:0] gain_round(input logic signed [39:0] value);
        if (value[39:24] == {16{value[24]}}) begin
            gain_round = value[24:9];
        end else begin
            gain_round = value[39] ? 16'sh8000 : 16'sh7fff;
        end
    endfunction

    cmac u_cmac (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .sample_valid (sample_valid),
        .sample_first (sample_first),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .symbol       (symbol),
        .acc_i        (acc_i),
        .acc_q        (acc_q),
        .mul_valid    (mul_valid),
        .mul_clear    (mul_clear),
        .mul_negate   (mul_negate),
        .mul_a        (mul_a),
        .mul_b        (mul_b),
        .mul_sum      (product)
    );

    // track the pass end
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_term <= 1'b0;
            last_acc  <= 1'b0;
            square_q  <= 1'b0;
        end else begin
            last_term <= sample_valid && sample_last;
            last_acc  <= last_term;
            square_q  <= last_acc;
        end
    end

    // Copy the gain out at the pass end, so that the next pass can accumulate
    // while this one is compared.
    assign round_i = gain_round(acc_i);
    assign round_q = gain_round(acc_q);

    clk_gate u_cg_gain (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (last_acc),
        .test_enable (scan_en),
        .gated_clk   (gclk_gain)
    );

    always_ff @(posedge gclk_gain) begin
        gain_i <= round_i;
        gain_q <= round_q;
    end

    // square the gain, else take tap operands
    always_comb begin
        if (last_acc) begin
            mul_valid  = 1'b1;
            mul_clear  = 1'b1;
            mul_negate = 1'b0;
            mul_a      = round_i;
            mul_b      = round_i;
        end else if (square_q) begin
            mul_valid  = 1'b1;
            mul_clear  = 1'b0;
            mul_negate = 1'b0;
            mul_a      = gain_q;
            mul_b      = gain_q;
        end else begin
            mul_valid  = tap_valid;
            mul_clear  = tap_clear;
            mul_negate = tap_negate;
            mul_a      = tap_a;
            mul_b      = tap_b;
        end
    end

endmodule
