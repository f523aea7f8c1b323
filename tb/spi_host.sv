// SPI host
`timescale 1ns/1ps

module spi_host (
    output logic sck,
    output logic cs_n,
    output logic mosi,
    input  logic miso
);

  localparam real HALF_PERIOD = 40.0;
  localparam real SELECT_HIGH = 100.0;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // Shift one frame in mode 0 and stop after the given number of rising edges
  task automatic transfer(input logic [31:0] frame, input int edges, output logic [31:0] received);
    received = '0;
    cs_n = 1'b0;
    for (int bit_index = 31; bit_index >= 32 - edges; bit_index--) begin
      mosi = frame[bit_index];
      #(HALF_PERIOD);

      // sample before the edge, since miso changes after it
      received[bit_index] = miso;
      sck = 1'b1;
      #(HALF_PERIOD);
      sck = 1'b0;
    end

    // hold select past the last edge, then keep it high for the minimum time
    #(HALF_PERIOD);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(SELECT_HIGH);
  endtask

  // Wait from the start of a transfer until its given rising sck edge. This is a delay rather than an
  // event control, because the simulator evaluates every waited expression in every step.
  task automatic wait_edge(input int edges);
    #((2 * edges - 1) * HALF_PERIOD);
  endtask

endmodule
