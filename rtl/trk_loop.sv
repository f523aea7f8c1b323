// Phase and delay loop update

module trk_loop (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         start,
    input  logic [33:0]  phase_error,
    input  logic [33:0]  delay_error,
    input  logic [5:0]   exponent,
    input  logic [23:0]  phase,
    input  logic [15:0]  phase_rate,
    input  logic [31:0]  delay,
    input  logic [15:0]  delay_rate,
    output logic         done,
    output logic [23:0]  phase_next,
    output logic [15:0]  phase_rate_next,
    output logic [31:0]  delay_next,
    output logic [15:0]  delay_rate_next,
    output logic         retire
);

    localparam logic signed [17:0] ERROR_LIMIT = 18'sd131071;
    localparam logic signed [31:0] DELAY_LOW   = -32'sd65536;
    localparam logic signed [31:0] DELAY_HIGH  = 32'sd17039360;

    logic               running;
    logic [1:0]         step;
    logic [33:0]        raw_error;
    logic signed [49:0] widened;
    logic signed [49:0] scaled;
    logic signed [17:0] clamped;
    logic signed [17:0] phase_step;
    logic signed [17:0] delay_step;

    logic signed [16:0] rate_sum;
    logic signed [16:0] drift_sum;
    logic signed [23:0] phase_sum;
    logic signed [31:0] delay_sum;

    logic               gclk_phase_step;
    logic               gclk_delay_step;
    logic               gclk_update;

    function automatic logic signed [15:0] sat16(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            return 16'sh7fff;
        end
        if (value < -17'sd32768) begin
            return 16'sh8000;
        end
        return value[15:0];
    endfunction

    // sequence the steps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step    <= 2'd0;
        end else if (start) begin
            running <= 1'b1;
            step    <= 2'd1;
        end else if (running) begin
            running <= !done;
            step    <= step + 2'd1;
        end
    end

    assign done = running && step == 2'd3;

    // normalize by E, phase error at the start and delay error one cycle later
    assign raw_error = running ? delay_error : phase_error;
    assign widened   = {raw_error, 16'd0};
    assign scaled    = widened >>> exponent;

    always_comb begin
        clamped = scaled[17:0];
        if (scaled > 50'(ERROR_LIMIT)) begin
            clamped = ERROR_LIMIT;
        end
        if (scaled < -50'(ERROR_LIMIT)) begin
            clamped = -ERROR_LIMIT;
        end
    end

    // track the phase error while idle so that the start cycle needs no enable
    clk_gate u_cg_phase_step (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (!running),
        .test_enable (scan_en),
        .gated_clk   (gclk_phase_step)
    );

    always_ff @(posedge gclk_phase_step) begin
        phase_step <= clamped;
    end

    clk_gate u_cg_delay_step (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (running && step == 2'd1),
        .test_enable (scan_en),
        .gated_clk   (gclk_delay_step)
    );

    always_ff @(posedge gclk_delay_step) begin
        delay_step <= clamped;
    end

    // second-order updates of phase and delay
    assign phase_sum = signed'(phase) + (24'(signed'(phase_rate)) <<< 2) + (24'(phase_step) <<< 1);
    assign rate_sum  = 17'(signed'(phase_rate)) + 17'(phase_step >>> 5);
    assign delay_sum = signed'(delay) + 32'(signed'(delay_rate) >>> 4) + 32'(delay_step >>> 5);
    assign drift_sum = 17'(signed'(delay_rate)) + 17'(delay_step >>> 9);

    clk_gate u_cg_update (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (running && step == 2'd2),
        .test_enable (scan_en),
        .gated_clk   (gclk_update)
    );

    always_ff @(posedge gclk_update) begin
        phase_next      <= phase_sum;
        phase_rate_next <= sat16(rate_sum);
        delay_next      <= delay_sum;
        delay_rate_next <= sat16(drift_sum);
    end

    assign retire = signed'(delay_next) < DELAY_LOW || signed'(delay_next) >= DELAY_HIGH;

endmodule
