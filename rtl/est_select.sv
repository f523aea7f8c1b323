// Lane compare tree

module est_select #(
    parameter int LANES = 8
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                start,
    input  logic [LANES-1:0]    lane_enable,
    input  logic [32*LANES-1:0] magnitudes,
    output logic                done,
    output logic [3:0]          index,
    output logic [31:0]         magnitude
);

    logic [31:0] leaf_magnitude [16];
    logic [31:0] pair_magnitude [8];
    logic [3:0]  pair_index [8];
    logic [31:0] quad_magnitude [4];
    logic [3:0]  quad_index [4];
    logic [31:0] half_magnitude [2];
    logic [3:0]  half_index [2];
    logic [31:0] next_magnitude;
    logic [3:0]  next_index;
    logic        middle_valid;

    // mask idle lanes to zero
    for (genvar leaf = 0; leaf < 16; leaf++) begin : g_leaf
        if (leaf < LANES) begin : g_used
            assign leaf_magnitude[leaf] = lane_enable[leaf] ? magnitudes[32*leaf +: 32] : 32'd0;
        end else begin : g_padding
            assign leaf_magnitude[leaf] = 32'd0;
        end
    end

    // Compare the first two levels. A tie keeps the lower lane, which has the
    // smaller delay.
    always_comb begin
        for (int pair = 0; pair < 8; pair++) begin
            if (leaf_magnitude[2*pair+1] > leaf_magnitude[2*pair]) begin
                pair_magnitude[pair] = leaf_magnitude[2*pair+1];
                pair_index[pair]     = 4'(2*pair + 1);
            end else begin
                pair_magnitude[pair] = leaf_magnitude[2*pair];
                pair_index[pair]     = 4'(2*pair);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int quad = 0; quad < 4; quad++) begin
            if (pair_magnitude[2*quad+1] > pair_magnitude[2*quad]) begin
                quad_magnitude[quad] <= pair_magnitude[2*quad+1];
                quad_index[quad]     <= pair_index[2*quad+1];
            end else begin
                quad_magnitude[quad] <= pair_magnitude[2*quad];
                quad_index[quad]     <= pair_index[2*quad];
            end
        end
    end

    // compare the last two levels
    always_comb begin
        for (int half = 0; half < 2; half++) begin
            if (quad_magnitude[2*half+1] > quad_magnitude[2*half]) begin
                half_magnitude[half] = quad_magnitude[2*half+1];
                half_index[half]     = quad_index[2*half+1];
            end else begin
                half_magnitude[half] = quad_magnitude[2*half];
                half_index[half]     = quad_index[2*half];
            end
        end
        if (half_magnitude[1] > half_magnitude[0]) begin
            next_magnitude = half_magnitude[1];
            next_index     = half_index[1];
        end else begin
            next_magnitude = half_magnitude[0];
            next_index     = half_index[0];
        end
    end

    always_ff @(posedge clk) begin
        magnitude <= next_magnitude;
        index     <= next_index;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            middle_valid <= 1'b0;
            done         <= 1'b0;
        end else begin
            middle_valid <= start;
            done         <= middle_valid;
        end
    end

endmodule
