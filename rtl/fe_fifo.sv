// Front-end word FIFO across clocks

module fe_fifo (
    input  logic        scan_en,
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        wr_en,
    input  logic [66:0] wr_data,
    output logic        wr_full,
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    input  logic        rd_en,
    output logic [66:0] rd_data,
    output logic        rd_empty
);

    logic [66:0] words [8];

    logic [3:0] wr_binary;
    logic [3:0] wr_gray;
    logic [3:0] wr_binary_next;
    logic [3:0] wr_gray_next;
    logic [3:0] rd_gray_at_wr;
    logic       write;

    logic [3:0] rd_binary;
    logic [3:0] rd_gray;
    logic [3:0] rd_binary_next;
    logic [3:0] rd_gray_next;
    logic [3:0] wr_gray_at_rd;
    logic       read;

    // count writes in binary and Gray
    assign write          = wr_en & ~wr_full;
    assign wr_binary_next = wr_binary + {3'd0, write};
    assign wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= 4'd0;
            wr_gray   <= 4'd0;
            wr_full   <= 1'b0;
        end else begin
            wr_binary <= wr_binary_next;
            wr_gray   <= wr_gray_next;
            wr_full   <= wr_gray_next == {~rd_gray_at_wr[3:2], rd_gray_at_wr[1:0]};
        end
    end

    // store the word, each slot on its own gated clock
    for (genvar w = 0; w < 8; w++) begin : g_word
        logic        gclk_word;
        logic [66:0] word;

        clk_gate u_cg_word (
            .clk         (wr_clk),
            .reset_n     (wr_rst_n),
            .enable      (write && (wr_binary[2:0] == 3'(w))),
            .test_enable (scan_en),
            .gated_clk   (gclk_word)
        );

        always_ff @(posedge gclk_word) begin
            word <= wr_data;
        end

        assign words[w] = word;
    end

    // count reads and show the head word
    assign read           = rd_en & ~rd_empty;
    assign rd_binary_next = rd_binary + {3'd0, read};
    assign rd_gray_next   = rd_binary_next ^ (rd_binary_next >> 1);
    assign rd_data        = words[rd_binary[2:0]];

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= 4'd0;
            rd_gray   <= 4'd0;
            rd_empty  <= 1'b1;
        end else begin
            rd_binary <= rd_binary_next;
            rd_gray   <= rd_gray_next;
            rd_empty  <= rd_gray_next == wr_gray_at_rd;
        end
    end

    // pass each pointer bit through its own synchronizer
    for (genvar b = 0; b < 4; b++) begin : g_sync
        sync_2ff u_wr_to_rd (
            .clk   (rd_clk),
            .rst_n (rd_rst_n),
            .d     (wr_gray[b]),
            .q     (wr_gray_at_rd[b])
        );

        sync_2ff u_rd_to_wr (
            .clk   (wr_clk),
            .rst_n (wr_rst_n),
            .d     (rd_gray[b]),
            .q     (rd_gray_at_wr[b])
        );
    end

endmodule
