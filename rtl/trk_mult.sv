// Tracker shared multiplier

module trk_mult (
    input  logic               clk,
    input  logic signed [21:0] a,
    input  logic signed [15:0] b,
    input  logic               add_half,
    output logic signed [37:0] product,
    output logic signed [37:0] product_delayed
);

    logic signed [21:0] a_reg;
    logic signed [15:0] b_reg;
    logic               half_reg;
    logic               half_late;
    logic signed [7:0]  b_high;
    logic signed [8:0]  b_low;
    logic signed [29:0] low_next;
    logic signed [29:0] high_next;
    logic signed [29:0] low_part;
    logic signed [29:0] high_part;
    logic signed [37:0] joined;

    // register the operands
    always_ff @(posedge clk) begin
        a_reg    <= a;
        b_reg    <= b;
        half_reg <= add_half;
    end

    // split b into bytes so that each stage holds one 22 x 8 array
    assign b_high    = b_reg[15:8];
    assign b_low     = {1'b0, b_reg[7:0]};
    assign low_next  = a_reg * b_low;
    assign high_next = a_reg * b_high;

    always_ff @(posedge clk) begin
        low_part  <= low_next;
        high_part <= high_next;
        half_late <= half_reg;
    end

    // Join the halves. The Farrow products also take their rounding half at
    // bit 15 here, and one older product is kept for paired sums.
    assign joined = 38'(low_part) + (38'(high_part) <<< 8) + {22'd0, half_late, 15'd0};

    always_ff @(posedge clk) begin
        product         <= joined;
        product_delayed <= product;
    end

endmodule
