// Decided-symbol buffer

module dec_buf (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       write_request,
    input  logic [8:0] write_slot,
    input  logic [1:0] write_symbol,
    output logic       write_taken,
    input  logic [8:0] feedback_slot,
    output logic [1:0] feedback_symbol,
    input  logic [8:0] estimate_slot,
    output logic [1:0] estimate_symbol
);

    logic             ring_clk;
    logic [8:0]       newest;
    logic [511:0][1:0] ring;
    logic [1:0]       entry;
    logic [8:0]       feedback_age;
    logic [8:0]       estimate_age;

    // Keep the slots as a ring that turns one place per write cycle, so that
    // no flop needs a hold multiplexer. Position k holds slot newest - k.
    clk_gate u_clk_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (write_request),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
    );

    // turn past skipped slots, then take the symbol in its own slot
    assign write_taken = write_request && (newest + 9'd1 == write_slot);
    assign entry       = write_taken ? write_symbol : ring[511];

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            newest <= 9'd0;
        end else begin
            newest <= newest + 9'd1;
        end
    end

    always_ff @(posedge ring_clk) begin
        ring <= {ring[510:0], entry};
    end

    // read by age
    assign feedback_age    = newest - feedback_slot;
    assign estimate_age    = newest - estimate_slot;
    assign feedback_symbol = ring[feedback_age];
    assign estimate_symbol = ring[estimate_age];

endmodule
