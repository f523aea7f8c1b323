// Sequential cells for zero-delay netlist simulation

`timescale 1ns/1ps

// These cells use the kit's own primitives, with a 10 ps delay on every
// flop and latch output. A clock edge then reaches every sink behind the
// tree's buffers, gates and muxes before any Q changes, which the kit's
// models do not guarantee at zero delay.

// Flops with scan input
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
    output Q;
    input CLK, D, RESET_B, SCD, SCE;
    wire data, reset, state;

    ihp_mux2 (data, D, SCD, SCE);
    not (reset, RESET_B);
    ihp_dff_r (state, 1'b0, CLK, data, reset, 1'b0);
    buf #0.01 (Q, state);
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
    output Q;
    input CLK, D, RESET_B, SCD, SCE;
    wire data, reset, state;

    ihp_mux2 (data, D, SCD, SCE);
    not (reset, RESET_B);
    ihp_dff_r (state, 1'b0, CLK, data, reset, 1'b0);
    buf #0.01 (Q, state);
endmodule

module sg13g2_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
    output Q, Q_N;
    input CLK, D, RESET_B, SCD, SCE;
    wire data, reset, state;

    ihp_mux2 (data, D, SCD, SCE);
    not (reset, RESET_B);
    ihp_dff_r (state, 1'b0, CLK, data, reset, 1'b0);
    buf #0.01 (Q, state);
    not #0.01 (Q_N, state);
endmodule

module sg13g2_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
    output Q, Q_N;
    input CLK, D, RESET_B, SCD, SCE;
    wire data, reset, state;

    ihp_mux2 (data, D, SCD, SCE);
    not (reset, RESET_B);
    ihp_dff_r (state, 1'b0, CLK, data, reset, 1'b0);
    buf #0.01 (Q, state);
    not #0.01 (Q_N, state);
endmodule

module sg13g2_sdfbbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE, SET_B);
    output Q, Q_N;
    input CLK, D, RESET_B, SCD, SCE, SET_B;
    wire data, reset, set, state;

    ihp_mux2 (data, D, SCD, SCE);
    not (reset, RESET_B);
    not (set, SET_B);
    ihp_dff_sr_1 (state, 1'b0, CLK, data, set, reset, 1'b0);
    buf #0.01 (Q, state);
    not #0.01 (Q_N, state);
endmodule

// Flops without scan input
module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
    output Q;
    input CLK, D, RESET_B;
    wire reset, state;

    not (reset, RESET_B);
    ihp_dff_r (state, 1'b0, CLK, D, reset, 1'b0);
    buf #0.01 (Q, state);
endmodule

module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
    output Q;
    input CLK, D, RESET_B;
    wire reset, state;

    not (reset, RESET_B);
    ihp_dff_r (state, 1'b0, CLK, D, reset, 1'b0);
    buf #0.01 (Q, state);
endmodule

module sg13g2_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);
    output Q, Q_N;
    input CLK, D, RESET_B;
    wire reset, state;

    not (reset, RESET_B);
    ihp_dff_r (state, 1'b0, CLK, D, reset, 1'b0);
    buf #0.01 (Q, state);
    not #0.01 (Q_N, state);
endmodule

module sg13g2_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);
    output Q, Q_N;
    input CLK, D, RESET_B;
    wire reset, state;

    not (reset, RESET_B);
    ihp_dff_r (state, 1'b0, CLK, D, reset, 1'b0);
    buf #0.01 (Q, state);
    not #0.01 (Q_N, state);
endmodule

// Latches
module sg13g2_dllrq_1 (Q, D, GATE_N, RESET_B);
    output Q;
    input D, GATE_N, RESET_B;
    wire open, reset, state;

    not (open, GATE_N);
    not (reset, RESET_B);
    ihp_latch_r (state, 1'b0, open, D, reset);
    buf #0.01 (Q, state);
endmodule

module sg13g2_dllr_1 (Q, Q_N, D, GATE_N, RESET_B);
    output Q, Q_N;
    input D, GATE_N, RESET_B;
    wire open, reset, state;

    not (open, GATE_N);
    not (reset, RESET_B);
    ihp_latch_r (state, 1'b0, open, D, reset);
    buf #0.01 (Q, state);
    not #0.01 (Q_N, state);
endmodule

module sg13g2_dlhrq_1 (Q, D, GATE, RESET_B);
    output Q;
    input D, GATE, RESET_B;
    wire reset, state;

    not (reset, RESET_B);
    ihp_latch_r (state, 1'b0, GATE, D, reset);
    buf #0.01 (Q, state);
endmodule

module sg13g2_dlhr_1 (Q, Q_N, D, GATE, RESET_B);
    output Q, Q_N;
    input D, GATE, RESET_B;
    wire reset, state;

    not (reset, RESET_B);
    ihp_latch_r (state, 1'b0, GATE, D, reset);
    buf #0.01 (Q, state);
    not #0.01 (Q_N, state);
endmodule

module sg13g2_dlhq_1 (Q, D, GATE);
    output Q;
    input D, GATE;
    wire state;

    ihp_latch (state, 1'b0, GATE, D);
    buf #0.01 (Q, state);
endmodule

// Clock gates
// The enable latch needs no delay, because its input only changes while the
// clock is high and the latch is closed.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input GATE, CLK, SCE;
    wire open, enable, state;

    not (open, CLK);
    or (enable, GATE, SCE);
    ihp_latch (state, 1'b0, open, enable);
    and (GCLK, CLK, state);
endmodule

module sg13g2_lgcp_1 (GCLK, CLK, GATE);
    output GCLK;
    input CLK, GATE;
    wire open, state;

    not (open, CLK);
    ihp_latch (state, 1'b0, open, GATE);
    and (GCLK, CLK, state);
endmodule
