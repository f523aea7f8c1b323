// Front-end bus driver
`timescale 1ns/1ps

module fe_driver (
    output logic       clk = 1'b0,
    output logic       frame,
    output logic       valid,
    output logic [7:0] data
);

  localparam real PERIOD = 122.07;

  // Inputs change 30 ns after the rising edge, inside the 4 to 55 ns window.
  localparam real INPUT_DELAY = 30.0;

  realtime slot_end = -1.0;
  realtime last_rise = -PERIOD / 2.0;

  initial begin
    frame = 1'b0;
    valid = 1'b0;
    data = 8'h00;
  end

  // Forward the clock and record its rising edges
  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk = ~clk;
      if (clk) last_rise = $realtime;
    end
  end

  // Wait until the given number of rising edges after this time step have passed, plus an offset. The
  // edge times come from the clock process rather than an event control, which would add a trigger
  // that every simulation step visits. The edge of this step may not be recorded yet, so a target
  // within 0.5 ps of now moves on by one period.
  task automatic after_rises(input int count, input real offset);
    realtime target;
    target = last_rise + PERIOD;
    while (target < $realtime + 0.0005) target += PERIOD;
    #(target + (count - 1) * PERIOD + offset - $realtime);
  endtask

  // Start on a fresh slot unless the previous call ended exactly now
  task automatic align();
    if (slot_end != $realtime) begin
      after_rises(1, INPUT_DELAY);
      slot_end = $realtime;
    end
  endtask

  // Present one byte for the next rising edge
  task automatic send_byte(input logic frame_flag, input logic [7:0] value);
    align();
    frame = frame_flag;
    valid = 1'b1;
    data = value;
    after_rises(1, INPUT_DELAY);
    frame = 1'b0;
    valid = 1'b0;
    slot_end = $realtime;
  endtask

  // Hold fe_valid low for the given number of edges, optionally with fe_frame high
  task automatic idle(input int cycles, input logic frame_flag);
    if (cycles > 0) begin
      align();
      frame = frame_flag;
      valid = 1'b0;
      after_rises(cycles, INPUT_DELAY);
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
