// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD = 40.0;
    localparam integer EXTRA = 200;
    localparam integer WINDOW = 64;
    localparam integer MAX_CYCLES = 16384;

    reg        core_clk = 1'b0;
    reg        fe_clk = 1'b0;
    reg        spi_sck = 1'b0;
    reg        rst_n = 1'b1;
    reg        test_mode = 1'b1;
    reg        scan_en = 1'b1;
    reg  [3:0] scan_in = 4'd0;
    reg        fe_frame = 1'b0;
    reg        fe_valid = 1'b0;
    reg  [7:0] fe_data = 8'd0;
    reg        spi_cs_n = 1'b1;
    reg        spi_mosi = 1'b0;
    wire [3:0] scan_out;
    wire       spi_miso;
    wire       out_clk;
    wire [7:0] out_data;
    wire       out_valid;
    wire       irq;

    jialing_chip dut (
        .core_clk  (core_clk),
        .fe_clk    (fe_clk),
        .spi_sck   (spi_sck),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .fe_frame  (fe_frame),
        .fe_valid  (fe_valid),
        .fe_data   (fe_data),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .out_clk   (out_clk),
        .out_data  (out_data),
        .out_valid (out_valid),
        .irq       (irq)
    );

    // The shift clock rises at 20 ns and every 40 ns after. Inputs change and
    // outputs are sampled on the falling edge, so bit t leaves the last flop
    // of a chain of n flops at sample t + n.
    always #(PERIOD / 2) core_clk = ~core_clk;

    reg [3:0]  sent [0:MAX_CYCLES-1];
    reg [3:0]  seen [0:MAX_CYCLES-1];
    integer    flops [0:3];
    integer    latches [0:3];
    reg [31:0] lfsr [0:3];
    integer    cycles;
    integer    longest;
    integer    chain;
    integer    t;
    integer    delay;
    integer    measured;
    integer    checked;
    integer    wrong;
    integer    first_bad;
    integer    failures;
    reg        match;
    reg [63:0] measured_text;
    reg [511:0] text;
    integer    count [0:3];

    initial begin
        failures = 0;

        // read the chain lengths
        longest = 0;
        for (chain = 0; chain < 4; chain = chain + 1) begin
            flops[chain] = -1;
            latches[chain] = 0;
        end
        if (!$value$plusargs("flops=%s", text)
            || $sscanf(text, "%d,%d,%d,%d", count[0], count[1], count[2], count[3]) != 4) begin
            $display("SCAN FAIL: give the flop count of each chain as +flops=N0,N1,N2,N3");
            $finish;
        end
        flops[0] = count[0];
        flops[1] = count[1];
        flops[2] = count[2];
        flops[3] = count[3];
        if ($value$plusargs("latches=%s", text)
            && $sscanf(text, "%d,%d,%d,%d", count[0], count[1], count[2], count[3]) == 4) begin
            latches[0] = count[0];
            latches[1] = count[1];
            latches[2] = count[2];
            latches[3] = count[3];
        end
        for (chain = 0; chain < 4; chain = chain + 1) begin
            if (flops[chain] < 1) begin
                $display("SCAN FAIL: chain %0d has no flops in the chain file", chain);
                $finish;
            end
            if (flops[chain] > longest) begin
                longest = flops[chain];
            end
            lfsr[chain] = 32'hace1_0001 + 32'h0101_7351 * chain;
        end
        cycles = longest + EXTRA;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL: %0d cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
            $finish;
        end
        $display("scan shift: %0d cycles of %0.1f ns, chains of %0d %0d %0d %0d flops",
                 cycles, PERIOD, flops[0], flops[1], flops[2], flops[3]);

        // shift a pseudo-random bit into every chain each cycle
        for (t = 0; t < cycles; t = t + 1) begin
            seen[t] = scan_out;
            for (chain = 0; chain < 4; chain = chain + 1) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                sent[t][chain] = lfsr[chain][0];
            end
            scan_in = sent[t];
            if (t % 500 == 0) begin
                $display("scan shift: cycle %0d of %0d", t, cycles);
            end
            @(negedge core_clk);
        end
        $display("scan shift: %0d cycles shifted at %0t", cycles, $time);

        // compare each chain at its own length and find the delay it shows
        $display("chain  flops  latches  measured  checked  wrong  first mismatch");
        for (chain = 0; chain < 4; chain = chain + 1) begin
            measured = -1;
            for (delay = 0; delay <= cycles - WINDOW && measured < 0; delay = delay + 1) begin
                match = 1'b1;
                for (t = delay; t < cycles && match; t = t + 1) begin
                    if (seen[t][chain] !== sent[t - delay][chain]) begin
                        match = 1'b0;
                    end
                end
                if (match) begin
                    measured = delay;
                end
            end

            checked = 0;
            wrong = 0;
            first_bad = -1;
            for (t = flops[chain]; t < cycles; t = t + 1) begin
                checked = checked + 1;
                if (seen[t][chain] !== sent[t - flops[chain]][chain]) begin
                    wrong = wrong + 1;
                    if (first_bad < 0) begin
                        first_bad = t;
                    end
                end
            end

            if (measured < 0) begin
                measured_text = "none";
            end else begin
                $sformat(measured_text, "%0d", measured);
            end
            if (first_bad >= 0) begin
                $display("%5d  %5d  %7d  %8s  %7d  %5d  sample %0d shows %b, bit %0d was %b",
                         chain, flops[chain], latches[chain], measured_text, checked, wrong,
                         first_bad, seen[first_bad][chain], first_bad - flops[chain],
                         sent[first_bad - flops[chain]][chain]);
            end else begin
                $display("%5d  %5d  %7d  %8s  %7d  %5d  none",
                         chain, flops[chain], latches[chain], measured_text, checked, wrong);
            end
            if (wrong != 0 || measured != flops[chain] || checked < WINDOW) begin
                failures = failures + 1;
            end
        end

        if (failures == 0) begin
            $display("SCAN PASS: 4 chains, every bit arrived after exactly its chain's flop count");
        end else begin
            $display("SCAN FAIL: %0d of 4 chains wrong", failures);
        end
        $finish;
    end

endmodule
