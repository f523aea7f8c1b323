// Full-list timing testbench
`timescale 1ns/1ps

module jialing_timing_tb;

  // Register map
  localparam logic [6:0] CTRL        = 7'h01;
  localparam logic [6:0] STATUS      = 7'h02;
  localparam logic [6:0] IRQ_MASK    = 7'h06;
  localparam logic [6:0] BLOCK_COUNT = 7'h07;
  localparam logic [6:0] MEM_ADDR    = 7'h10;
  localparam logic [6:0] MEM_CMD     = 7'h11;
  localparam logic [6:0] MEM_RDATA0  = 7'h12;
  localparam logic [6:0] MEM_WDATA0  = 7'h16;
  localparam logic [6:0] ACT_VALID0  = 7'h20;
  localparam logic [6:0] NEXT_VALID0 = 7'h28;

  localparam logic [15:0] COMMIT = 16'h0010;

  localparam logic [15:0] FE_OVERFLOW = 16'h0001;
  localparam logic [15:0] BAD_BLOCK   = 16'h0002;
  localparam logic [15:0] EST_ABORT   = 16'h0004;
  localparam logic [15:0] REFUSED     = 16'h0008;
  localparam logic [15:0] SYM_OVERRUN = 16'h0010;
  localparam logic [15:0] SWAP        = 16'h0020;
  localparam logic [15:0] STICKY      = 16'h003F;
  localparam logic [15:0] MEM_READY   = 16'h0800;

  localparam int ROLE_ACTIVE = 0;
  localparam int ROLE_NEXT   = 1;

  // Bounds of the specification
  localparam int TRACKER_BASE     = 200;
  localparam int TRACKER_PER_PATH = 120;
  localparam int SWAP_BOUND       = 4000;

  // Lists: path 12c + p of the first list at FIRST_DELAY + p + 0.25, of the second at FIRST_DELAY + p
  localparam int CHANNELS    = 8;
  localparam int PER_CHANNEL = 12;
  localparam int FIRST_DELAY = 20;
  localparam logic [15:0] ACTIVE_FRACTION = 16'h4000;
  localparam int TAPS = 16;

  // Output symbols timed back to back by the tracker
  localparam int TRACKER_INTERVALS = 24;
  localparam int OUT_CAPACITY = 256;

  // Pins
  real core_period = 8.47;
  logic core_clk = 1'b0;
  logic fe_clk;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  logic [3:0] scan_out;
  logic fe_frame;
  logic fe_valid;
  logic [7:0] fe_data;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  logic spi_miso;
  logic out_clk;
  logic [7:0] out_data;
  logic out_valid;
  logic irq;

  jialing_chip dut (
      .core_clk (core_clk),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .scan_in  (scan_in),
      .scan_out (scan_out),
      .fe_clk   (fe_clk),
      .fe_frame (fe_frame),
      .fe_valid (fe_valid),
      .fe_data  (fe_data),
      .spi_sck  (spi_sck),
      .spi_cs_n (spi_cs_n),
      .spi_mosi (spi_mosi),
      .spi_miso (spi_miso),
      .out_clk  (out_clk),
      .out_data (out_data),
      .out_valid(out_valid),
      .irq      (irq)
  );

  spi_host u_spi (
      .sck (spi_sck),
      .cs_n(spi_cs_n),
      .mosi(spi_mosi),
      .miso(spi_miso)
  );

  fe_driver u_fe (
      .clk  (fe_clk),
      .frame(fe_frame),
      .valid(fe_valid),
      .data (fe_data)
  );

  out_monitor u_monitor (
      .out_clk  (out_clk),
      .out_data (out_data),
      .out_valid(out_valid)
  );

  // Bench state
  string test_name = "";
  bit failed = 1'b0;
  logic [31:0] random_state = 32'h1;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.47;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Output symbol times
  // Every second valid byte ends a symbol, whose time is that byte's rising out_clk edge.
  bit out_enabled = 1'b0;
  bit out_half = 1'b0;
  int out_symbols = 0;
  realtime out_time [0:OUT_CAPACITY-1];

  always @(posedge out_clk) begin
    if (out_enabled && out_valid === 1'b1) begin
      if (out_half) begin
        if (out_symbols < OUT_CAPACITY) out_time[out_symbols] = $realtime;
        out_symbols++;
      end
      out_half = !out_half;
    end
  end

  // Rising irq time
  realtime irq_rise = -1.0;

  always @(posedge irq) irq_rise = $realtime;

  // Reporting

  function automatic void report_failure(input string reason);
    if (!failed && !u_monitor.failed) $display("BENCH FAIL %s", reason);
    failed = 1'b1;
    $finish;
  endfunction

  task automatic fail(input string reason);
    report_failure(reason);
    forever #(1000.0);
  endtask

  function automatic void note(input string message);
    if (!failed && !u_monitor.failed) $display("[%10.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  function automatic logic [255:0] random_sample();
    logic [255:0] sample;
    for (int word = 0; word < 8; word++) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      sample[32 * word +: 32] = random_state;
    end
    return sample;
  endfunction

  // Core cycles from a front-end edge to the core_clk edge at which an output changed
  function automatic int cycles_after(input realtime start, input realtime finish);
    return int'($ceil((finish - start) / core_period));
  endfunction

  // Register access

  task automatic reg_write(input logic [6:0] address, input logic [15:0] value);
    logic [31:0] received;
    u_spi.transfer({1'b1, address, 8'h00, value}, 32, received);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] value);
    logic [31:0] received;
    u_spi.transfer({1'b0, address, 24'h000000}, 32, received);
    if (received[31:16] !== 16'h0000) begin
      fail($sformatf("read frame of 0x%02h returned %h in bits 31:16", address, received[31:16]));
    end
    if ($isunknown(received[15:0])) fail($sformatf("read of 0x%02h returned unknown bits", address));
    value = received[15:0];
  endtask

  task automatic expect_status(input logic [15:0] expected, input logic [15:0] mask, input string what);
    logic [15:0] value;
    reg_read(STATUS, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: STATUS reads %04h, expected %04h under mask %04h", what, value, expected, mask));
    end
  endtask

  task automatic read_valid(input logic [6:0] first, output logic [95:0] bits);
    logic [15:0] value;
    for (int word = 0; word < 6; word++) begin
      reg_read(first + 7'(word), value);
      bits[16 * word +: 16] = value;
    end
  endtask

  function automatic logic [15:0] mem_address(input int role, input int address);
    return {role[1:0], 3'b000, address[10:0]};
  endfunction

  // Host lists

  // Write one word of the next list, sending only the data parts that differ from the last word
  task automatic write_list_word(input int address, input logic [63:0] value, inout logic [63:0] last);
    for (int index = 0; index < 4; index++) begin
      if (last[16 * index +: 16] !== value[16 * index +: 16]) begin
        reg_write(MEM_WDATA0 + 7'(index), value[16 * index +: 16]);
      end
    end
    last = value;
    reg_write(MEM_ADDR, mem_address(ROLE_NEXT, address));
    reg_write(MEM_CMD, 16'h0001);
  endtask

  // Fill the next list with 96 paths, 12 to a channel one half-symbol apart, and 16 valid taps.
  // E = 63 keeps the loops from moving a path by more than a few LSB over the run.
  task automatic write_full_list(input logic [15:0] gain_i, input logic [15:0] gain_q,
                                 input logic [15:0] fraction, input logic [5:0] exponent);
    logic [63:0] last;
    reg_write(STATUS, REFUSED);
    last = 'x;

    // write delays and gains, delay by delay
    for (int path = 0; path < PER_CHANNEL; path++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        write_list_word(2 * (PER_CHANNEL * channel + path),
                        {gain_i, gain_q, 16'(FIRST_DELAY + path), fraction}, last);
      end
    end

    // write rates and phases
    for (int index = 0; index < CHANNELS * PER_CHANNEL; index++) begin
      write_list_word(2 * index + 1, {16'h0000, 24'h00_0000, 16'h0000, 2'b00, exponent}, last);
    end

    // write taps at lags 1 to 16
    for (int tap = 0; tap < TAPS; tap++) begin
      write_list_word(192 + tap, {28'(256 - 16 * tap), 28'h000_0080, 1'b1, 7'(tap + 1)}, last);
    end

    expect_status(MEM_READY, MEM_READY | REFUSED, "next-list writes");
    for (int word = 0; word < 6; word++) reg_write(NEXT_VALID0 + 7'(word), 16'hFFFF);
    reg_write(CTRL, COMMIT);
    expect_status(16'h0000, REFUSED, "COMMIT of the host list");
  endtask

  // Read back the integer and fraction of every active delay. A matched path carries the delay of
  // its active path, FIRST_DELAY + p + 0.25, which the tracker may have moved by a few LSB.
  task automatic expect_all_matched();
    logic [15:0] fraction;
    logic [15:0] whole;
    int path;
    for (int index = 0; index < CHANNELS * PER_CHANNEL; index++) begin
      path = index % PER_CHANNEL;
      reg_write(MEM_ADDR, mem_address(ROLE_ACTIVE, 2 * index));
      reg_write(MEM_CMD, 16'h0000);
      reg_read(MEM_RDATA0 + 7'd1, whole);
      reg_read(MEM_RDATA0, fraction);
      if (whole !== 16'(FIRST_DELAY + path) || fraction < 16'h3000 || fraction > 16'h5000) begin
        fail($sformatf("path %0d after the handover has delay %04h.%04h, expected about %04h.%04h", index, whole,
                       fraction, 16'(FIRST_DELAY + path), ACTIVE_FRACTION));
      end
    end
    expect_status(MEM_READY, MEM_READY | REFUSED, "reads of the active list");
  endtask

  // Front end

  // Send the first sample times of a block at the full byte rate. The first word of the block is
  // complete at the edge that takes byte 7, and the last word at the edge that takes the last byte.
  task automatic send_block_start(input int samples, output realtime first_word, output realtime last_word);
    logic [255:0] sample;
    for (int sample_index = 0; sample_index < samples; sample_index++) begin
      sample = random_sample();
      for (int byte_index = 0; byte_index < 32; byte_index++) begin
        u_fe.send_byte(sample_index == 0 && byte_index == 0, sample[255 - 8 * byte_index -: 8]);
        if (sample_index == 0 && byte_index == 7) first_word = u_fe.last_rise;
      end
    end
    last_word = u_fe.last_rise;
  endtask

  task automatic wait_irq(input real limit_ns, input string what);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (irq_rise < 0.0) begin
      if ($realtime > deadline) fail($sformatf("%s: irq not raised within %0.0f us", what, limit_ns / 1000.0));
      #(100.0);
    end
  endtask

  task automatic wait_symbol(input int index, input real limit_ns, input string what);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (out_symbols <= index) begin
      if ($realtime > deadline) fail($sformatf("%s: no symbol within %0.0f us", what, limit_ns / 1000.0));
      #(1000.0);
    end
  endtask

  // Start a block whose first word finds the next list ready, and time the swap from the edge that
  // completes that word to the rising irq, which IRQ_MASK takes from STATUS.SWAP.
  task automatic time_swap(input int samples, input string what, output int cycles, output realtime first_word,
                           output realtime last_word);
    logic [15:0] status;
    reg_write(STATUS, STICKY);
    reg_write(IRQ_MASK, SWAP);
    if (irq !== 1'b0) fail($sformatf("%s: irq is %b before the block starts", what, irq));
    irq_rise = -1.0;
    send_block_start(samples, first_word, last_word);
    wait_irq(200000.0, what);
    cycles = cycles_after(first_word, irq_rise);
    reg_read(STATUS, status);
    if (!status[5]) fail($sformatf("%s: irq rose with STATUS %04h", what, status));
    reg_write(IRQ_MASK, 16'h0000);
    reg_write(STATUS, STICKY);
    note($sformatf("%s: %0d core cycles from the first word to SWAP", what, cycles));
  endtask

  // Run: full lists

  task automatic run_full_lists();
    logic [95:0] valid;
    logic [15:0] status;
    logic [15:0] blocks;
    realtime first_word;
    realtime last_word;
    realtime reference_first;
    realtime reference_last;
    int first_swap;
    int swap_cycles;
    int paths;
    int bound;
    int first_symbol;
    int swap_symbol;
    int reference_symbol;
    int block_start;
    int count;
    real latency;
    real interval;
    real longest;
    real shortest;
    real mean;

    // power up with the estimator off
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    #(1000.0);
    u_monitor.start();
    out_enabled = 1'b1;
    reg_write(CTRL, 16'h0000);

    // swap in the first list at block 0, with no handover after training
    note("96 host paths in the next list");
    write_full_list(16'd1000, 16'd500, ACTIVE_FRACTION, 6'd63);
    time_swap(1, "first swap, no handover", first_swap, first_word, last_word);
    read_valid(ACT_VALID0, valid);
    if (valid !== '1) fail($sformatf("ACT_VALID is %024h after the first swap, expected all 96 paths", valid));

    // Swap in the second list at block 1, each new path a quarter half-symbol from its own active
    // path and within two half-symbols of up to three others, so that all 96 are matched.
    note("96 new paths, each within reach of up to four active paths");
    write_full_list(-16'sd700, 16'd900, 16'h0000, 6'd63);
    swap_symbol = out_symbols;
    time_swap(2, "full swap, 96 paths matched", swap_cycles, first_word, last_word);
    read_valid(ACT_VALID0, valid);
    if (valid !== '1) fail($sformatf("ACT_VALID is %024h after the second swap, expected all 96 paths", valid));
    paths = $countones(valid);
    bound = TRACKER_BASE + TRACKER_PER_PATH * paths;

    // Sample 1 triggers the first symbol of the block, which can start only once the swap is done.
    wait_symbol(swap_symbol, 200000.0, "first symbol after the swap");
    note($sformatf("first symbol of block 1 out %0.0f core cycles after the first word",
                   (out_time[swap_symbol] - first_word) / core_period));
    reg_read(BLOCK_COUNT, blocks);
    if (blocks != 16'd2) fail($sformatf("BLOCK_COUNT is %0d after the second swap, expected 2", blocks));
    expect_all_matched();
    note("all 96 new paths carry the delay of their own active path");

    // Stream block 1 at the full byte rate, a symbol trigger every two sample times, far faster than
    // the tracker. Each finished symbol then finds the next one waiting, so the output symbols leave
    // one tracker period apart.
    note($sformatf("full-rate stream with %0d valid paths, bound %0d cycles a symbol", paths, bound));
    if (out_symbols != swap_symbol + 1) begin
      fail($sformatf("%0d symbols after the swap, expected 1", out_symbols - swap_symbol));
    end
    reg_write(STATUS, STICKY);
    first_symbol = out_symbols;
    for (int sample_index = 2; sample_index < 512; sample_index++) begin
      u_fe.send_sample(1'b0, random_sample());
      if (out_symbols > first_symbol + TRACKER_INTERVALS) break;
    end

    // wait for the two symbols still in the tracker
    count = out_symbols;
    forever begin
      #(1.2 * bound * core_period);
      if (out_symbols == count) break;
      count = out_symbols;
    end
    reg_read(STATUS, status);
    if (status[0]) fail($sformatf("FE_OVERFLOW set during the full-rate stream, STATUS %04h", status));
    if (status[4]) note("SYM_OVERRUN set, so the tracker had a symbol waiting at every finish");
    else note("SYM_OVERRUN clear, so the symbols leave at the trigger rate and bound the tracker from above");
    if (count - first_symbol < 9) begin
      fail($sformatf("only %0d symbols from a 510-sample stream at full rate", count - first_symbol));
    end

    // tracker cycles per symbol
    longest = 0.0;
    shortest = 1.0e9;
    for (int index = first_symbol + 1; index < count; index++) begin
      interval = (out_time[index] - out_time[index - 1]) / core_period;
      if (interval > longest) longest = interval;
      if (interval < shortest) shortest = interval;
    end
    mean = (out_time[count - 1] - out_time[first_symbol]) / core_period / (count - 1 - first_symbol);
    note($sformatf("%0d symbol intervals: mean %0.1f, shortest %0.0f, longest %0.0f core cycles",
                   count - 1 - first_symbol, mean, shortest, longest));
    $display("FIGURE tracker_cycles %0d", int'(mean));

    // Start block 2 the same way with no list ready. The first symbol of a block with no swap times the
    // path from the last word to the output, which the swapped block adds to its swap.
    reg_write(STATUS, STICKY);
    reference_symbol = out_symbols;
    send_block_start(2, reference_first, reference_last);
    wait_symbol(reference_symbol, 200000.0, "first symbol of block 2");
    expect_status(16'h0000, SWAP | FE_OVERFLOW, "block 2 with no list ready");
    latency = (out_time[reference_symbol] - reference_last) / core_period;
    block_start = int'($ceil((out_time[swap_symbol] - first_word) / core_period - latency));
    note($sformatf("block 2: first symbol out %0.0f core cycles after the last word of sample 1", latency));
    note($sformatf("block 1 started %0d core cycles after its first word, to within one out_clk period",
                   block_start));

    $display("FIGURE swap_cycles %0d", swap_cycles);
    $display("FIGURE swap_block_start_cycles %0d", block_start);
    $display("FIGURE first_swap_cycles %0d", first_swap);

    // judge the bounds
    if (mean > real'(bound)) begin
      fail($sformatf("tracker takes %0.1f cycles a symbol at %0d paths, bound %0d", mean, paths, bound));
    end
    if (longest > real'(bound + 16)) begin
      fail($sformatf("one symbol interval is %0.0f cycles at %0d paths, bound %0d and one out_clk period", longest,
                     paths, bound));
    end
    if (swap_cycles > SWAP_BOUND) begin
      fail($sformatf("swap with 96 matched paths takes %0d cycles, bound %0d", swap_cycles, SWAP_BOUND));
    end
    if (block_start > SWAP_BOUND) begin
      fail($sformatf("block after a swap with 96 matched paths starts %0d cycles late, bound %0d", block_start,
                     SWAP_BOUND));
    end
    note("tracker and swap within the specification's bounds");
  endtask

  // Run dispatch

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "full_lists";
    fork
      begin
        #(50.0e6);
        fail("watchdog expired after 50 ms");
      end
    join_none
    note($sformatf("core_clk period %0.3f ns", core_period));
    if (test_name == "full_lists") run_full_lists();
    else fail($sformatf("unknown test %s", test_name));
    note("done");
    if (!failed && !u_monitor.failed) $display("BENCH PASS");
    $finish;
  end

endmodule
