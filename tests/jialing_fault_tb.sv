// Fault testbench
`timescale 1ns/1ps

module jialing_fault_tb;

  // Register map
  localparam logic [6:0] CTRL        = 7'h01;
  localparam logic [6:0] STATUS      = 7'h02;
  localparam logic [6:0] PN_SEED     = 7'h03;
  localparam logic [6:0] EST_CFG     = 7'h04;
  localparam logic [6:0] OUT_SHIFT   = 7'h05;
  localparam logic [6:0] IRQ_MASK    = 7'h06;
  localparam logic [6:0] MEM_ADDR    = 7'h10;
  localparam logic [6:0] MEM_CMD     = 7'h11;
  localparam logic [6:0] MEM_RDATA0  = 7'h12;
  localparam logic [6:0] MEM_WDATA0  = 7'h16;
  localparam logic [6:0] ACT_VALID0  = 7'h20;
  localparam logic [6:0] NEXT_VALID0 = 7'h28;

  localparam logic [15:0] CORE_SRST = 16'h0001;
  localparam logic [15:0] TRAIN     = 16'h0004;
  localparam logic [15:0] EST_EN    = 16'h0008;
  localparam logic [15:0] COMMIT    = 16'h0010;

  localparam logic [15:0] REFUSED     = 16'h0008;
  localparam logic [15:0] SYM_OVERRUN = 16'h0010;
  localparam logic [15:0] SWAP        = 16'h0020;
  localparam logic [15:0] STICKY      = 16'h003F;
  localparam logic [15:0] TRAINING    = 16'h0100;
  localparam logic [15:0] MEM_READY   = 16'h0800;

  localparam int ROLE_ACTIVE = 0;
  localparam int ROLE_NEXT   = 1;
  localparam int TAPS = 16;

  // Clamp cases
  // The active paths of channel 0 stand at 100, 105 and on, in half-symbols. The new path at 10
  // is 90 half-symbols from the nearest, far beyond the reach of a match.
  localparam int FIRST_DELAY = 100;
  localparam int DELAY_STEP = 5;
  localparam int NEW_DELAY = 10;
  localparam logic [15:0] NEW_GAIN_I = 16'd1000;
  localparam logic [5:0] EXPONENT = 6'd21;

  // Output bus
  localparam int OUT_DIVIDE = 16;
  localparam real OUT_HALF = 8.0;
  localparam int SWEEP_TRIALS = 16;
  localparam int HOLD_CYCLES = 300;

  // The sweep's path stands at 259.5 half-symbols, so that every symbol from sample 3 of a block
  // reads samples of that block. E = 63 keeps its loops still.
  localparam logic [31:0] BUS_DELAY = {16'd259, 16'h8000};

  // Symbols leave 64 fe_clk periods (57.65 out_clk periods) apart. The I byte of the symbol after
  // one whose I byte starts at a fall B starts 57 or 58 periods after B, so out_clk period 58
  // after B always carries one of its two bytes.
  localparam int BUSY_PERIOD = 58;

  // The 32nd rising spi_sck edge comes 63 half periods of spi_host after the frame starts. The
  // write is taken to act about 3 core cycles later, which only places the sweep in period 58.
  // Every frame starts 0.4 core cycle after a rising core_clk edge, so that each trial meets the
  // synchronizer at the same phase and moves the write by exactly one core cycle.
  localparam real WRITE_EDGE = 2520.0;
  localparam int WRITE_SYNC = 3;
  localparam real START_FRACTION = 0.4;

  // TRAIN within a symbol
  // Sample 87 of block 2 of the model case completes a symbol of the list that swapped in at the
  // start of block 2: three paths on each of channels 0 and 3. An idle of 64 fe_clk periods ahead
  // of sample 86 lets the tracker finish the symbol before, so this one starts within a few core
  // cycles of its last byte.
  localparam string TRAIN_CASE = "small";
  localparam int TRAIN_LINE = 1024 + 87;
  localparam int TRAIN_IDLE = 64;
  localparam int CASE_LINES = 2048;
  localparam int CASE_SYMBOLS = 1024;
  localparam int FIRST_BLOCK_SYMBOL = 261;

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
  int checks = 0;
  int check_failures = 0;
  logic [31:0] random_state = 32'h1;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.47;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Output bus watch
  // Every out_clk edge is timed in core cycles, and the bus is sampled in the middle of every
  // core cycle, so that a change of out_data or out_valid is judged against the out_clk fall of
  // the same cycle.
  bit watch_enabled = 1'b0;
  bit hold_zero = 1'b0;
  bit have_edge = 1'b0;
  realtime last_edge = 0.0;
  int clock_events = 0;
  int bus_events = 0;
  logic sampled_clk = 1'b0;
  int valid_run = 0;
  int falls = 0;
  int valid_rises = 0;
  realtime last_valid_rise = 0.0;
  int high_phases = 0;
  int low_phases = 0;
  int cut_high = 0;
  int long_high = 0;
  int wrong_low = 0;
  int glitches = 0;
  int stray_changes = 0;
  int hold_errors = 0;
  int single_bytes = 0;
  int unknown_samples = 0;
  int bus_bytes = 0;
  int nonzero_bytes = 0;
  string first_error = "";

  function automatic void watch_error(input string message);
    if (first_error == "") first_error = $sformatf("%0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  function automatic int watch_errors();
    return cut_high + long_high + wrong_low + glitches + stray_changes + hold_errors + single_bytes + unknown_samples;
  endfunction

  function automatic void watch_start();
    have_edge = 1'b0;
    sampled_clk = out_clk;
    valid_run = 0;
    watch_enabled = 1'b1;
  endfunction

  // time each phase of out_clk
  always @(out_clk) begin
    real cycles;
    clock_events++;
    if (watch_enabled && !$isunknown(out_clk)) begin
      cycles = ($realtime - last_edge) / core_period;
      if (have_edge && out_clk === 1'b0) begin
        high_phases++;
        if (cycles < OUT_HALF - 0.25) begin
          cut_high++;
          watch_error($sformatf("out_clk high for %0.2f core cycles", cycles));
        end else if (cycles > OUT_HALF + 0.25) begin
          long_high++;
          watch_error($sformatf("out_clk high for %0.2f core cycles", cycles));
        end
      end else if (have_edge) begin
        low_phases++;
        if (cycles < OUT_HALF - 0.25 || cycles > OUT_HALF + 0.25) begin
          wrong_low++;
          watch_error($sformatf("out_clk low for %0.2f core cycles", cycles));
        end
      end
      have_edge = 1'b1;
      last_edge = $realtime;
    end
  end

  always @(out_data or out_valid) bus_events++;

  // sample the bus in the middle of every core cycle
  always @(negedge core_clk) begin
    bit fell;
    if (watch_enabled) begin
      fell = sampled_clk === 1'b1 && out_clk === 1'b0;
      if ($isunknown({out_clk, out_valid, out_data})) begin
        unknown_samples++;
        watch_error($sformatf("unknown bus bits, out_clk %b out_valid %b out_data %h", out_clk, out_valid, out_data));
      end
      if (clock_events > 1) begin
        glitches++;
        watch_error($sformatf("out_clk changed %0d times in one core cycle", clock_events));
      end
      if (bus_events > 0 && !fell) begin
        stray_changes++;
        watch_error("out_data or out_valid changed in a core cycle without an out_clk fall");
      end
      if (hold_zero && (out_valid !== 1'b0 || out_data !== 8'h00)) begin
        hold_errors++;
        watch_error($sformatf("bus at out_valid %b out_data %h after the clear", out_valid, out_data));
      end

      // count bytes and the symbols that send one byte only
      if (fell) begin
        falls++;
        if (out_valid === 1'b1) begin
          if (valid_run == 0) begin
            valid_rises++;
            last_valid_rise = last_edge;
          end
          valid_run++;
          bus_bytes++;
          if (out_data !== 8'h00) nonzero_bytes++;
        end else begin
          if (valid_run % 2 != 0) begin
            single_bytes++;
            watch_error($sformatf("out_valid high for %0d out_clk periods", valid_run));
          end
          valid_run = 0;
        end
      end
    end
    sampled_clk = out_clk;
    clock_events = 0;
    bus_events = 0;
  end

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

  function automatic void check(input bit passed, input string what);
    checks++;
    if (!passed) check_failures++;
    $display("[%10.3f us] %s: %s %s", $realtime / 1000.0, test_name, passed ? "PASS" : "FAIL", what);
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

  task automatic read_active_word(input int address, output logic [63:0] value);
    logic [15:0] part;
    reg_write(MEM_ADDR, mem_address(ROLE_ACTIVE, address));
    reg_write(MEM_CMD, 16'h0000);
    expect_status(MEM_READY, MEM_READY | REFUSED, $sformatf("read of active word %0d", address));
    for (int index = 0; index < 4; index++) begin
      reg_read(MEM_RDATA0 + 7'(index), part);
      value[16 * index +: 16] = part;
    end
  endtask

  task automatic commit_list(input logic [15:0] valid, input logic [15:0] control, input string what);
    expect_status(MEM_READY, MEM_READY | REFUSED, $sformatf("%s writes", what));
    reg_write(NEXT_VALID0, valid);
    reg_write(CTRL, control | COMMIT);
    expect_status(16'h0000, REFUSED, $sformatf("COMMIT of %s", what));
  endtask

  task automatic wait_swap(input string what);
    logic [15:0] status;
    realtime deadline;
    deadline = $realtime + 100000.0;
    forever begin
      reg_read(STATUS, status);
      if ((status & SWAP) != 16'h0000) break;
      if ($realtime > deadline) fail($sformatf("%s: SWAP not set within 100 us", what));
    end
    reg_write(STATUS, STICKY);
  endtask

  task automatic power_up(input logic [15:0] control);
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    #(1000.0);
    reg_write(CTRL, control);
    reg_write(STATUS, STICKY);
  endtask

  // Run: mean rate of an unmatched new path

  function automatic longint reciprocal(input int paths);
    case (paths)
      1: return 65536;
      2: return 32768;
      3: return 21845;
      4: return 16384;
      5: return 13107;
      6: return 10923;
      7: return 9362;
      8: return 8192;
      9: return 7282;
      10: return 6554;
      11: return 5958;
      default: return 5461;
    endcase
  endfunction

  function automatic longint mean_rate(input int paths, input longint rate);
    return (longint'(paths) * rate * reciprocal(paths)) >>> 16;
  endfunction

  function automatic longint clamp16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  // Swap in `paths` zero-gain paths at one rate with no handover, then an unmatched new path, and
  // check the rate and phase that the handover gives it.
  task automatic run_clamp_case(input int paths, input logic signed [15:0] rate);
    logic [63:0] last;
    logic [63:0] word;
    logic [95:0] valid;
    logic [15:0] mask;
    longint unclamped;
    logic signed [15:0] mean;
    logic [23:0] phase;
    string label;

    // derive the expected mean and phase
    unclamped = mean_rate(paths, rate);
    mean = 16'(clamp16(unclamped));
    phase = 24'(1016 * longint'(mean));
    label = $sformatf("%0d paths at %0d", paths, rate);
    note($sformatf("%s: (sum x R) >>> 16 = %0d, clamped %0d, phase 0x%06h", label, unclamped, mean, phase));
    if (unclamped == longint'(mean)) fail($sformatf("%s stays in 16 bits, so the case proves nothing", label));

    // restart training with the estimator off
    power_up(TRAIN);

    // first list, no handover
    last = 'x;
    for (int path = 0; path < paths; path++) begin
      write_list_word(2 * path, {32'h0000_0000, 16'(FIRST_DELAY + DELAY_STEP * path), 16'h0000}, last);
    end
    for (int path = 0; path < paths; path++) begin
      write_list_word(2 * path + 1, {16'h0000, 24'h00_0000, rate, 2'b00, EXPONENT}, last);
    end
    for (int tap = 0; tap < TAPS; tap++) write_list_word(192 + tap, 64'h0, last);
    mask = 16'((1 << paths) - 1);
    commit_list(mask, 16'h0000, label);
    u_fe.send_sample(1'b1, random_sample());
    wait_swap($sformatf("first swap of %s", label));
    read_valid(ACT_VALID0, valid);
    check(valid === {80'h0, mask}, $sformatf("%s: ACT_VALID %024h after the first swap", label, valid));
    read_active_word(2 * paths - 1, word);
    check(word[23:8] === rate, $sformatf("%s: path %0d keeps rate %0d through the first swap", label,
                                         paths - 1, $signed(word[23:8])));

    // one new path far from every active path
    write_list_word(0, {NEW_GAIN_I, 16'h0000, 16'(NEW_DELAY), 16'h0000}, last);
    write_list_word(1, {16'h0000, 24'h00_0000, 16'h0000, 2'b00, EXPONENT}, last);
    commit_list(16'h0001, 16'h0000, $sformatf("new path after %s", label));
    u_fe.send_sample(1'b1, random_sample());
    wait_swap($sformatf("handover after %s", label));
    read_valid(ACT_VALID0, valid);
    check(valid === 96'h1, $sformatf("%s: ACT_VALID %024h after the handover", label, valid));

    // judge the handed-over path
    read_active_word(0, word);
    check(word === {NEW_GAIN_I, 16'h0000, 16'(NEW_DELAY), 16'h0000},
          $sformatf("%s: new path word 0 %016h, gain and delay %0d.0 kept", label, word, NEW_DELAY));
    read_active_word(1, word);
    check(word[63:48] === 16'h0000, $sformatf("%s: delay rate %0d, expected 0", label, $signed(word[63:48])));
    check(word[23:8] === mean, $sformatf("%s: rate %0d, expected sat16(%0d) = %0d", label, $signed(word[23:8]),
                                         unclamped, mean));
    check(word[47:24] === phase, $sformatf("%s: phase 0x%06h, expected 1016 x %0d mod 2^24 = 0x%06h", label,
                                           word[47:24], mean, phase));
    check(word[7:0] === {2'b00, EXPONENT}, $sformatf("%s: bits 7:0 %02h, expected %02h", label, word[7:0],
                                                     {2'b00, EXPONENT}));
  endtask

  task automatic run_mean_rate_clamp();
    int upward;

    // find the first path count whose mean of +32767 rates leaves 16 bits
    upward = 0;
    for (int paths = 12; paths >= 1; paths--) begin
      if (mean_rate(paths, 32767) > 32767) upward = paths;
    end
    if (upward == 0) fail("no path count takes the mean of +32767 rates above 32767");
    note($sformatf("the mean of +32767 rates first leaves 16 bits at %0d paths", upward));

    run_clamp_case(6, -16'sd32768);
    run_clamp_case(upward, 16'sd32767);
    run_clamp_case(10, -16'sd32768);
  endtask

  // Run: out_clk and the bus through CORE_SRST

  bit stream_stop = 1'b0;
  string byte_names [3] = '{"no byte", "I byte", "Q byte"};
  int write_byte = 0;

  task automatic write_bus_list();
    logic [63:0] last;
    last = 'x;
    write_list_word(0, {16'd1000, 16'd500, BUS_DELAY}, last);
    write_list_word(1, {16'h0000, 24'h00_0000, 16'h0000, 2'b00, 6'd63}, last);
    for (int tap = 0; tap < TAPS; tap++) write_list_word(192 + tap, 64'h0, last);
  endtask

  task automatic wait_valid_rises(input int count, input string what);
    realtime deadline;
    deadline = $realtime + 100000.0;
    while (valid_rises < count) begin
      if ($realtime > deadline) fail($sformatf("%s: no symbol on the bus within 100 us", what));
      #(100.0);
    end
  endtask

  // Wait for the given number of out_clk falls, or 16 core cycles for each
  task automatic wait_falls(input int count);
    int target;
    realtime deadline;
    target = falls + count;
    deadline = $realtime + count * OUT_DIVIDE * core_period + 2.0 * core_period;
    while (falls < target && $realtime < deadline) @(posedge core_clk);
  endtask

  // Set CORE_SRST so that it acts `trial` core cycles into out_clk period 58 after the I byte of a
  // symbol, with block 1 streaming, and release it about 300 core cycles after the frame.
  task automatic run_sweep_trial(input int trial);
    int errors;
    int phases;
    int cuts;
    int first_rise;
    int lead;
    int offset;
    realtime base;
    realtime start;

    errors = watch_errors();
    phases = high_phases;
    cuts = cut_high;
    first_error = "";

    // arm the list again, since the soft reset cleared its valid bits
    reg_write(NEXT_VALID0, 16'h0001);
    reg_write(CTRL, EST_EN | COMMIT);
    hold_zero = 1'b0;
    first_rise = valid_rises;
    stream_stop = 1'b0;

    fork
      // block 0 of one sample, then block 1 until the trial ends
      begin
        u_fe.send_sample(1'b1, random_sample());
        u_fe.send_sample(1'b1, random_sample());
        while (!stream_stop) u_fe.send_sample(1'b0, random_sample());
      end

      begin
        // take the I byte of the second symbol of block 1 as the base
        wait_valid_rises(first_rise + 2, $sformatf("trial %0d", trial));
        base = last_valid_rise;

        // start the frame a whole number of core cycles after the base
        lead = int'($ceil(WRITE_EDGE / core_period)) + WRITE_SYNC;
        offset = BUSY_PERIOD * OUT_DIVIDE - lead + trial;
        start = base + (offset + START_FRACTION) * core_period;
        if (start <= $realtime) fail($sformatf("trial %0d starts %0.1f ns late", trial, $realtime - start));
        #(start - $realtime);
        fork
          begin
            u_spi.wait_edge(32);
            #(WRITE_SYNC * core_period);
            write_byte = out_valid === 1'b1 ? 2 - valid_run % 2 : 0;
          end
        join_none
        reg_write(CTRL, CORE_SRST | EST_EN);

        // The bus must be clear from the second fall after the write on, which allows for a Q byte.
        wait_falls(2);
        hold_zero = 1'b1;
        #(HOLD_CYCLES * core_period);
        reg_write(CTRL, EST_EN);
        #(2000.0);
        stream_stop = 1'b1;
      end
    join

    // judge the trial
    errors = watch_errors() - errors;
    check(errors == 0, $sformatf("trial %2d: frame %0d cycles after an I byte, %s on the bus, %0d high phases, %0d cut, %0d errors%s",
                                 trial, offset, byte_names[write_byte], high_phases - phases, cut_high - cuts, errors,
                                 first_error == "" ? "" : $sformatf(" (first at %s)", first_error)));
  endtask

  task automatic run_out_clk_srst();
    int byte_trials [3];
    logic [15:0] soft_values;
    bit nonzero;

    // power up with one path in both lists
    power_up(EST_EN);
    watch_start();
    u_monitor.start();
    write_bus_list();
    commit_list(16'h0001, EST_EN, "the bus path");
    u_fe.send_sample(1'b1, random_sample());
    wait_swap("swap of the bus path");
    write_bus_list();

    // decide a few symbols of block 1 before the sweep
    u_fe.send_sample(1'b1, random_sample());
    for (int sample_index = 1; sample_index < 8; sample_index++) u_fe.send_sample(1'b0, random_sample());
    #(5000.0);
    nonzero = 1'b0;
    for (int index = 0; index < u_monitor.symbol_count && index < 16; index++) begin
      soft_values = u_monitor.symbols[index];
      if (soft_values !== 16'h0000) nonzero = 1'b1;
    end
    check(u_monitor.symbol_count >= 3 && nonzero, $sformatf("%0d symbols before the sweep, first soft values %04h",
                                                            u_monitor.symbol_count, u_monitor.symbols[0]));
    u_monitor.stop();
    check(watch_errors() == 0, $sformatf("out_clk and the bus before the sweep, %0d high phases%s", high_phases,
                                         first_error == "" ? "" : $sformatf(" (first error at %s)", first_error)));

    // sweep the frame over the 16 phases of the divider
    byte_trials = '{0, 0, 0};
    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      run_sweep_trial(trial);
      byte_trials[write_byte]++;
    end
    #(5000.0);
    watch_enabled = 1'b0;

    note($sformatf("as CORE_SRST acted: I byte on the bus in %0d trials, Q byte in %0d, none in %0d",
                   byte_trials[1], byte_trials[2], byte_trials[0]));
    note($sformatf("%0d bytes sent, %0d of them nonzero", bus_bytes, nonzero_bytes));
    check(cut_high == 0, $sformatf("%0d trials checked, %0d of %0d high phases cut", SWEEP_TRIALS, cut_high,
                                   high_phases));
    check(long_high + wrong_low + glitches == 0,
          $sformatf("%0d high phases over 8 cycles, %0d low phases not 8 of %0d, %0d glitches", long_high, wrong_low,
                    low_phases, glitches));
    check(stray_changes + unknown_samples == 0,
          $sformatf("%0d bus changes without an out_clk fall, %0d unknown samples", stray_changes, unknown_samples));
    check(hold_errors + single_bytes == 0,
          $sformatf("%0d nonzero bus samples after the clear, %0d one-byte symbols", hold_errors, single_bytes));
  endtask

  // Run: the valid bits of both lists while CORE_SRST is held

  // Check both lists' valid bits
  task automatic check_valid_words(input logic [95:0] act_expected, input logic [95:0] next_expected,
                                   input string when);
    logic [95:0] valid;
    read_valid(ACT_VALID0, valid);
    check(valid === act_expected, $sformatf("%s: ACT_VALID %024h, expected %024h", when, valid, act_expected));
    read_valid(NEXT_VALID0, valid);
    check(valid === next_expected, $sformatf("%s: NEXT_VALID %024h, expected %024h", when, valid, next_expected));
  endtask

  // Read the lists while CORE_SRST is held, because training clears them at the first edge after
  // any reset ends and rst_n holds the SPI logic as well.
  task automatic run_srst_valid_bits();
    logic [63:0] last;
    logic [95:0] pattern;
    logic [15:0] value;

    power_up(16'h0000);
    check_valid_words(96'h0, 96'h0, "after rst_n");

    // two zero-gain paths on channel 0 and zero taps, swapped in at block 0
    last = 'x;
    for (int path = 0; path < 2; path++) begin
      write_list_word(2 * path, {32'h0000_0000, 16'(FIRST_DELAY + DELAY_STEP * path), 16'h0000}, last);
      write_list_word(2 * path + 1, {16'h0000, 24'h00_0000, 16'h0000, 2'b00, EXPONENT}, last);
    end
    for (int tap = 0; tap < TAPS; tap++) write_list_word(192 + tap, 64'h0, last);
    commit_list(16'h0003, 16'h0000, "the two-path list");
    u_fe.send_sample(1'b1, random_sample());
    wait_swap("swap of the two-path list");

    // a host pattern in every word of the next list, bits 95 and 0 among them
    pattern = 96'h8000_5A5A_C3C3_0F0F_A5A5_0001;
    for (int word = 0; word < 6; word++) reg_write(NEXT_VALID0 + 7'(word), pattern[16 * word +: 16]);
    expect_status(16'h0000, REFUSED, "NEXT_VALID writes with no estimate running");
    check_valid_words(96'h3, pattern, "before CORE_SRST");

    // hold CORE_SRST over two passes of reads
    reg_write(CTRL, CORE_SRST);
    reg_read(CTRL, value);
    check(value === CORE_SRST, $sformatf("CTRL reads %04h with CORE_SRST held, expected %04h", value, CORE_SRST));
    check_valid_words(96'h0, 96'h0, "with CORE_SRST held");
    check_valid_words(96'h0, 96'h0, "with CORE_SRST held, second pass");
    reg_write(CTRL, 16'h0000);
    check_valid_words(96'h0, 96'h0, "after CORE_SRST");
  endtask

  // Run: TRAIN written while a symbol is in progress

  logic [15:0] case_cfg [0:15];
  logic [271:0] case_fe [0:CASE_LINES-1];
  logic [15:0] case_soft [0:CASE_SYMBOLS-1];

  task automatic load_case(input string name);
    string folder;
    int handle;
    folder = {"tests/cases/", name, "/"};
    foreach (case_cfg[index]) case_cfg[index] = 16'h0000;
    foreach (case_soft[index]) case_soft[index] = 16'hxxxx;
    foreach (case_fe[index]) case_fe[index] = 'x;
    handle = $fopen({folder, "cfg.hex"}, "r");
    if (handle == 0) fail($sformatf("case %s: cannot open %scfg.hex", name, folder));
    $fclose(handle);
    $readmemh({folder, "cfg.hex"}, case_cfg);
    if (int'(case_cfg[4]) <= TRAIN_LINE || int'(case_cfg[4]) > CASE_LINES || int'(case_cfg[5]) > CASE_SYMBOLS) begin
      fail($sformatf("case %s: %0d lines and %0d symbols do not fit the run", name, case_cfg[4], case_cfg[5]));
    end
    $readmemh({folder, "fe.hex"}, case_fe, 0, int'(case_cfg[4]) - 1);
    $readmemh({folder, "soft.hex"}, case_soft, 0, int'(case_cfg[5]) - 1);
    if ($isunknown(case_fe[TRAIN_LINE]) || $isunknown(case_soft[int'(case_cfg[5]) - 1])) begin
      fail($sformatf("case %s: fe.hex or soft.hex is short", name));
    end
  endtask

  // Count the symbols that lines 0 to last trigger: odd samples of every block but the first,
  // and odd samples from 261 on in the first
  function automatic int triggered_symbols(input int last);
    int block;
    int sample;
    int count;
    block = -1;
    sample = 0;
    count = 0;
    for (int index = 0; index <= last; index++) begin
      if (case_fe[index][271]) begin
        block++;
        sample = 0;
      end
      if (sample % 2 == 1 && (block > 0 || sample >= FIRST_BLOCK_SYMBOL)) count++;
      sample++;
    end
    return count;
  endfunction

  // Stream the model case up to TRAIN_LINE and write TRAIN so that the 32nd rising spi_sck edge
  // comes offset_cycles core cycles after the rising fe_clk edge that takes the line's last byte.
  // The symbol that the line completes must come out after the write, equal to the reference.
  task automatic run_train_in_symbol(input int offset_cycles);
    logic [271:0] line;
    logic [95:0] valid;
    logic [15:0] status;
    realtime last_byte;
    realtime write_edge;
    realtime deadline;
    int expected;
    int count_at_write;
    int mismatches;
    int target;

    load_case(TRAIN_CASE);
    expected = triggered_symbols(TRAIN_LINE);
    target = expected - 1;
    note($sformatf("case %s: line %0d completes symbol %0d, reference %04h; TRAIN %0d core cycles after it",
                   TRAIN_CASE, TRAIN_LINE, target, case_soft[target], offset_cycles));
    check(case_soft[target][15:8] != 8'h00 && case_soft[target][7:0] != 8'h00,
          $sformatf("reference of symbol %0d is %04h, both parts nonzero", target, case_soft[target]));

    // the case's registers, then training, as at any start
    power_up(16'h0000);
    reg_write(PN_SEED, case_cfg[0]);
    reg_write(EST_CFG, case_cfg[1]);
    reg_write(OUT_SHIFT, case_cfg[2]);
    reg_write(IRQ_MASK, 16'h0000);
    reg_write(CTRL, case_cfg[3] | TRAIN);
    reg_write(STATUS, STICKY);
    #(20000.0);
    u_monitor.start();

    count_at_write = -1;
    for (int index = 0; index <= TRAIN_LINE; index++) begin
      line = case_fe[index];
      if (index == TRAIN_LINE - 1) u_fe.idle(TRAIN_IDLE, 1'b0);
      if (index == TRAIN_LINE) begin
        u_fe.align();
        last_byte = $realtime + 32.0 * u_fe.PERIOD - u_fe.INPUT_DELAY;
        write_edge = last_byte + offset_cycles * core_period;
        fork
          begin
            #(write_edge - WRITE_EDGE - $realtime);
            fork
              reg_write(CTRL, case_cfg[3] | TRAIN);
              begin
                u_spi.wait_edge(32);
                count_at_write = u_monitor.symbol_count;
              end
            join
          end
        join_none
      end
      for (int byte_index = 0; byte_index < 32; byte_index++) begin
        u_fe.send_byte(line[271] && byte_index == 0, line[255 - 8 * byte_index -: 8]);
      end
      if (index < TRAIN_LINE && line[267:256] != 12'd0) u_fe.idle(int'(line[267:256]), 1'b0);
    end

    // let the symbol out, then wait for a quiet bus
    deadline = $realtime + 2.0e6;
    while (count_at_write < 0 || $realtime - u_monitor.last_byte < 50000.0) begin
      if ($realtime > deadline) fail("output bus not quiet 2 ms after the last line");
      #(1000.0);
    end
    note($sformatf("%0d symbols out before the 32nd spi_sck edge, %0d in all; the last byte of symbol %0d %0.0f core cycles after its line",
                   count_at_write, u_monitor.symbol_count, target, (u_monitor.last_byte - last_byte) / core_period));
    check(count_at_write == target,
          $sformatf("symbol %0d in progress at the write: %0d symbols out before it", target, count_at_write));
    check(u_monitor.symbol_count == expected,
          $sformatf("%0d symbols out, expected %0d up to the one in progress", u_monitor.symbol_count, expected));
    mismatches = 0;
    for (int index = 0; index < target && index < u_monitor.symbol_count; index++) begin
      if (u_monitor.symbols[index] !== case_soft[index]) mismatches++;
    end
    check(mismatches == 0, $sformatf("%0d of the %0d symbols before differ from the reference", mismatches, target));
    check(u_monitor.symbols[target] === case_soft[target],
          $sformatf("symbol %0d in progress at TRAIN is %04h, reference %04h", target, u_monitor.symbols[target],
                    case_soft[target]));

    // training restarted and cleared both lists, with no symbol overrun
    reg_read(STATUS, status);
    check((status & (TRAINING | SYM_OVERRUN)) === TRAINING,
          $sformatf("STATUS %04h: TRAINING set, SYM_OVERRUN clear", status));
    check_valid_words(96'h0, 96'h0, "after TRAIN");
  endtask

  // Run dispatch

  initial begin
    real watchdog_ms;
    if (!$value$plusargs("test=%s", test_name)) test_name = "mean_rate_clamp";
    watchdog_ms = test_name.substr(0, 5) == "train" ? 40.0 : 10.0;
    fork
      begin
        #(watchdog_ms * 1.0e6);
        fail($sformatf("watchdog expired after %0.0f ms", watchdog_ms));
      end
    join_none
    note($sformatf("core_clk period %0.3f ns", core_period));
    if (test_name == "mean_rate_clamp") run_mean_rate_clamp();
    else if (test_name == "out_clk_srst") run_out_clk_srst();
    else if (test_name == "srst_valid_bits") run_srst_valid_bits();
    else if (test_name == "train_in_taps") run_train_in_symbol(26);
    else if (test_name == "train_in_paths") run_train_in_symbol(150);
    else fail($sformatf("unknown test %s", test_name));
    note("done");
    if (check_failures > 0) fail($sformatf("%0d of %0d checks failed", check_failures, checks));
    if (!failed && !u_monitor.failed) $display("BENCH PASS");
    $finish;
  end

endmodule
