// Training PN generator

module pn_gen (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        load,
    input  logic [15:0] seed,
    input  logic        advance,
    output logic [1:0]  symbol
);

    logic [15:0] state;
    logic [15:0] after_first;
    logic        first_bit;
    logic        second_bit;
    logic        gclk_state;

    // two steps per symbol, first bit for I and second for Q
    assign first_bit   = state[15] ^ state[13] ^ state[12] ^ state[10];
    assign after_first = {state[14:0], first_bit};
    assign second_bit  = after_first[15] ^ after_first[13] ^ after_first[12] ^ after_first[10];
    assign symbol      = {second_bit, first_bit};

    // load the seed, an all-zero seed would lock the register
    clk_gate u_cg_state (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (load || advance),
        .test_enable (scan_en),
        .gated_clk   (gclk_state)
    );

    always_ff @(posedge gclk_state or negedge rst_n) begin
        if (!rst_n) begin
            state <= 16'd1;
        end else if (load) begin
            state <= (seed == 16'd0) ? 16'd1 : seed;
        end else begin
            state <= {after_first[14:0], second_bit};
        end
    end

endmodule
