// Estimator symbol feed

module est_symbols #(
    parameter int LANES = 8
) (
    input  logic               clk,
    input  logic               rst_n,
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

    // The residual update borrows the read port in the cycle after each of its
    // samples. A fused pass never returns samples in consecutive cycles, so the
    // lane shift and the update fetch cannot meet.
    assign dec_addr      = update_fetch ? update_slot : lane_slot;
    assign preload_shift = preload_left != 5'd0 && !update_fetch && !sample_shift;
    assign shift         = sample_shift || preload_shift;
    assign next_base     = pass_number == 5'(PASSES - 1) ? 7'd0 : pass_base + 7'(LANES);

    // sequence preload and sample shifts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_slot    <= 9'd0;
            preload_left <= 5'd0;
            stream_count <= 8'd0;
            pass_number  <= 5'd0;
            pass_base    <= 7'd0;
        end else if (restart) begin
            lane_slot    <= origin - 9'(LANES - 1);
            preload_left <= 5'(LANES - 1);
            stream_count <= 8'd0;
            pass_number  <= 5'd0;
            pass_base    <= 7'd0;
        end else begin
            if (shift) begin
                lane_slot <= lane_slot + 9'd1;
            end
            if (preload_shift) begin
                preload_left <= preload_left - 5'd1;
            end
            if (sample_shift) begin
                stream_count <= stream_count + 8'd1;
                if (stream_count == 8'd255) begin
                    pass_number  <= pass_number == 5'(PASSES - 1) ? 5'd0 : pass_number + 5'd1;
                    pass_base    <= next_base;
                    lane_slot    <= origin - 9'(next_base) - 9'(LANES - 1);
                    preload_left <= 5'(LANES - 1);
                end
            end
        end
    end

    // shift in at tap 0
    always_ff @(posedge clk) begin
        if (shift) begin
            taps <= {taps[2*LANES-3:0], dec_data};
        end
    end

    // delay the taps to meet the residual at the lanes
    always_ff @(posedge clk) begin
        taps_delayed <= taps;
        lane_symbols <= taps_delayed;
    end

    // fetch the update symbols
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_slot <= 9'd0;
        end else if (update_load) begin
            update_slot <= origin - 9'(update_offset);
        end else if (update_fetch) begin
            update_slot <= update_slot + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (update_fetch) begin
            update_symbol <= dec_data;
        end
    end

endmodule
