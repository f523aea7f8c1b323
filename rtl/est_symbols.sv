// Estimator symbol feed

module est_symbols #(
    parameter int LANES = 8
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               restart,
    input  logic [8:0]         origin,
    input  logic               sample_shift,
    input  logic               update_load,
    input  logic [6:0]         update_offset,
    input  logic               update_fetch,
    output logic [8:0]         dec_addr,
    input  logic [1:0]         dec_data,
    output logic [1:0]         update_symbol,
    output logic [2*LANES-1:0] lane_symbols
);

    localparam int PASSES = (128 + LANES - 1) / LANES;

    logic [2*LANES-1:0] taps;
    logic [2*LANES-1:0] taps_delayed;
    logic [8:0]         lane_slot;
    logic [8:0]         update_slot;
    logic [4:0]         preload_left;
    logic [7:0]         stream_count;
    logic [4:0]         pass_number;
    logic [6:0]         pass_base;
    logic [6:0]         next_base;
    logic               preload_shift;
    logic               shift;
    logic               pass_wrap;
    logic               gclk_lane_slot;
    logic               gclk_stream_count;
    logic               gclk_pass;
    logic               gclk_taps;
    logic               gclk_update_slot;

    // The residual update borrows the read port in the cycle after each of its
    // samples. A fused pass never returns samples in consecutive cycles, so the
    // lane shift and the update fetch cannot meet.
    assign dec_addr      = update_fetch ? update_slot : lane_slot;
    assign preload_shift = preload_left != 5'd0 && !update_fetch && !sample_shift;
    assign shift         = sample_shift || preload_shift;
    assign next_base     = pass_number == 5'(PASSES - 1) ? 7'd0 : pass_base + 7'(LANES);
    assign pass_wrap     = sample_shift && stream_count == 8'd255;

    // count the preload
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            preload_left <= 5'd0;
        end else if (restart || pass_wrap) begin
            preload_left <= 5'(LANES - 1);
        end else if (preload_shift) begin
            preload_left <= preload_left - 5'd1;
        end
    end

    // step the symbol slot on every shift
    clk_gate u_cg_lane_slot (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (restart || shift),
        .test_enable (scan_en),
        .gated_clk   (gclk_lane_slot)
    );

    always_ff @(posedge gclk_lane_slot or negedge rst_n) begin
        if (!rst_n) begin
            lane_slot <= 9'd0;
        end else if (restart) begin
            lane_slot <= origin - 9'(LANES - 1);
        end else if (pass_wrap) begin
            lane_slot <= origin - 9'(next_base) - 9'(LANES - 1);
        end else begin
            lane_slot <= lane_slot + 9'd1;
        end
    end

    // count the samples of a pass
    clk_gate u_cg_stream_count (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (restart || sample_shift),
        .test_enable (scan_en),
        .gated_clk   (gclk_stream_count)
    );

    always_ff @(posedge gclk_stream_count or negedge rst_n) begin
        if (!rst_n) begin
            stream_count <= 8'd0;
        end else if (restart) begin
            stream_count <= 8'd0;
        end else begin
            stream_count <= stream_count + 8'd1;
        end
    end

    // step the pass at its last sample
    clk_gate u_cg_pass (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (restart || pass_wrap),
        .test_enable (scan_en),
        .gated_clk   (gclk_pass)
    );

    always_ff @(posedge gclk_pass or negedge rst_n) begin
        if (!rst_n) begin
            pass_number <= 5'd0;
            pass_base   <= 7'd0;
        end else if (restart) begin
            pass_number <= 5'd0;
            pass_base   <= 7'd0;
        end else begin
            pass_number <= pass_number == 5'(PASSES - 1) ? 5'd0 : pass_number + 5'd1;
            pass_base   <= next_base;
        end
    end

    // shift in at tap 0
    clk_gate u_cg_taps (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (shift),
        .test_enable (scan_en),
        .gated_clk   (gclk_taps)
    );

    always_ff @(posedge gclk_taps) begin
        taps <= {taps[2*LANES-3:0], dec_data};
    end

    // delay the taps to meet the residual at the lanes
    always_ff @(posedge clk) begin
        taps_delayed <= taps;
        lane_symbols <= taps_delayed;
    end

    // fetch the update symbols
    clk_gate u_cg_update_slot (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (update_load || update_fetch),
        .test_enable (scan_en),
        .gated_clk   (gclk_update_slot)
    );

    always_ff @(posedge gclk_update_slot or negedge rst_n) begin
        if (!rst_n) begin
            update_slot <= 9'd0;
        end else if (update_load) begin
            update_slot <= origin - 9'(update_offset);
        end else begin
            update_slot <= update_slot + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (update_fetch) begin
            update_symbol <= dec_data;
        end
    end

endmodule
