// Path tracker and equalizer

module tracker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        training_start,
    input  logic        sym_start,
    input  logic [23:0] sym_m,
    input  logic [8:0]  sym_n,
    input  logic        sym_bank,
    output logic        busy,
    output logic        trk_h_req,
    output logic        trk_h_bank,
    output logic [1:0]  trk_h_pair,
    output logic [8:0]  trk_h_addr,
    input  logic        trk_h_gnt,
    input  logic        trk_h_rvalid,
    input  logic [63:0] trk_h_rdata,
    output logic        trk_l_req,
    output logic        trk_l_we,
    output logic [7:0]  trk_l_addr,
    output logic [63:0] trk_l_wdata,
    input  logic        trk_l_gnt,
    input  logic        trk_l_rvalid,
    input  logic [63:0] trk_l_rdata,
    input  logic [95:0] act_valid,
    output logic        retire,
    output logic [6:0]  retire_index,
    input  logic [15:0] pn_seed,
    input  logic [5:0]  out_shift,
    output logic        training,
    output logic        soft_valid,
    output logic [7:0]  soft_i,
    output logic [7:0]  soft_q,
    input  logic [8:0]  est_dec_addr,
    output logic [1:0]  est_dec_data
);

    typedef enum logic [1:0] {
        IDLE,
        FILL,
        RUN
    } control_state_t;

    typedef enum logic [1:0] {
        BEGIN_SYMBOL,
        PATHS,
        FINISH
    } symbol_state_t;

    typedef enum logic [2:0] {
        WAIT_RECORD,
        TAKE,
        INTERPOLATE,
        ROTATE,
        COMBINE,
        UPDATE,
        WRITE_WORD0,
        WRITE_WORD1
    } path_state_t;

    control_state_t     state;
    logic               fill_pending;
    logic               fill_kick;
    logic [23:0]        m_reg;
    logic [8:0]         n_reg;
    logic               bank_reg;
    logic [95:0]        sym_valid;
    logic               dp_clk;
    logic               symbol_load;
    logic               gclk_symbol;
    logic               gclk_word0;
    logic               gclk_word1;
    logic               symbol_done;
    logic               retire_now;

    symbol_state_t      symbol_state;
    path_state_t        path_state;
    logic               second_pass;
    logic               pass_start;
    logic               pass_complete;
    logic               decide;
    logic               training_end;
    logic               mf_training;

    logic [6:0]         path_index;
    logic [15:0]        gain_i;
    logic [15:0]        gain_q;
    logic [31:0]        delay;
    logic [15:0]        delay_rate;
    logic [23:0]        phase;
    logic [15:0]        phase_rate;
    logic [5:0]         exponent;

    logic               write_req;
    logic [7:0]         write_addr;
    logic [63:0]        write_data;
    logic               write_granted;
    logic               tap_valid;
    logic               taps_busy;
    logic               word0_valid;
    logic               word1_valid;
    logic               record_valid;
    logic [6:0]         record_index;
    logic [3:0][15:0]   record_x_i;
    logic [3:0][15:0]   record_x_q;
    logic               record_take;
    logic               pass_end;

    logic               interp_start;
    logic               interp_done;
    logic               rotate_done;
    logic               combine_done;
    logic               update_done;
    logic [15:0]        y_i;
    logic [15:0]        y_q;
    logic [15:0]        dy_i;
    logic [15:0]        dy_q;
    logic [15:0]        z_i;
    logic [15:0]        z_q;
    logic [15:0]        dz_i;
    logic [15:0]        dz_q;
    logic [33:0]        phase_error;
    logic [33:0]        delay_error;
    logic               mf_filling;
    logic               symbol_ready;

    logic [23:0]        phase_next;
    logic [15:0]        phase_rate_next;
    logic [31:0]        delay_next;
    logic [15:0]        delay_rate_next;
    logic               retire_path;

    logic [21:0]        interp_mul_a;
    logic [15:0]        interp_mul_b;
    logic               interp_mul_round;
    logic [21:0]        rotate_mul_a;
    logic [15:0]        rotate_mul_b;
    logic [21:0]        combine_mul_a;
    logic [15:0]        combine_mul_b;
    logic [37:0]        product;
    logic [37:0]        product_delayed;

    // take triggers on the free clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            fill_pending <= 1'b0;
            fill_kick    <= 1'b0;
        end else begin
            fill_kick <= 1'b0;
            case (state)
                IDLE: begin
                    if (sym_start) begin
                        state <= RUN;
                    end else if (fill_pending || training_start) begin
                        state     <= FILL;
                        fill_kick <= 1'b1;
                    end
                end
                FILL: begin
                    if (!fill_kick && !mf_filling) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    if (symbol_done) begin
                        state <= IDLE;
                    end
                end
            endcase
            if (state == IDLE && !sym_start) begin
                fill_pending <= 1'b0;
            end else if (training_start) begin
                fill_pending <= 1'b1;
            end
        end
    end

    // Hold the symbol position and the active list's valid bits from its
    // start, so that training clearing the list leaves this symbol whole.
    assign symbol_load = state == IDLE && sym_start;

    clk_gate u_cg_symbol (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (symbol_load),
        .test_enable (scan_en),
        .gated_clk   (gclk_symbol)
    );

    always_ff @(posedge gclk_symbol or negedge rst_n) begin
        if (!rst_n) begin
            m_reg     <= 24'd0;
            n_reg     <= 9'd0;
            bank_reg  <= 1'b0;
            sym_valid <= '0;
        end else begin
            m_reg     <= sym_m;
            n_reg     <= sym_n;
            bank_reg  <= sym_bank;
            sym_valid <= act_valid;
        end
    end

    assign busy     = state != IDLE;
    assign training = fill_pending || mf_training;

    // Drive the pulses from the free clock, because the datapath clock stops
    // as soon as a symbol ends.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_valid   <= 1'b0;
            retire       <= 1'b0;
            retire_index <= 7'd0;
        end else begin
            soft_valid <= symbol_done;
            retire     <= retire_now;
            if (retire_now) begin
                retire_index <= path_index;
            end
        end
    end

    // gate the datapath clock between symbols
    clk_gate u_clk_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (dp_clk)
    );

    // run the two passes of a symbol
    always_ff @(posedge dp_clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_state <= BEGIN_SYMBOL;
            second_pass  <= 1'b0;
        end else begin
            case (symbol_state)
                BEGIN_SYMBOL: begin
                    if (state == RUN) begin
                        symbol_state <= PATHS;
                        second_pass  <= 1'b0;
                    end
                end
                PATHS: begin
                    if (pass_complete) begin
                        second_pass <= 1'b1;
                        if (second_pass) begin
                            symbol_state <= FINISH;
                        end
                    end
                end
                default: begin
                    if (symbol_ready) begin
                        symbol_state <= BEGIN_SYMBOL;
                    end
                end
            endcase
        end
    end

    assign pass_complete = symbol_state == PATHS && path_state == WAIT_RECORD && pass_end && !taps_busy;
    assign pass_start    = (symbol_state == BEGIN_SYMBOL && state == RUN) || (pass_complete && !second_pass);
    assign decide        = pass_complete && !second_pass;
    assign symbol_done   = state == RUN && symbol_state == FINISH && symbol_ready;
    assign training_end  = (m_reg >= 24'd511) && !fill_pending;

    // step each path through the units
    always_ff @(posedge dp_clk or negedge rst_n) begin
        if (!rst_n) begin
            path_state <= WAIT_RECORD;
        end else begin
            case (path_state)
                WAIT_RECORD: begin
                    if (interp_start) begin
                        path_state <= TAKE;
                    end
                end
                TAKE: begin
                    path_state <= INTERPOLATE;
                end
                INTERPOLATE: begin
                    if (interp_done) begin
                        path_state <= ROTATE;
                    end
                end
                ROTATE: begin
                    if (rotate_done) begin
                        path_state <= COMBINE;
                    end
                end
                COMBINE: begin
                    if (combine_done && second_pass) begin
                        path_state <= UPDATE;
                    end else if (combine_done) begin
                        path_state <= WAIT_RECORD;
                    end
                end
                UPDATE: begin
                    if (update_done) begin
                        path_state <= WRITE_WORD0;
                    end
                end
                WRITE_WORD0: begin
                    if (write_granted) begin
                        path_state <= WRITE_WORD1;
                    end
                end
                default: begin
                    if (write_granted) begin
                        path_state <= WAIT_RECORD;
                    end
                end
            endcase
        end
    end

    assign interp_start = symbol_state == PATHS && path_state == WAIT_RECORD && record_valid;
    assign record_take  = path_state == TAKE;
    assign retire_now   = path_state == WRITE_WORD1 && write_granted && retire_path;

    // take the path fields straight from the list's read data
    clk_gate u_cg_word0 (
        .clk         (dp_clk),
        .reset_n     (rst_n),
        .enable      (word0_valid),
        .test_enable (scan_en),
        .gated_clk   (gclk_word0)
    );

    always_ff @(posedge gclk_word0) begin
        path_index <= record_index;
        gain_i     <= trk_l_rdata[63:48];
        gain_q     <= trk_l_rdata[47:32];
        delay      <= trk_l_rdata[31:0];
    end

    clk_gate u_cg_word1 (
        .clk         (dp_clk),
        .reset_n     (rst_n),
        .enable      (word1_valid),
        .test_enable (scan_en),
        .gated_clk   (gclk_word1)
    );

    always_ff @(posedge gclk_word1) begin
        delay_rate <= trk_l_rdata[63:48];
        phase      <= trk_l_rdata[47:24];
        phase_rate <= trk_l_rdata[23:8];
        exponent   <= trk_l_rdata[5:0];
    end

    // write back both path words
    assign write_req  = path_state == WRITE_WORD0 || path_state == WRITE_WORD1;
    assign write_addr = {path_index, path_state == WRITE_WORD1};
    always_comb begin
        if (path_state == WRITE_WORD1) begin
            write_data = {delay_rate_next, phase_next, phase_rate_next, 2'b00, exponent};
        end else begin
            write_data = {gain_i, gain_q, delay_next};
        end
    end

    // Skip the taps while no path of the symbol is valid, because the tap
    // words of a list that was never estimated hold whatever the SRAM
    // powered up with.
    trk_fetch u_fetch (
        .clk           (dp_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .pass_start    (pass_start),
        .with_taps     (symbol_state == BEGIN_SYMBOL && sym_valid != '0),
        .sym_n         (n_reg),
        .sym_bank      (bank_reg),
        .act_valid     (sym_valid),
        .trk_h_req     (trk_h_req),
        .trk_h_bank    (trk_h_bank),
        .trk_h_pair    (trk_h_pair),
        .trk_h_addr    (trk_h_addr),
        .trk_h_gnt     (trk_h_gnt),
        .trk_h_rvalid  (trk_h_rvalid),
        .trk_h_rdata   (trk_h_rdata),
        .trk_l_req     (trk_l_req),
        .trk_l_we      (trk_l_we),
        .trk_l_addr    (trk_l_addr),
        .trk_l_wdata   (trk_l_wdata),
        .trk_l_gnt     (trk_l_gnt),
        .trk_l_rvalid  (trk_l_rvalid),
        .trk_l_rdata   (trk_l_rdata),
        .write_req     (write_req),
        .write_addr    (write_addr),
        .write_data    (write_data),
        .write_granted (write_granted),
        .fields_free   (path_state == WAIT_RECORD),
        .tap_valid     (tap_valid),
        .word0_valid   (word0_valid),
        .word1_valid   (word1_valid),
        .record_valid  (record_valid),
        .record_index  (record_index),
        .record_x_i    (record_x_i),
        .record_x_q    (record_x_q),
        .record_take   (record_take),
        .pass_end      (pass_end)
    );

    frac_interp u_frac_interp (
        .clk             (dp_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .start           (interp_start),
        .derivative      (second_pass),
        .x_i             (record_x_i),
        .x_q             (record_x_q),
        .mu              (delay[15:6]),
        .mul_a           (interp_mul_a),
        .mul_b           (interp_mul_b),
        .mul_round       (interp_mul_round),
        .product         (product),
        .product_delayed (product_delayed),
        .done            (interp_done),
        .y_i             (y_i),
        .y_q             (y_q),
        .dy_i            (dy_i),
        .dy_q            (dy_q)
    );

    phase_rot u_phase_rot (
        .clk             (dp_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .start           (interp_done),
        .both            (second_pass),
        .phase           (phase[23:16]),
        .y_i             (y_i),
        .y_q             (y_q),
        .dy_i            (dy_i),
        .dy_q            (dy_q),
        .mul_a           (rotate_mul_a),
        .mul_b           (rotate_mul_b),
        .product         (product),
        .product_delayed (product_delayed),
        .done            (rotate_done),
        .z_i             (z_i),
        .z_q             (z_q),
        .dz_i            (dz_i),
        .dz_q            (dz_q)
    );

    mf_eq u_mf_eq (
        .clk             (dp_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .symbol_begin    (symbol_state == BEGIN_SYMBOL && state == RUN),
        .slot            (m_reg[8:0]),
        .fill_start      (fill_kick),
        .pn_seed         (pn_seed),
        .filling         (mf_filling),
        .training        (mf_training),
        .tap_valid       (tap_valid),
        .tap_word        (trk_l_rdata),
        .taps_busy       (taps_busy),
        .product_start   (rotate_done),
        .second_pass     (second_pass),
        .g_i             (gain_i),
        .g_q             (gain_q),
        .z_i             (z_i),
        .z_q             (z_q),
        .dz_i            (dz_i),
        .dz_q            (dz_q),
        .mul_a           (combine_mul_a),
        .mul_b           (combine_mul_b),
        .product         (product),
        .product_done    (combine_done),
        .phase_error     (phase_error),
        .delay_error     (delay_error),
        .decide          (decide),
        .training_end    (training_end),
        .out_shift       (out_shift),
        .symbol_ready    (symbol_ready),
        .soft_i          (soft_i),
        .soft_q          (soft_q),
        .est_dec_addr    (est_dec_addr),
        .est_dec_data    (est_dec_data)
    );

    trk_loop u_loop (
        .clk             (dp_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .start           (combine_done && second_pass),
        .phase_error     (phase_error),
        .delay_error     (delay_error),
        .exponent        (exponent),
        .phase           (phase),
        .phase_rate      (phase_rate),
        .delay           (delay),
        .delay_rate      (delay_rate),
        .done            (update_done),
        .phase_next      (phase_next),
        .phase_rate_next (phase_rate_next),
        .delay_next      (delay_next),
        .delay_rate_next (delay_rate_next),
        .retire          (retire_path)
    );

    // Share one multiplier. The units issue in turn and drive zero while idle,
    // so an OR merges their operands.
    trk_mult u_mult (
        .clk             (dp_clk),
        .a               (interp_mul_a | rotate_mul_a | combine_mul_a),
        .b               (interp_mul_b | rotate_mul_b | combine_mul_b),
        .add_half        (interp_mul_round),
        .product         (product),
        .product_delayed (product_delayed)
    );

endmodule
