// History memory wrapper, 512 x 64

module sram_512x64 (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    input  logic [1:0]  wmask,
    output logic [63:0] rdata
);

    logic [63:0] dout;
    logic [63:0] bit_mask;

    // expand the channel-half mask to bit enables
    assign bit_mask = {{32{wmask[1]}}, {32{wmask[0]}}};

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // capture read data beside the macro, with no logic ahead of the flop
    always_ff @(posedge clk) begin
        rdata <= dout;
    end

endmodule
