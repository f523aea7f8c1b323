// Front-end bus driver
`timescale 1ns/1ps

module fe_driver (
    input  logic       clk,
    output logic       frame,
    output logic       valid,
    output logic [7:0] data
);

  // Inputs change 30 ns after the rising edge, inside the 4 to 55 ns window.
  localparam real INPUT_DELAY = 30.0;

  realtime slot_end = -1.0;
  longint byte_count = 0;

  initial begin
    frame = 1'b0;
    valid = 1'b0;
    data = 8'h00;
  end

  // Start on a fresh slot unless the previous call ended exactly now
  task automatic align();
    if (slot_end != $realtime) begin
      @(posedge clk);
      #(INPUT_DELAY);
      slot_end = $realtime;
    end
  endtask

  // Present one byte for the next rising edge
  task automatic send_byte(input logic frame_flag, input logic [7:0] value);
    align();
    frame = frame_flag;
    valid = 1'b1;
    data = value;
    @(posedge clk);
    byte_count++;
    #(INPUT_DELAY);
    frame = 1'b0;
    valid = 1'b0;
    slot_end = $realtime;
  endtask

  // Hold fe_valid low, optionally with fe_frame high
  task automatic idle(input int cycles, input logic frame_flag);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      align();
      frame = frame_flag;
      valid = 1'b0;
      @(posedge clk);
      #(INPUT_DELAY);
      frame = 1'b0;
      slot_end = $realtime;
    end
  endtask

  // Send the 32 bytes of one sample time, byte 0 first
  task automatic send_sample(input logic frame_flag, input logic [255:0] sample);
    for (int index = 0; index < 32; index++) begin
      send_byte(frame_flag && index == 0, sample[255 - 8 * index -: 8]);
    end
  endtask

endmodule
