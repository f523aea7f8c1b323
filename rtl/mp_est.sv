// Matching-pursuit estimator

module mp_est #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        est_start,
    input  logic        est_abort,
    input  logic        est_bank,
    input  logic [23:0] est_m0,
    input  logic [3:0]  paths,
    input  logic [7:0]  ch_mask,
    output logic        est_busy,
    output logic        est_done,
    output logic [31:0] est_cycles,

    output logic        est_h_req,
    output logic        est_h_we,
    output logic        est_h_bank,
    output logic [1:0]  est_h_pair,
    output logic [8:0]  est_h_addr,
    output logic [63:0] est_h_wdata,
    output logic [1:0]  est_h_wmask,
    input  logic        est_h_gnt,
    input  logic        est_h_rvalid,
    input  logic [63:0] est_h_rdata,

    output logic        est_l_req,
    output logic        est_l_we,
    output logic [7:0]  est_l_addr,
    output logic [63:0] est_l_wdata,
    input  logic        est_l_gnt,
    input  logic        est_l_rvalid,
    input  logic [63:0] est_l_rdata,
    output logic        est_clear_next,
    output logic        est_set_valid,
    output logic [6:0]  est_index,

    output logic [8:0]  dec_addr,
    input  logic [1:0]  dec_data
);

    localparam int PASSES = (128 + LANES - 1) / LANES;

    typedef enum logic [2:0] {
        IDLE,
        CHANNEL,
        SEARCH,
        FLUSH,
        TAPS
    } state_t;

    typedef enum logic [1:0] {
        RECORD_IDLE,
        RECORD_GAIN,
        RECORD_STATE
    } record_t;

    typedef struct packed {
        logic sample;
        logic correlate;
        logic update;
        logic first;
        logic last;
    } tag_t;

    state_t              state;
    logic                busy;
    logic                bank;
    logic [8:0]          origin;
    logic [3:0]          path_count;
    logic [7:0]          channel_mask;
    logic [2:0]          channel;
    logic [3:0]          path;
    logic [6:0]          path_index;
    logic [31:0]         cycle_count;
    logic                lane_clk;
    logic                start_taken;
    logic                channel_open;
    logic                path_next;
    logic                pass_continue;
    logic                gclk_settings;
    logic                gclk_cycle_count;
    logic                gclk_est_cycles;
    logic                gclk_path;

    logic                pass_run;
    logic [8:0]          pass_count;
    logic                pass_parity;
    logic [4:0]          pass_number;
    logic                pass_second;
    logic                pass_update;
    logic                pass_correlate;
    logic                pass_opening;
    logic [8:0]          pass_delay;
    logic [4:0]          pass_hold;
    logic                pass_end;
    logic [LANES-1:0]    pass_mask;
    logic                gclk_pass_count;
    logic                gclk_pass_delay;
    logic                gclk_result;

    logic [7:0]          result_delay;
    logic [LANES-1:0]    result_mask;
    logic                result_opening;
    logic                result_closing;
    logic [5:0]          result_wait;

    tag_t                tag_granted;
    tag_t                tag_waiting;
    tag_t                tag_return;
    tag_t                stage1_tag;
    tag_t                stage2_tag;
    logic [31:0]         stage1_sample;
    logic [31:0]         stage2_sample;
    logic                sample_return;

    logic signed [16:0]  update_sum;
    logic signed [16:0]  update_diff;
    logic [1:0]          update_symbol;
    logic                update_same;
    logic signed [16:0]  update_i;
    logic signed [16:0]  update_q;
    logic [17:0]         reduced_i;
    logic [17:0]         reduced_q;
    logic [31:0]         residual_next;

    logic [31:0]         write_queue [4];
    logic [1:0]          queue_head;
    logic [1:0]          queue_tail;
    logic [2:0]          queue_count;
    logic                queue_push;
    logic [2:0]          outstanding;
    logic [7:0]          write_count;
    logic                write_parity;
    logic [1:0]          write_pair;
    logic                write_half;
    logic                read_last_cycle;
    logic                read_ok;
    logic                write_ok;
    logic                send_read;
    logic                send_write;
    logic                read_granted;
    logic                write_granted;
    logic                gclk_write_count;

    logic                lane_valid;
    logic                lane_first;
    logic                lane_last;
    logic [31:0]         residual;
    logic [2*LANES-1:0]  lane_symbols;
    logic [16*LANES-1:0] gain_i_bus;
    logic [16*LANES-1:0] gain_q_bus;
    logic [33*LANES-1:0] product_bus;
    logic [32*LANES-1:0] magnitude_bus;

    logic                select_done;
    logic [3:0]          select_index;
    logic [31:0]         select_magnitude;
    logic [7:0]          candidate_delay;
    logic [31:0]         candidate_gain;
    logic                candidate_better;
    logic                winner_parity;
    logic                closing_now;
    logic [31:0]         best_magnitude;
    logic [7:0]          best_delay;
    logic [31:0]         best_gain;
    logic                winner_ready;
    logic                gclk_best;
    logic                gclk_winner;

    record_t             record_state;
    logic [31:0]         record_gain;
    logic [7:0]          record_delay;
    logic [5:0]          record_exponent;
    logic [6:0]          record_index;
    logic                set_valid;

    logic                taps_start;
    logic                taps_active;
    logic                taps_done;
    logic                taps_h_req;
    logic                taps_h_we;
    logic [8:0]          taps_h_addr;
    logic [63:0]         taps_h_wdata;
    logic                taps_l_req;
    logic                taps_l_we;
    logic [7:0]          taps_l_addr;
    logic [63:0]         taps_l_wdata;
    logic                taps_mul_valid;
    logic                taps_mul_clear;
    logic                taps_mul_negate;
    logic signed [15:0]  taps_mul_a;
    logic signed [15:0]  taps_mul_b;

    // saturate to 16 bits
    function automatic logic signed [15:0] sat16(input logic [17:0] value);
        if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
            sat16 = value[15:0];
        end else begin
            sat16 = value[17] ? 16'sh8000 : 16'sh7fff;
        end
    endfunction

    // find the gain exponent
    function automatic logic [5:0] exponent(input logic [31:0] value);
        exponent = 6'd0;
        for (int position = 0; position < 32; position++) begin
            if (value[position]) begin
                exponent = 6'(position + 1);
            end
        end
    endfunction

    // The lanes are clocked for the whole estimate, because lane 0 also forms
    // the tap products.
    clk_gate u_lane_clock (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // A fused pass never reads in consecutive cycles, and its write-backs take
    // the cycles between. Requests are dropped in the cycle of est_abort.
    assign read_ok = pass_run
                  && pass_hold == 5'd0
                  && !pass_count[8]
                  && (!pass_update || (outstanding < 3'd4 && !read_last_cycle));
    assign write_ok      = queue_count != 3'd0;
    assign send_write    = write_ok && (!read_ok || !pass_update);
    assign send_read     = read_ok && !send_write;
    assign read_granted  = send_read && est_h_gnt;
    assign write_granted = send_write && est_h_gnt;
    assign pass_end      = read_granted && pass_count == 9'd255;
    assign taps_active   = state == TAPS;

    assign est_h_req   = !est_abort && (taps_active ? taps_h_req : send_read || send_write);
    assign est_h_we    = taps_active ? taps_h_we : send_write;
    assign est_h_bank  = bank;
    assign est_h_pair  = taps_active ? 2'd0 : send_write ? write_pair : channel[2:1];
    assign est_h_addr  = taps_active ? taps_h_addr
                       : send_write ? {write_count, write_parity}
                       : {pass_count[7:0], pass_parity};
    assign est_h_wdata = taps_active ? taps_h_wdata : {write_queue[queue_head], write_queue[queue_head]};
    assign est_h_wmask = taps_active ? 2'b11 : write_half ? 2'b10 : 2'b01;

    // drive next-list requests
    assign est_l_req   = !est_abort && (taps_active ? taps_l_req : record_state != RECORD_IDLE);
    assign est_l_we    = taps_active ? taps_l_we : 1'b1;
    assign est_l_addr  = taps_active ? taps_l_addr : {record_index, record_state == RECORD_STATE};
    assign est_l_wdata = taps_active ? taps_l_wdata
                       : record_state == RECORD_STATE ? {58'd0, record_exponent}
                       : {record_gain, 8'd0, record_delay, 16'd0};

    assign est_busy      = busy;
    assign est_set_valid = set_valid && !est_abort;
    assign est_index     = record_index;

    // mask lanes past delay 255
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            pass_mask[lane] = 8'(pass_delay[7:1]) + 8'(lane) < 8'd128;
        end
    end

    // sequence channels and paths
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            busy           <= 1'b0;
            channel        <= 3'd0;
            est_done       <= 1'b0;
            est_clear_next <= 1'b0;
            taps_start     <= 1'b0;
            pass_run       <= 1'b0;
            pass_parity    <= 1'b0;
            pass_second    <= 1'b0;
            pass_update    <= 1'b0;
            pass_correlate <= 1'b0;
            pass_opening   <= 1'b0;
            pass_hold      <= 5'd0;
            record_index   <= 7'd0;
        end else if (est_abort) begin
            state          <= IDLE;
            busy           <= 1'b0;
            est_done       <= 1'b0;
            est_clear_next <= 1'b0;
            taps_start     <= 1'b0;
            pass_run       <= 1'b0;
        end else begin
            est_done       <= 1'b0;
            est_clear_next <= 1'b0;
            taps_start     <= 1'b0;
            if (pass_hold != 5'd0) begin
                pass_hold <= pass_hold - 5'd1;
            end

            // step to the next pass once the last sample is requested
            if (pass_end) begin
                pass_update  <= 1'b0;
                pass_opening <= 1'b0;
                pass_hold    <= 5'(LANES - 1) + 5'(pass_update);
                if (!pass_continue) begin
                    pass_run <= 1'b0;
                end else if (pass_number == 5'(PASSES - 1)) begin
                    pass_second <= 1'b1;
                    pass_parity <= !pass_parity;
                end
            end

            case (state)
                IDLE: begin
                    if (est_start) begin
                        state          <= CHANNEL;
                        busy           <= 1'b1;
                        est_clear_next <= 1'b1;
                        channel        <= 3'd0;
                        pass_hold      <= 5'(LANES);
                    end
                end

                CHANNEL: begin
                    if (channel_mask[channel]) begin
                        state          <= SEARCH;
                        pass_run       <= 1'b1;
                        pass_parity    <= 1'b0;
                        pass_second    <= 1'b0;
                        pass_update    <= 1'b0;
                        pass_correlate <= 1'b1;
                        pass_opening   <= 1'b1;
                    end else if (channel == 3'd7) begin
                        state      <= TAPS;
                        taps_start <= 1'b1;
                    end else begin
                        channel <= channel + 3'd1;
                    end
                end

                // start on the winner's parity
                SEARCH: begin
                    if (closing_now) begin
                        record_index <= path_index;
                        pass_run     <= 1'b1;
                        pass_parity  <= winner_parity;
                        pass_update  <= 1'b1;
                        if (path_next) begin
                            pass_second    <= 1'b0;
                            pass_correlate <= 1'b1;
                            pass_opening   <= 1'b1;
                        end else begin
                            state          <= FLUSH;
                            pass_second    <= 1'b1;
                            pass_correlate <= 1'b0;
                            pass_opening   <= 1'b0;
                        end
                    end
                end

                // wait for the channel to drain
                FLUSH: begin
                    if (!pass_run && queue_count == 3'd0 && outstanding == 3'd0
                        && record_state == RECORD_IDLE && !winner_ready && !set_valid) begin
                        if (channel == 3'd7) begin
                            state      <= TAPS;
                            taps_start <= 1'b1;
                        end else begin
                            state   <= CHANNEL;
                            channel <= channel + 3'd1;
                        end
                    end
                end

                TAPS: begin
                    if (taps_done) begin
                        state    <= IDLE;
                        busy     <= 1'b0;
                        est_done <= 1'b1;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // take the settings at the start
    assign start_taken = !est_abort && state == IDLE && est_start;

    clk_gate u_cg_settings (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (start_taken),
        .test_enable (scan_en),
        .gated_clk   (gclk_settings)
    );

    always_ff @(posedge gclk_settings or negedge rst_n) begin
        if (!rst_n) begin
            bank         <= 1'b0;
            origin       <= 9'd0;
            path_count   <= 4'd12;
            channel_mask <= 8'd0;
        end else begin
            bank         <= est_bank;
            origin       <= est_m0[8:0];
            path_count   <= paths == 4'd0 || paths > 4'd12 ? 4'd12 : paths;
            channel_mask <= ch_mask;
        end
    end

    // count the estimate cycles
    clk_gate u_cg_cycle_count (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (start_taken || (!est_abort && busy)),
        .test_enable (scan_en),
        .gated_clk   (gclk_cycle_count)
    );

    always_ff @(posedge gclk_cycle_count or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 32'd0;
        end else if (start_taken) begin
            cycle_count <= 32'd1;
        end else begin
            cycle_count <= cycle_count + 32'd1;
        end
    end

    clk_gate u_cg_est_cycles (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (!est_abort && state == TAPS && taps_done),
        .test_enable (scan_en),
        .gated_clk   (gclk_est_cycles)
    );

    always_ff @(posedge gclk_est_cycles or negedge rst_n) begin
        if (!rst_n) begin
            est_cycles <= 32'd0;
        end else begin
            est_cycles <= cycle_count + 32'd1;
        end
    end

    // step the path at a channel start and after each winner
    assign channel_open = state == CHANNEL && channel_mask[channel];
    assign path_next    = path + 4'd1 < path_count;

    clk_gate u_cg_path (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (!est_abort && (channel_open || (closing_now && path_next))),
        .test_enable (scan_en),
        .gated_clk   (gclk_path)
    );

    always_ff @(posedge gclk_path or negedge rst_n) begin
        if (!rst_n) begin
            path       <= 4'd0;
            path_index <= 7'd0;
        end else if (channel_open) begin
            path       <= 4'd0;
            path_index <= 7'({channel, 3'd0}) + 7'({channel, 2'd0});
        end else begin
            path       <= path + 4'd1;
            path_index <= path_index + 7'd1;
        end
    end

    // count the granted reads of a pass
    clk_gate u_cg_pass_count (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (est_abort || read_granted),
        .test_enable (scan_en),
        .gated_clk   (gclk_pass_count)
    );

    always_ff @(posedge gclk_pass_count or negedge rst_n) begin
        if (!rst_n) begin
            pass_count <= 9'd0;
        end else if (est_abort || pass_end) begin
            pass_count <= 9'd0;
        end else begin
            pass_count <= pass_count + 9'd1;
        end
    end

    // step the pass delay
    assign pass_continue = pass_correlate && !(pass_second && pass_number == 5'(PASSES - 1));

    clk_gate u_cg_pass_delay (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (!est_abort && ((pass_end && pass_continue) || channel_open || closing_now)),
        .test_enable (scan_en),
        .gated_clk   (gclk_pass_delay)
    );

    always_ff @(posedge gclk_pass_delay or negedge rst_n) begin
        if (!rst_n) begin
            pass_number <= 5'd0;
            pass_delay  <= 9'd0;
        end else if (channel_open) begin
            pass_number <= 5'd0;
            pass_delay  <= 9'd0;
        end else if (closing_now) begin
            pass_number <= 5'd0;
            pass_delay  <= {8'd0, winner_parity};
        end else if (pass_number == 5'(PASSES - 1)) begin
            pass_number <= 5'd0;
            pass_delay  <= {8'd0, !pass_parity};
        end else begin
            pass_number <= pass_number + 5'd1;
            pass_delay  <= pass_delay + 9'(2 * LANES);
        end
    end

    // hand the pass to the compare
    clk_gate u_cg_result (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (!est_abort && pass_end && pass_correlate),
        .test_enable (scan_en),
        .gated_clk   (gclk_result)
    );

    always_ff @(posedge gclk_result or negedge rst_n) begin
        if (!rst_n) begin
            result_delay   <= 8'd0;
            result_mask    <= '0;
            result_opening <= 1'b0;
            result_closing <= 1'b0;
        end else begin
            result_delay   <= pass_delay[7:0];
            result_mask    <= pass_mask;
            result_opening <= pass_opening;
            result_closing <= pass_second && pass_number == 5'(PASSES - 1);
        end
    end

    // tag read returns
    assign sample_return = est_h_rvalid && tag_return.sample;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_granted <= '0;
            tag_waiting <= '0;
            tag_return  <= '0;
            stage1_tag  <= '0;
            stage2_tag  <= '0;
            lane_valid  <= 1'b0;
            lane_first  <= 1'b0;
            lane_last   <= 1'b0;
            result_wait <= 6'd0;
        end else if (est_abort) begin
            tag_granted <= '0;
            tag_waiting <= '0;
            tag_return  <= '0;
            stage1_tag  <= '0;
            stage2_tag  <= '0;
            lane_valid  <= 1'b0;
            lane_first  <= 1'b0;
            lane_last   <= 1'b0;
            result_wait <= 6'd0;
        end else begin
            tag_granted.sample    <= read_granted;
            tag_granted.correlate <= pass_correlate;
            tag_granted.update    <= pass_update;
            tag_granted.first     <= pass_count == 9'd0;
            tag_granted.last      <= pass_count == 9'd255;
            tag_waiting           <= tag_granted;
            tag_return            <= tag_waiting;
            stage1_tag            <= sample_return ? tag_return : '0;
            stage2_tag            <= stage1_tag;
            lane_valid            <= stage2_tag.sample && stage2_tag.correlate;
            lane_first            <= stage2_tag.first;
            lane_last             <= stage2_tag.last;
            result_wait           <= {result_wait[4:0], lane_valid && lane_last};
        end
    end

    always_ff @(posedge clk) begin
        stage1_sample <= channel[0] ? est_h_rdata[63:32] : est_h_rdata[31:0];
        stage2_sample <= stage1_sample;
        residual      <= residual_next;
    end

    // Reduce the residual by g * s. For a QPSK symbol each part of g * s is
    // +-D or +-S, with D = gi - gq and S = gi + gq.
    assign update_same = update_symbol[0] == update_symbol[1];
    assign update_i    = update_same ? update_diff : update_sum;
    assign update_q    = update_same ? update_sum : update_diff;
    assign reduced_i   = 18'($signed(stage2_sample[31:16]))
                       + (18'(update_i) ^ {18{!update_symbol[0]}})
                       + 18'(!update_symbol[0]);
    assign reduced_q   = 18'($signed(stage2_sample[15:0]))
                       + (18'(update_q) ^ {18{!update_symbol[1]}})
                       + 18'(!update_symbol[1]);
    assign residual_next = stage2_tag.update ? {sat16(reduced_i), sat16(reduced_q)} : stage2_sample;
    assign queue_push    = stage2_tag.sample && stage2_tag.update;

    // At most four reads of a fused pass are outstanding, so four queue
    // entries cannot overflow.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head      <= 2'd0;
            queue_tail      <= 2'd0;
            queue_count     <= 3'd0;
            outstanding     <= 3'd0;
            read_last_cycle <= 1'b0;
        end else if (est_abort) begin
            queue_head      <= 2'd0;
            queue_tail      <= 2'd0;
            queue_count     <= 3'd0;
            outstanding     <= 3'd0;
            read_last_cycle <= 1'b0;
        end else begin
            read_last_cycle <= read_granted;
            if (queue_push) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (write_granted) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + 3'(queue_push) - 3'(write_granted);
            outstanding <= outstanding + 3'(read_granted && pass_update) - 3'(write_granted);
        end
    end

    // count the write-backs
    clk_gate u_cg_write_count (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (!est_abort && (winner_ready || write_granted)),
        .test_enable (scan_en),
        .gated_clk   (gclk_write_count)
    );

    always_ff @(posedge gclk_write_count or negedge rst_n) begin
        if (!rst_n) begin
            write_count <= 8'd0;
        end else if (winner_ready) begin
            write_count <= 8'd0;
        end else begin
            write_count <= write_count + 8'd1;
        end
    end

    // gate each queue entry on its own push
    for (genvar entry = 0; entry < 4; entry++) begin : g_write_queue
        logic        gclk_write_queue;
        logic [31:0] word;

        clk_gate u_cg_write_queue (
            .clk         (clk),
            .reset_n     (rst_n),
            .enable      (queue_push && queue_tail == 2'(entry)),
            .test_enable (scan_en),
            .gated_clk   (gclk_write_queue)
        );

        always_ff @(posedge gclk_write_queue) begin
            word <= residual_next;
        end

        assign write_queue[entry] = word;
    end

    // feed the symbols
    est_symbols #(
        .LANES (LANES)
    ) u_symbols (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .restart       (est_start && state == IDLE),
        .origin        (est_start && state == IDLE ? est_m0[8:0] : origin),
        .sample_shift  (sample_return && tag_return.correlate),
        .update_load   (winner_ready),
        .update_offset (best_delay[7:1]),
        .update_fetch  (stage1_tag.sample && stage1_tag.update),
        .dec_addr      (dec_addr),
        .dec_data      (dec_data),
        .update_symbol (update_symbol),
        .lane_symbols  (lane_symbols)
    );

    // instantiate the lanes
    corr_lane u_lane [LANES-1:0] (
        .clk          (lane_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .sample_valid (lane_valid),
        .sample_first (lane_first),
        .sample_last  (lane_last),
        .sample_i     (residual[31:16]),
        .sample_q     (residual[15:0]),
        .symbol       (lane_symbols),
        .tap_valid    ({{(LANES - 1){1'b0}}, taps_mul_valid}),
        .tap_clear    ({{(LANES - 1){1'b0}}, taps_mul_clear}),
        .tap_negate   ({{(LANES - 1){1'b0}}, taps_mul_negate}),
        .tap_a        ({{(16 * (LANES - 1)){1'b0}}, taps_mul_a}),
        .tap_b        ({{(16 * (LANES - 1)){1'b0}}, taps_mul_b}),
        .gain_i       (gain_i_bus),
        .gain_q       (gain_q_bus),
        .product      (product_bus)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_magnitude
        assign magnitude_bus[32*lane +: 32] = product_bus[33*lane +: 32];
    end

    // pick the pass winner
    est_select #(
        .LANES (LANES)
    ) u_select (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (result_wait[5]),
        .lane_enable (result_mask),
        .magnitudes  (magnitude_bus),
        .done        (select_done),
        .index       (select_index),
        .magnitude   (select_magnitude)
    );

    // keep the running best
    always_comb begin
        candidate_gain = 32'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (select_index == 4'(lane)) begin
                candidate_gain = {gain_i_bus[16*lane +: 16], gain_q_bus[16*lane +: 16]};
            end
        end
    end

    assign candidate_delay  = result_delay + {3'd0, select_index, 1'b0};
    assign candidate_better = result_opening
                           || select_magnitude > best_magnitude
                           || (select_magnitude == best_magnitude && candidate_delay < best_delay);
    assign winner_parity    = candidate_better ? candidate_delay[0] : best_delay[0];
    assign closing_now      = select_done && result_closing && state == SEARCH;

    // Clock the running best once a pass and keep the comparison as a select.
    // The comparison reads the unreset lane results, which must not reach a
    // gate.
    clk_gate u_cg_best (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (!est_abort && select_done),
        .test_enable (scan_en),
        .gated_clk   (gclk_best)
    );

    always_ff @(posedge gclk_best or negedge rst_n) begin
        if (!rst_n) begin
            best_magnitude <= 32'd0;
            best_delay     <= 8'd0;
            best_gain      <= 32'd0;
        end else if (candidate_better) begin
            best_magnitude <= select_magnitude;
            best_delay     <= candidate_delay;
            best_gain      <= candidate_gain;
        end
    end

    // hand the winner to the update and the record
    clk_gate u_cg_winner (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (!est_abort && winner_ready),
        .test_enable (scan_en),
        .gated_clk   (gclk_winner)
    );

    always_ff @(posedge gclk_winner or negedge rst_n) begin
        if (!rst_n) begin
            update_sum      <= 17'sd0;
            update_diff     <= 17'sd0;
            write_parity    <= 1'b0;
            write_pair      <= 2'd0;
            write_half      <= 1'b0;
            record_gain     <= 32'd0;
            record_delay    <= 8'd0;
            record_exponent <= 6'd0;
        end else begin
            update_sum      <= 17'($signed(best_gain[31:16])) + 17'($signed(best_gain[15:0]));
            update_diff     <= 17'($signed(best_gain[31:16])) - 17'($signed(best_gain[15:0]));
            write_parity    <= best_delay[0];
            write_pair      <= channel[2:1];
            write_half      <= channel[0];
            record_gain     <= best_gain;
            record_delay    <= best_delay;
            record_exponent <= exponent(best_magnitude);
        end
    end

    // write the path record
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            winner_ready <= 1'b0;
            record_state <= RECORD_IDLE;
            set_valid    <= 1'b0;
        end else if (est_abort) begin
            winner_ready <= 1'b0;
            record_state <= RECORD_IDLE;
            set_valid    <= 1'b0;
        end else begin
            winner_ready <= closing_now;
            set_valid    <= 1'b0;
            if (winner_ready) begin
                record_state <= RECORD_GAIN;
            end
            if (record_state == RECORD_GAIN && est_l_gnt) begin
                record_state <= RECORD_STATE;
            end
            if (record_state == RECORD_STATE && est_l_gnt) begin
                record_state <= RECORD_IDLE;
                set_valid    <= 1'b1;
            end
        end
    end

    // sum and select the taps
    est_taps u_taps (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (taps_start),
        .abort        (est_abort),
        .path_count   (path_count),
        .channel_mask (channel_mask),
        .done         (taps_done),
        .h_req        (taps_h_req),
        .h_we         (taps_h_we),
        .h_addr       (taps_h_addr),
        .h_wdata      (taps_h_wdata),
        .h_gnt        (est_h_gnt),
        .h_rvalid     (est_h_rvalid),
        .h_rdata      (est_h_rdata),
        .l_req        (taps_l_req),
        .l_we         (taps_l_we),
        .l_addr       (taps_l_addr),
        .l_wdata      (taps_l_wdata),
        .l_gnt        (est_l_gnt),
        .l_rvalid     (est_l_rvalid),
        .l_rdata      (est_l_rdata),
        .mul_valid    (taps_mul_valid),
        .mul_clear    (taps_mul_clear),
        .mul_negate   (taps_mul_negate),
        .mul_a        (taps_mul_a),
        .mul_b        (taps_mul_b),
        .mul_sum      (product_bus[32:0])
    );

endmodule
