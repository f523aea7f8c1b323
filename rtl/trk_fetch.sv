// Tracker memory fetch

module trk_fetch (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              pass_start,
    input  logic              with_taps,
    input  logic [8:0]        sym_n,
    input  logic              sym_bank,
    input  logic [95:0]       act_valid,
    output logic              trk_h_req,
    output logic              trk_h_bank,
    output logic [1:0]        trk_h_pair,
    output logic [8:0]        trk_h_addr,
    input  logic              trk_h_gnt,
    input  logic              trk_h_rvalid,
    input  logic [63:0]       trk_h_rdata,
    output logic              trk_l_req,
    output logic              trk_l_we,
    output logic [7:0]        trk_l_addr,
    output logic [63:0]       trk_l_wdata,
    input  logic              trk_l_gnt,
    input  logic              trk_l_rvalid,
    input  logic [63:0]       trk_l_rdata,
    input  logic              write_req,
    input  logic [7:0]        write_addr,
    input  logic [63:0]       write_data,
    output logic              write_granted,
    input  logic              fields_free,
    output logic              tap_valid,
    output logic              word0_valid,
    output logic              word1_valid,
    output logic              record_valid,
    output logic [6:0]        record_index,
    output logic [3:0][15:0]  record_x_i,
    output logic [3:0][15:0]  record_x_q,
    input  logic              record_take,
    output logic              pass_end
);

    typedef enum logic [3:0] {
        IDLE,
        TAPS,
        SCAN,
        PROBE,
        WAIT_DELAY,
        HISTORY,
        RELOAD,
        FULL,
        DONE
    } fetch_state_t;

    localparam logic [1:0] TAG_TAP   = 2'd1;
    localparam logic [1:0] TAG_WORD0 = 2'd2;
    localparam logic [1:0] TAG_WORD1 = 2'd3;

    fetch_state_t      state;
    logic [3:0]        tap_count;
    logic              tap_wait;
    logic              scan_first;
    logic [6:0]        index;
    logic              word_select;
    logic              word1_ready;
    logic [1:0]        history_issued;
    logic [2:0]        history_returned;
    logic signed [17:0] position;
    logic [2:0]        channel;
    logic              half;

    logic [95:0]       candidates;
    logic [11:0]       group_any;
    logic [11:0][2:0]  group_low;
    logic              found;
    logic [6:0]        found_index;

    logic              read_req;
    logic [7:0]        read_addr;
    logic              read_granted;
    logic [1:0]        read_tag;
    logic [2:0][1:0]   tag_pipe;
    logic [1:0]        return_tag;
    logic [31:0]       sample;

    logic              word0_arrival;
    logic              word1_arrival;
    logic              position_start;
    logic              position_step;
    logic              gclk_position;
    logic [3:0]        gclk_sample;

    // find the next valid path
    always_comb begin
        for (int k = 0; k < 96; k++) begin
            candidates[k] = act_valid[k] && (scan_first || 7'(k) > index);
        end
    end

    always_comb begin
        for (int g = 0; g < 12; g++) begin
            group_any[g] = |candidates[8 * g +: 8];
            group_low[g] = 3'd0;
            for (int b = 7; b >= 0; b--) begin
                if (candidates[8 * g + b]) begin
                    group_low[g] = 3'(b);
                end
            end
        end
        found       = |group_any;
        found_index = 7'd0;
        for (int g = 11; g >= 0; g--) begin
            if (group_any[g]) begin
                found_index = {4'(g), group_low[g]};
            end
        end
    end

    // select the channel pair and half
    always_comb begin
        channel = 3'd0;
        for (int c = 1; c < 8; c++) begin
            if (index >= 7'(12 * c)) begin
                channel = 3'(c);
            end
        end
    end

    assign half = channel[0];

    // walk the taps, then the valid paths
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            tap_count      <= 4'd0;
            tap_wait       <= 1'b0;
            scan_first     <= 1'b1;
            index          <= 7'd0;
            word_select    <= 1'b0;
            history_issued <= 2'd0;
        end else if (pass_start) begin
            tap_count  <= 4'd0;
            scan_first <= 1'b1;
            if (with_taps) begin
                state <= TAPS;
            end else begin
                state <= SCAN;
            end
        end else begin
            tap_wait <= state == TAPS && read_granted;
            case (state)
                TAPS: begin
                    if (read_granted) begin
                        tap_count <= tap_count + 4'd1;
                        if (tap_count == 4'd15) begin
                            state <= SCAN;
                        end
                    end
                end
                SCAN: begin
                    scan_first <= 1'b0;
                    index      <= found_index;
                    if (found) begin
                        state <= PROBE;
                    end else begin
                        state <= DONE;
                    end
                end
                PROBE: begin
                    if (read_granted) begin
                        state <= WAIT_DELAY;
                    end
                end
                WAIT_DELAY: begin
                    if (word0_arrival) begin
                        state <= HISTORY;
                    end
                end
                HISTORY: begin
                    if (trk_h_gnt) begin
                        history_issued <= history_issued + 2'd1;
                        if (history_issued == 2'd3) begin
                            state <= RELOAD;
                        end
                    end
                end
                RELOAD: begin
                    if (read_granted) begin
                        word_select <= !word_select;
                        if (word_select) begin
                            state <= FULL;
                        end
                    end
                end
                FULL: begin
                    if (record_take) begin
                        state <= SCAN;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Write-backs go ahead of reads. Taps are read every other cycle at most,
    // because each one takes two accumulator cycles. A path's first word is
    // read twice, for its delay and then with the second word once the path
    // fields are free.
    assign read_req  = (state == TAPS && !tap_wait) || state == PROBE || (state == RELOAD && fields_free);
    assign read_addr = (state == TAPS) ? {4'hc, tap_count} : {index, word_select};
    assign read_tag  = (state == TAPS) ? TAG_TAP : (word_select ? TAG_WORD1 : TAG_WORD0);

    assign trk_l_req     = write_req || read_req;
    assign trk_l_we      = write_req;
    assign trk_l_addr    = write_req ? write_addr : read_addr;
    assign trk_l_wdata   = write_data;
    assign write_granted = write_req && trk_l_gnt;
    assign read_granted  = !write_req && read_req && trk_l_gnt;

    // tag reads until their data returns
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_pipe <= '0;
        end else begin
            tag_pipe <= {tag_pipe[1:0], read_granted ? read_tag : 2'd0};
        end
    end

    assign return_tag = tag_pipe[2];

    // Take each returned word in its return cycle, because the next read of
    // the active list, a host read included, replaces it.
    assign tap_valid     = trk_l_rvalid && return_tag == TAG_TAP;
    assign word0_arrival = trk_l_rvalid && return_tag == TAG_WORD0;
    assign word1_arrival = trk_l_rvalid && return_tag == TAG_WORD1;
    assign word0_valid   = word0_arrival && state != WAIT_DELAY;
    assign word1_valid   = word1_arrival;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word1_ready <= 1'b0;
        end else if (pass_start || record_take) begin
            word1_ready <= 1'b0;
        end else if (word1_arrival) begin
            word1_ready <= 1'b1;
        end
    end

    // Read sample q = n - 261 + I + j. Bit 9 of q is the parity of its block
    // offset, so a negative q reads the other bank.
    assign position_start = state == WAIT_DELAY && word0_arrival;
    assign position_step  = state == HISTORY && trk_h_gnt;

    clk_gate u_cg_position (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (position_start || position_step),
        .test_enable (scan_en),
        .gated_clk   (gclk_position)
    );

    always_ff @(posedge gclk_position) begin
        if (position_start) begin
            position <= 18'(sym_n) - 18'sd262 + 18'(signed'(trk_l_rdata[31:16]));
        end else begin
            position <= position + 18'sd1;
        end
    end

    assign trk_h_req  = state == HISTORY;
    assign trk_h_bank = sym_bank ^ position[9];
    assign trk_h_pair = channel[2:1];
    assign trk_h_addr = position[8:0];

    // collect the four samples in order
    assign sample = half ? trk_h_rdata[63:32] : trk_h_rdata[31:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_returned <= 3'd0;
        end else if (pass_start || record_take) begin
            history_returned <= 3'd0;
        end else if (trk_h_rvalid) begin
            history_returned <= history_returned + 3'd1;
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_sample
        logic [31:0] held_sample;

        clk_gate u_cg_sample (
            .clk         (clk),
            .reset_n     (rst_n),
            .enable      (trk_h_rvalid && history_returned[1:0] == 2'(k)),
            .test_enable (scan_en),
            .gated_clk   (gclk_sample[k])
        );

        always_ff @(posedge gclk_sample[k]) begin
            held_sample <= sample;
        end

        assign record_x_i[k] = held_sample[31:16];
        assign record_x_q[k] = held_sample[15:0];
    end

    assign record_valid = state == FULL && (word1_ready || word1_arrival) && history_returned == 3'd4;
    assign record_index = index;
    assign pass_end     = state == DONE && tag_pipe == '0;

endmodule
