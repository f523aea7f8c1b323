// Clock gate on the kit's latch-based gating cell

module clk_gate (
    input  logic clk,
    input  logic reset_n,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // Open the gate while reset is asserted. The flip-flops behind it then see
    // clock edges during reset, as ungated ones do, so a simulation that starts
    // with the reset already low still loads their reset values.
    logic gate_open;

    assign gate_open = enable | ~reset_n;

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (gate_open),
        .SCE  (test_enable),
        .GCLK (gated_clk)
    );

endmodule
