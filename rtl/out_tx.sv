// Soft decision output bus

module out_tx (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       srst,
    input  logic       scan_en,
    input  logic       soft_valid,
    input  logic [7:0] soft_i,
    input  logic [7:0] soft_q,
    output logic       out_clk,
    output logic [7:0] out_data,
    output logic       out_valid
);

    logic [3:0]  divider;
    logic        falling;
    logic [15:0] symbols [4];
    logic [1:0]  write_slot;
    logic [1:0]  read_slot;
    logic [2:0]  count;
    logic        push;
    logic        pop;
    logic        send_q;
    logic [15:0] head;
    logic        send;
    logic        clear_pend;
    logic        clearing;
    logic        flush;
    logic        gclk_out_data;

    // divide by 16
    // The port takes the top bit straight from its flop, so that the
    // generated clock is defined at a register pin. The divider runs on the
    // chip reset alone, so that a soft reset never cuts a phase of out_clk.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divider <= 4'd0;
        end else begin
            divider <= divider + 4'd1;
        end
    end

    assign out_clk = divider[3];
    assign falling = divider == 4'd15;

    // A soft reset clears the queue and the bus where out_clk falls: at the
    // first fall after srst rises, or at the next one if a symbol's Q byte is
    // still to go, and at the first fall after srst is released.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pend <= 1'b0;
        end else if (srst) begin
            clear_pend <= 1'b1;
        end else if (falling) begin
            clear_pend <= 1'b0;
        end
    end

    assign clearing = srst || clear_pend;
    assign flush = falling && clearing && !send_q;

    // queue symbols
    assign push = soft_valid & (count != 3'd4) & !clearing;
    assign pop  = falling & send_q;
    assign head = symbols[read_slot];

    for (genvar s = 0; s < 4; s++) begin : g_symbol
        logic        gclk_symbol;
        logic [15:0] symbol;

        clk_gate u_cg_symbol (
            .clk         (clk),
            .reset_n     (rst_n),
            .enable      (push && (write_slot == 2'(s))),
            .test_enable (scan_en),
            .gated_clk   (gclk_symbol)
        );

        always_ff @(posedge gclk_symbol) begin
            symbol <= {soft_i, soft_q};
        end

        assign symbols[s] = symbol;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 2'd0;
            read_slot  <= 2'd0;
            count      <= 3'd0;
        end else begin
            if (flush) begin
                write_slot <= 2'd0;
                read_slot  <= 2'd0;
                count      <= 3'd0;
            end else begin
                if (push) begin
                    write_slot <= write_slot + 2'd1;
                end
                if (pop) begin
                    read_slot <= read_slot + 2'd1;
                end
                count <= count + {2'd0, push} - {2'd0, pop};
            end
        end
    end

    // send I then Q as out_clk falls; a clear lets a started symbol finish
    assign send = send_q || ((count != 3'd0) && !clearing);

    clk_gate u_cg_out_data (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (falling && (send || clearing)),
        .test_enable (scan_en),
        .gated_clk   (gclk_out_data)
    );

    always_ff @(posedge gclk_out_data or negedge rst_n) begin
        if (!rst_n) begin
            send_q   <= 1'b0;
            out_data <= 8'd0;
        end else if (send_q) begin
            send_q   <= 1'b0;
            out_data <= head[7:0];
        end else if (clearing) begin
            send_q   <= 1'b0;
            out_data <= 8'd0;
        end else begin
            send_q   <= 1'b1;
            out_data <= head[15:8];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (falling) begin
            out_valid <= send;
        end
    end

endmodule
