// SPI frame receiver

module spi_slave (
    input  logic        sck,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        mosi,
    output logic        miso,
    output logic        wr_req,
    output logic        rd_req,
    output logic [6:0]  addr,
    output logic [15:0] wdata,
    input  logic [15:0] rdata
);

    logic [5:0]  edge_count;
    logic        write_frame;
    logic [15:0] read_shift;
    logic        in_frame;
    logic        gclk_frame;

    // count rising edges up to 32
    assign in_frame = ~edge_count[5];

    clk_gate u_cg_frame (
        .clk         (sck),
        .reset_n     (rst_n),
        .enable      (in_frame),
        .test_enable (scan_en),
        .gated_clk   (gclk_frame)
    );

    always_ff @(posedge gclk_frame or negedge rst_n) begin
        if (!rst_n) begin
            edge_count <= 6'd0;
        end else begin
            edge_count <= edge_count + 6'd1;
        end
    end

    // raise the requests, edge 8 for a read and edge 32 for a write
    always_ff @(posedge sck or negedge rst_n) begin
        if (!rst_n) begin
            wr_req <= 1'b0;
            rd_req <= 1'b0;
        end else begin
            if ((edge_count == 6'd31) & write_frame) begin
                wr_req <= 1'b1;
            end
            if ((edge_count == 6'd7) & ~write_frame) begin
                rd_req <= 1'b1;
            end
        end
    end

    // keep command, address and data for the core
    // These have no reset because the core reads them after the clear that
    // ends the frame.
    always_ff @(posedge sck) begin
        if (edge_count == 6'd0) begin
            write_frame <= mosi;
        end
        if (edge_count == 6'd7) begin
            addr <= {wdata[5:0], mosi};
        end
    end

    always_ff @(posedge gclk_frame) begin
        wdata <= {wdata[14:0], mosi};
    end

    // shift read data out from edge 16
    // The host samples at the next rising edge, which places read-data bit j
    // in frame bit j.
    always_ff @(posedge sck or negedge rst_n) begin
        if (!rst_n) begin
            read_shift <= 16'd0;
        end else if ((edge_count == 6'd15) & ~write_frame) begin
            read_shift <= rdata;
        end else begin
            read_shift <= {read_shift[14:0], 1'b0};
        end
    end

    assign miso = read_shift[15];

endmodule
