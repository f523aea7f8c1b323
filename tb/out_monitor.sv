// Output bus monitor
`timescale 1ns/1ps

module out_monitor (
    input logic       out_clk,
    input logic [7:0] out_data,
    input logic       out_valid
);

  localparam int CAPACITY = 16384;

  real core_period = 8.47;
  bit enabled = 1'b0;
  int symbol_count = 0;
  longint rise_count = 0;
  logic [15:0] symbols [0:CAPACITY-1];

  realtime last_rise = 0.0;
  realtime last_fall = 0.0;
  realtime last_byte = 0.0;
  bit have_rise = 1'b0;
  bit have_fall = 1'b0;
  bit half_symbol = 1'b0;
  logic [7:0] soft_i = 8'h00;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.47;
  end

  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL output bus: %s", reason);
    failed = 1'b1;
    $finish;
  endtask

  function automatic bit near(input realtime measured, input real cycles);
    return measured > (cycles - 0.25) * core_period && measured < (cycles + 0.25) * core_period;
  endfunction

  // Restart checking and collection, for use once a reset has acted
  function automatic void start();
    enabled = 1'b1;
    symbol_count = 0;
    have_rise = 1'b0;
    have_fall = 1'b0;
    half_symbol = 1'b0;
    last_byte = $realtime;
  endfunction

  function automatic void stop();
    enabled = 1'b0;
  endfunction

  // Check clock shape and capture bytes on the rising edge
  always @(posedge out_clk) begin
    if (enabled) begin
      if (have_rise && !near($realtime - last_rise, 16.0)) begin
        fail($sformatf("out_clk period %0.2f ns, expected 16 core cycles", $realtime - last_rise));
      end
      if (have_fall && have_rise && !near($realtime - last_fall, 8.0)) begin
        fail($sformatf("out_clk low for %0.2f ns, expected 8 core cycles", $realtime - last_fall));
      end
      if ($isunknown(out_valid)) fail("out_valid unknown at rising out_clk");

      if (out_valid === 1'b1) begin
        if ($isunknown(out_data)) fail("out_data unknown with out_valid");
        last_byte = $realtime;
        if (!half_symbol) begin
          soft_i = out_data;
          half_symbol = 1'b1;
        end else begin
          if (symbol_count < CAPACITY) symbols[symbol_count] = {soft_i, out_data};
          symbol_count++;
          half_symbol = 1'b0;
        end
      end else if (half_symbol) begin
        fail($sformatf("symbol %0d sent one byte only", symbol_count));
      end

      last_rise = $realtime;
      have_rise = 1'b1;
      rise_count++;
    end
  end

  always @(negedge out_clk) begin
    if (enabled) begin
      if (have_rise && !near($realtime - last_rise, 8.0)) begin
        fail($sformatf("out_clk high for %0.2f ns, expected 8 core cycles", $realtime - last_rise));
      end
      last_fall = $realtime;
      have_fall = 1'b1;
    end
  end

  // Data and valid may change only together with the falling edge
  always @(out_data or out_valid) begin
    if (enabled && have_rise && !near($realtime - last_rise, 8.0)) begin
      fail($sformatf("out_data or out_valid changed %0.2f ns after rising out_clk", $realtime - last_rise));
    end
  end

endmodule
