// Front-end byte receiver

module fe_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        fe_frame,
    input  logic        fe_valid,
    input  logic [7:0]  fe_data,
    output logic        wr_en,
    output logic [66:0] wr_data,
    input  logic        wr_full,
    output logic        overflow_toggle
);

    logic        frame_q;
    logic        valid_q;
    logic [7:0]  data_q;
    logic        aligned;
    logic [4:0]  byte_count;
    logic        first_sample;
    logic [55:0] bytes;
    logic [4:0]  byte_index;
    logic        accept;
    logic        overflow;
    logic        gclk_bytes;

    // register the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_q <= 1'b0;
            valid_q <= 1'b0;
        end else begin
            frame_q <= fe_frame;
            valid_q <= fe_valid;
        end
    end

    always_ff @(posedge clk) begin
        data_q <= fe_data;
    end

    // place the byte in its sample
    assign byte_index = frame_q ? 5'd0 : byte_count;
    assign accept     = valid_q & (frame_q | aligned);

    // push after bytes 7, 15, 23 and 31
    assign wr_en    = accept & (byte_index[2:0] == 3'd7);
    assign overflow = wr_en & wr_full;

    // form the pair word, channel 2p in the low half
    assign wr_data = {first_sample & (byte_index[4:3] == 2'd0),
                      byte_index[4:3],
                      bytes[23:0],
                      data_q,
                      bytes[55:24]};

    // track alignment to fe_frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned         <= 1'b0;
            first_sample    <= 1'b0;
            overflow_toggle <= 1'b0;
        end else begin
            if (frame_q & valid_q) begin
                aligned <= 1'b1;
            end else if (overflow) begin
                aligned <= 1'b0;
            end
            if (accept & (byte_index == 5'd0)) begin
                first_sample <= frame_q;
            end
            if (overflow) begin
                overflow_toggle <= ~overflow_toggle;
            end
        end
    end

    // clock the byte count and collector on accepted bytes only
    clk_gate u_cg_bytes (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (gclk_bytes)
    );

    always_ff @(posedge gclk_bytes or negedge rst_n) begin
        if (!rst_n) begin
            byte_count <= 5'd0;
        end else begin
            byte_count <= byte_index + 5'd1;
        end
    end

    // collect bytes 0 to 6 of a pair
    always_ff @(posedge gclk_bytes) begin
        bytes <= {bytes[47:0], data_q};
    end

endmodule
