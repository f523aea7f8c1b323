// Test-mode and retired-path testbench
`timescale 1ns/1ps

module jialing_mode_tb;

  // Register map
  localparam logic [6:0] ID          = 7'h00;
  localparam logic [6:0] CTRL        = 7'h01;
  localparam logic [6:0] STATUS      = 7'h02;
  localparam logic [6:0] EST_CFG     = 7'h04;
  localparam logic [6:0] MEM_ADDR    = 7'h10;
  localparam logic [6:0] MEM_CMD     = 7'h11;
  localparam logic [6:0] MEM_WDATA0  = 7'h16;
  localparam logic [6:0] ACT_VALID0  = 7'h20;
  localparam logic [6:0] NEXT_VALID0 = 7'h28;

  localparam logic [15:0] EST_EN = 16'h0008;
  localparam logic [15:0] COMMIT = 16'h0010;

  localparam logic [15:0] REFUSED    = 16'h0008;
  localparam logic [15:0] SWAP       = 16'h0020;
  localparam logic [15:0] STICKY     = 16'h003F;
  localparam logic [15:0] LIST_READY = 16'h0400;
  localparam logic [15:0] MEM_READY  = 16'h0800;

  localparam logic [15:0] ID_VALUE      = 16'h4A44;
  localparam logic [15:0] EST_CFG_RESET = 16'hFF0C;
  localparam logic [15:0] STATUS_RESET  = 16'h0900;

  localparam int ROLE_NEXT = 1;
  localparam int TAPS = 16;

  // Shift-mode core clock period of the specification
  localparam real TEST_PERIOD = 40.0;

  // Drifting path: 17,039,360 is 260.0 half-symbols
  localparam logic [31:0] START_DELAY = 32'd17039360 - 32'd5 * 32'd2047 - 32'd1000;
  localparam int PATH_SYMBOLS = 6;
  localparam int BLOCK_SYMBOLS = 12;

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

  // In test mode the SPI pins are driven on core_clk, otherwise through the host model.
  logic host_cs_n;
  logic host_mosi;
  logic capture_cs_n = 1'b1;
  logic capture_mosi = 1'b0;
  bit capture_active = 1'b0;

  assign spi_cs_n = capture_active ? capture_cs_n : host_cs_n;
  assign spi_mosi = capture_active ? capture_mosi : host_mosi;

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
      .cs_n(host_cs_n),
      .mosi(host_mosi),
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

  // Front end

  task automatic send_block(input int samples);
    for (int sample_index = 0; sample_index < samples; sample_index++) begin
      u_fe.send_sample(sample_index == 0, random_sample());
    end
  endtask

  task automatic wait_symbols(input int count, input real limit_ns, input string what);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (u_monitor.symbol_count < count) begin
      if ($realtime > deadline) begin
        fail($sformatf("%s: %0d symbols within %0.0f us, expected %0d", what, u_monitor.symbol_count,
                       limit_ns / 1000.0, count));
      end
      #(1000.0);
    end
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

  // Run: SPI read on core_clk in test mode

  // Shift one 32-bit frame on core_clk from the release of rst_n. With test_mode high the SPI
  // domain runs on core_clk and the spi_cs_n clear is held off, so the frame starts at the
  // first rising edge after the release. Each bit is sampled before its rising edge.
  task automatic capture_frame(input logic [31:0] frame, output logic [31:0] received);
    received = '0;
    rst_n = 1'b0;
    capture_cs_n = 1'b1;
    capture_mosi = 1'b0;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    capture_cs_n = 1'b0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      capture_mosi = frame[bit_index];
      received[bit_index] = spi_miso;
      @(posedge core_clk);
      @(negedge core_clk);
    end
    capture_cs_n = 1'b1;
    capture_mosi = 1'b0;
    repeat (4) @(negedge core_clk);
  endtask

  task automatic capture_read(input logic [6:0] address, input logic [15:0] expected, input string name);
    logic [31:0] received;
    capture_frame({1'b0, address, 24'h000000}, received);
    if ($isunknown(received)) fail($sformatf("test-mode read of %s returned unknown bits %h", name, received));
    if (received !== {16'h0000, expected}) begin
      fail($sformatf("test-mode read of %s returned %08h, expected %08h", name, received, {16'h0000, expected}));
    end
    note($sformatf("%s reads %04h on core_clk", name, received[15:0]));
  endtask

  task automatic run_capture_spi();
    note($sformatf("test_mode high, scan_en low, core_clk at %0.1f ns", TEST_PERIOD));
    core_period = TEST_PERIOD;
    test_mode = 1'b1;
    capture_active = 1'b1;
    #(200.0);

    // read two registers, one frame per reset
    capture_read(ID, ID_VALUE, "ID");
    capture_read(EST_CFG, EST_CFG_RESET, "EST_CFG");
  endtask

  // Run: datapath reset by rst_n in test mode

  task automatic run_test_reset();
    logic [15:0] status;
    logic [95:0] valid;

    // power up in functional mode
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    #(1000.0);

    // take the lists out of their reset state
    note("functional mode, NEXT_VALID0 = 0001 and COMMIT");
    reg_write(NEXT_VALID0, 16'h0001);
    reg_write(CTRL, EST_EN | COMMIT);
    reg_read(STATUS, status);
    read_valid(NEXT_VALID0, valid);
    note($sformatf("STATUS reads %04h, NEXT_VALID %024h", status, valid));

    // The test-mode reads below can fail only if the datapath has left its reset state.
    if (status !== (STATUS_RESET | LIST_READY)) begin
      fail($sformatf("STATUS reads %04h after COMMIT, expected %04h", status, STATUS_RESET | LIST_READY));
    end
    if (valid !== 96'h1) fail($sformatf("NEXT_VALID is %024h after the write, expected path 0 only", valid));

    // Each test-mode frame follows a release of rst_n, which must reset the datapath as well as
    // the registers, since the reset synchronizers pass rst_n straight through.
    note($sformatf("test_mode high, scan_en low, core_clk at %0.1f ns", TEST_PERIOD));
    core_period = TEST_PERIOD;
    test_mode = 1'b1;
    capture_active = 1'b1;
    #(200.0);
    capture_read(STATUS, STATUS_RESET, "STATUS");
    capture_read(NEXT_VALID0, 16'h0000, "NEXT_VALID0");
  endtask

  // Run: soft values once the last path is retired

  // Fill the next list with one path (channel 0, path 0) and 16 empty taps. The path starts at
  // 259.81 half-symbols with the largest delay rate, 2,047 / 65,536 half-symbol a symbol, and
  // E = 63 keeps the loop errors out, so the update of its sixth symbol crosses 260.0. From
  // sample 3 of a block every symbol reads samples of that block that have been written.
  task automatic write_drifting_path();
    logic [63:0] last;
    reg_write(STATUS, REFUSED);
    last = 'x;
    write_list_word(0, {16'd1000, 16'd500, START_DELAY}, last);
    write_list_word(1, {16'h7FFF, 24'h00_0000, 16'h0000, 2'b00, 6'd63}, last);
    for (int tap = 0; tap < TAPS; tap++) write_list_word(192 + tap, 64'h0, last);
    expect_status(MEM_READY, MEM_READY | REFUSED, "next-list writes");
    reg_write(NEXT_VALID0, 16'h0001);
    reg_write(CTRL, COMMIT);
    expect_status(16'h0000, REFUSED, "COMMIT of the one-path list");
  endtask

  task automatic run_retired_path();
    logic [95:0] valid;
    logic [15:0] last_soft;

    // power up with the estimator off
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    #(1000.0);
    u_monitor.start();
    reg_write(CTRL, 16'h0000);

    // swap in the drifting path at block 0
    note("one drifting host path in the next list");
    write_drifting_path();
    send_block(1);
    wait_swap("swap of the one-path list");
    read_valid(ACT_VALID0, valid);
    if (valid !== 96'h1) fail($sformatf("ACT_VALID is %024h after the swap, expected path 0 only", valid));

    // decide the symbols of block 1, the path valid for the first six
    send_block(2 * BLOCK_SYMBOLS);
    wait_symbols(BLOCK_SYMBOLS, 200000.0, "block 1");
    read_valid(ACT_VALID0, valid);
    if (valid !== '0) fail($sformatf("ACT_VALID is %024h after the drift past 260.0, expected 0", valid));

    // The check below can fail only if the last soft value with the path is not zero.
    last_soft = u_monitor.symbols[PATH_SYMBOLS - 1];
    note($sformatf("symbol %0d, the last with the path, has soft values %04h", PATH_SYMBOLS - 1, last_soft));
    if (last_soft === 16'h0000) fail("the last symbol with the path is 0000, so the check below proves nothing");

    // every symbol with no valid path and no valid tap has soft values 0
    for (int index = PATH_SYMBOLS; index < BLOCK_SYMBOLS; index++) begin
      if (u_monitor.symbols[index] !== 16'h0000) begin
        fail($sformatf("symbol %0d after the retirement has soft values %04h, expected 0000", index,
                       u_monitor.symbols[index]));
      end
    end
    note($sformatf("symbols %0d to %0d after the retirement are all 0000", PATH_SYMBOLS, BLOCK_SYMBOLS - 1));
    #(20000.0);
    if (u_monitor.symbol_count != BLOCK_SYMBOLS) begin
      fail($sformatf("%0d symbols on the output bus, expected %0d", u_monitor.symbol_count, BLOCK_SYMBOLS));
    end
  endtask

  // Run dispatch

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "retired_path";
    fork
      begin
        #(10.0e6);
        fail("watchdog expired after 10 ms");
      end
    join_none
    note($sformatf("core_clk period %0.3f ns", core_period));
    if (test_name == "capture_spi") run_capture_spi();
    else if (test_name == "retired_path") run_retired_path();
    else if (test_name == "test_reset") run_test_reset();
    else fail($sformatf("unknown test %s", test_name));
    note("done");
    if (!failed && !u_monitor.failed) $display("BENCH PASS");
    $finish;
  end

endmodule
