// Four-state reset testbench

`timescale 1ns/1ps

// Record one control signal, which must hold neither X nor Z
`define KNOWN(path) check(`"path`", (^(dut.u_core.path)) === 1'bx);

// Record a memory's controls, and its address while it is enabled
`define MACRO(path) \
    `KNOWN(path.u_macro.A_MEN) \
    `KNOWN(path.u_macro.A_WEN) \
    `KNOWN(path.u_macro.A_REN) \
    check(`"path.u_macro.A_ADDR while A_MEN`", \
          dut.u_core.path.u_macro.A_MEN === 1'b1 && (^(dut.u_core.path.u_macro.A_ADDR)) === 1'bx); \
    check(`"path.u_macro.A_BM while A_WEN`", \
          dut.u_core.path.u_macro.A_WEN === 1'b1 && (^(dut.u_core.path.u_macro.A_BM)) === 1'bx);

module reset_x_tb;

    localparam real CORE_PERIOD = 8.47;
    localparam real FE_PERIOD = 122.07;
    localparam real INPUTS_SETTLE = 10.0;
    localparam real RESET_START = 50.0;
    localparam real RESET_LENGTH = 100.0;
    localparam integer IDLE_CYCLES = 300;
    localparam integer SAMPLES = 2;
    localparam integer TAIL_CYCLES = 300;
    localparam integer MAX_SIGNALS = 600;

    logic       core_clk = 1'b0;
    logic       fe_clk = 1'b0;
    logic       spi_sck = 1'b0;
    logic       rst_n;
    logic       test_mode;
    logic       scan_en;
    logic [3:0] scan_in;
    logic       fe_frame;
    logic       fe_valid;
    logic [7:0] fe_data;
    logic       spi_cs_n;
    logic       spi_mosi;
    wire  [3:0] scan_out;
    wire        spi_miso;
    wire        out_clk;
    wire  [7:0] out_data;
    wire        out_valid;
    wire        irq;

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

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(FE_PERIOD / 2) fe_clk = ~fe_clk;

    string  names [0:MAX_SIGNALS-1];
    real    first_x [0:MAX_SIGNALS-1];
    integer slot;
    integer signals;
    integer samples_taken;
    logic   checking = 1'b0;
    logic   skip_reset;
    logic   inject_x;
    integer bad;
    integer index;

    // Note the first X of each signal, in the order of the list below
    task automatic check(input string name, input logic unknown);
        if (slot >= MAX_SIGNALS) begin
            $display("RESET X FAIL: more than %0d signals in the list", MAX_SIGNALS);
            $finish;
        end
        if (signals == 0) begin
            names[slot] = name;
            first_x[slot] = -1.0;
        end
        if (unknown && first_x[slot] < 0.0) begin
            first_x[slot] = $realtime;
            $display("reset x: %s unknown at %0.2f ns", name, $realtime);
        end
        slot = slot + 1;
    endtask

    // check every control at each falling core_clk edge after reset
    always @(negedge core_clk) begin
        if (checking) begin
            slot = 0;

            // chip outputs
            check("out_clk", (^out_clk) === 1'bx);
            check("out_valid", (^out_valid) === 1'bx);
            check("out_data", (^out_data) === 1'bx);
            check("spi_miso", (^spi_miso) === 1'bx);
            check("irq", (^irq) === 1'bx);
            check("scan_out", (^scan_out) === 1'bx);

            // resets and clocks
            `KNOWN(core_rst_n)
            `KNOWN(dp_rst_n)
            `KNOWN(fifo_rd_rst_n)
            `KNOWN(fifo_wr_rst_n)
            `KNOWN(fe_rst_n)
            `KNOWN(spi_rst_n)
            `KNOWN(core_soft)
            `KNOWN(fe_soft)
            `KNOWN(fe_clk_int)
            `KNOWN(spi_clk_int)

            // clock gates
            `KNOWN(u_mp_est.u_lane_clock.enable)
            `KNOWN(u_mp_est.u_lane_clock.gated_clk)
            `KNOWN(u_tracker.u_clk_gate.enable)
            `KNOWN(u_tracker.u_clk_gate.gated_clk)
            `KNOWN(u_tracker.u_mf_eq.u_dec_buf.u_clk_gate.enable)
            `KNOWN(u_tracker.u_mf_eq.u_dec_buf.u_clk_gate.gated_clk)

            // memories
            `MACRO(u_hist_ctrl.u_hist_b0_p0)
            `MACRO(u_hist_ctrl.u_hist_b0_p1)
            `MACRO(u_hist_ctrl.u_hist_b0_p2)
            `MACRO(u_hist_ctrl.u_hist_b0_p3)
            `MACRO(u_hist_ctrl.u_hist_b1_p0)
            `MACRO(u_hist_ctrl.u_hist_b1_p1)
            `MACRO(u_hist_ctrl.u_hist_b1_p2)
            `MACRO(u_hist_ctrl.u_hist_b1_p3)
            `MACRO(u_plist_ctrl.u_plist_0)
            `MACRO(u_plist_ctrl.u_plist_1)

            // front end and FIFO
            `KNOWN(u_fe_rx.frame_q)
            `KNOWN(u_fe_rx.valid_q)
            `KNOWN(u_fe_rx.aligned)
            `KNOWN(u_fe_rx.byte_count)
            `KNOWN(u_fe_rx.first_sample)
            `KNOWN(u_fe_rx.accept)
            `KNOWN(u_fe_rx.overflow)
            `KNOWN(u_fe_rx.overflow_toggle)
            `KNOWN(u_fe_rx.wr_en)
            `KNOWN(u_fe_fifo.wr_binary)
            `KNOWN(u_fe_fifo.wr_gray)
            `KNOWN(u_fe_fifo.rd_gray_at_wr)
            `KNOWN(u_fe_fifo.wr_full)
            `KNOWN(u_fe_fifo.write)
            `KNOWN(u_fe_fifo.rd_binary)
            `KNOWN(u_fe_fifo.rd_gray)
            `KNOWN(u_fe_fifo.wr_gray_at_rd)
            `KNOWN(u_fe_fifo.rd_empty)
            `KNOWN(u_fe_fifo.read)

            // history control and arbitration
            `KNOWN(u_hist_ctrl.seq)
            `KNOWN(u_hist_ctrl.aligned)
            `KNOWN(u_hist_ctrl.restart)
            `KNOWN(u_hist_ctrl.first_ready)
            `KNOWN(u_hist_ctrl.in_block0)
            `KNOWN(u_hist_ctrl.cur_bank)
            `KNOWN(u_hist_ctrl.sample)
            `KNOWN(u_hist_ctrl.pair_expect)
            `KNOWN(u_hist_ctrl.block_full)
            `KNOWN(u_hist_ctrl.block_bad)
            `KNOWN(u_hist_ctrl.prev_good)
            `KNOWN(u_hist_ctrl.est_armed)
            `KNOWN(u_hist_ctrl.pend_valid)
            `KNOWN(u_hist_ctrl.pend_bank)
            `KNOWN(u_hist_ctrl.head_valid)
            `KNOWN(u_hist_ctrl.fe_req)
            `KNOWN(u_hist_ctrl.fe_gnt)
            `KNOWN(u_hist_ctrl.fifo_pop)
            `KNOWN(u_hist_ctrl.trk_h_gnt)
            `KNOWN(u_hist_ctrl.est_h_gnt)
            `KNOWN(u_hist_ctrl.spi_h_gnt)
            `KNOWN(u_hist_ctrl.yield_count)
            `KNOWN(u_hist_ctrl.mem_en)
            `KNOWN(u_hist_ctrl.mem_we)
            `KNOWN(u_hist_ctrl.mem_wmask)
            `KNOWN(u_hist_ctrl.trk_tag_valid)
            `KNOWN(u_hist_ctrl.est_tag_valid)
            `KNOWN(u_hist_ctrl.spi_tag_valid)
            `KNOWN(u_hist_ctrl.training_start)
            `KNOWN(u_hist_ctrl.sym_start)
            `KNOWN(u_hist_ctrl.sym_bank)
            `KNOWN(u_hist_ctrl.est_start)
            `KNOWN(u_hist_ctrl.est_bank)
            `KNOWN(u_hist_ctrl.est_abort)
            `KNOWN(u_hist_ctrl.swap_req)
            `KNOWN(u_hist_ctrl.bad_block)
            `KNOWN(u_hist_ctrl.sym_overrun)
            `KNOWN(u_hist_ctrl.block_count)

            // path lists, valid bits and swap
            `KNOWN(u_plist_ctrl.state)
            `KNOWN(u_plist_ctrl.active_sel)
            `KNOWN(u_plist_ctrl.act_valid)
            `KNOWN(u_plist_ctrl.next_valid)
            `KNOWN(u_plist_ctrl.list_ready)
            `KNOWN(u_plist_ctrl.handover_en)
            `KNOWN(u_plist_ctrl.do_switch)
            `KNOWN(u_plist_ctrl.swap_done)
            `KNOWN(u_plist_ctrl.swapped)
            `KNOWN(u_plist_ctrl.chan)
            `KNOWN(u_plist_ctrl.index)
            `KNOWN(u_plist_ctrl.wait_count)
            `KNOWN(u_plist_ctrl.mul_busy)
            `KNOWN(u_plist_ctrl.omega_ready)
            `KNOWN(u_plist_ctrl.angle_ready)
            `KNOWN(u_plist_ctrl.col_pending)
            `KNOWN(u_plist_ctrl.win_valid)
            `KNOWN(u_plist_ctrl.best_valid)
            `KNOWN(u_plist_ctrl.yield_count)
            `KNOWN(u_plist_ctrl.mem_en)
            `KNOWN(u_plist_ctrl.mem_we)
            `KNOWN(u_plist_ctrl.trk_l_gnt)
            `KNOWN(u_plist_ctrl.est_l_gnt)
            `KNOWN(u_plist_ctrl.spi_l_gnt)
            `KNOWN(u_plist_ctrl.trk_tag_valid)
            `KNOWN(u_plist_ctrl.est_tag_valid)
            `KNOWN(u_plist_ctrl.spi_tag_valid)
            `KNOWN(u_plist_ctrl.spi_tag_macro)
            `KNOWN(u_plist_ctrl.u_angle_act.running)
            `KNOWN(u_plist_ctrl.u_angle_act.step)
            `KNOWN(u_plist_ctrl.u_angle_act.done)
            `KNOWN(u_plist_ctrl.u_angle_new.running)
            `KNOWN(u_plist_ctrl.u_angle_new.step)
            `KNOWN(u_plist_ctrl.u_angle_new.done)

            // estimator
            `KNOWN(u_mp_est.state)
            `KNOWN(u_mp_est.busy)
            `KNOWN(u_mp_est.bank)
            `KNOWN(u_mp_est.channel)
            `KNOWN(u_mp_est.path)
            `KNOWN(u_mp_est.cycle_count)
            `KNOWN(u_mp_est.pass_run)
            `KNOWN(u_mp_est.pass_count)
            `KNOWN(u_mp_est.pass_parity)
            `KNOWN(u_mp_est.pass_number)
            `KNOWN(u_mp_est.pass_hold)
            `KNOWN(u_mp_est.pass_update)
            `KNOWN(u_mp_est.result_wait)
            `KNOWN(u_mp_est.queue_head)
            `KNOWN(u_mp_est.queue_tail)
            `KNOWN(u_mp_est.queue_count)
            `KNOWN(u_mp_est.outstanding)
            `KNOWN(u_mp_est.lane_valid)
            `KNOWN(u_mp_est.lane_first)
            `KNOWN(u_mp_est.lane_last)
            `KNOWN(u_mp_est.winner_ready)
            `KNOWN(u_mp_est.record_state)
            `KNOWN(u_mp_est.set_valid)
            `KNOWN(u_mp_est.est_done)
            `KNOWN(u_mp_est.est_clear_next)
            `KNOWN(u_mp_est.taps_start)
            `KNOWN(u_mp_est.est_h_req)
            `KNOWN(u_mp_est.est_l_req)
            `KNOWN(u_mp_est.u_symbols.preload_left)
            `KNOWN(u_mp_est.u_symbols.stream_count)
            `KNOWN(u_mp_est.u_symbols.pass_number)
            `KNOWN(u_mp_est.u_select.middle_valid)
            `KNOWN(u_mp_est.u_select.done)
            `KNOWN(u_mp_est.u_taps.state)
            `KNOWN(u_mp_est.u_taps.done)
            `KNOWN(u_mp_est.u_taps.step)
            `KNOWN(u_mp_est.u_taps.list_wait)
            `KNOWN(u_mp_est.u_taps.read_step)
            `KNOWN(u_mp_est.u_taps.request_count)
            `KNOWN(u_mp_est.u_taps.back_count)
            `KNOWN(u_mp_est.u_taps.best_found)
            `KNOWN(u_mp_est.u_taps.have_prev)
            `KNOWN(u_mp_est.u_taps.tap)
            `KNOWN(u_mp_est.u_lane[0].last_term)
            `KNOWN(u_mp_est.u_lane[0].last_acc)
            `KNOWN(u_mp_est.u_lane[0].square_q)
            `KNOWN(u_mp_est.u_lane[0].u_cmac.term_valid)
            `KNOWN(u_mp_est.u_lane[0].u_cmac.op_valid)
            `KNOWN(u_mp_est.u_lane[0].u_cmac.part_valid)
            `KNOWN(u_mp_est.u_lane[1].last_term)
            `KNOWN(u_mp_est.u_lane[1].last_acc)
            `KNOWN(u_mp_est.u_lane[1].square_q)
            `KNOWN(u_mp_est.u_lane[1].u_cmac.term_valid)
            `KNOWN(u_mp_est.u_lane[1].u_cmac.op_valid)
            `KNOWN(u_mp_est.u_lane[1].u_cmac.part_valid)
            `KNOWN(u_mp_est.u_lane[2].last_term)
            `KNOWN(u_mp_est.u_lane[2].last_acc)
            `KNOWN(u_mp_est.u_lane[2].square_q)
            `KNOWN(u_mp_est.u_lane[2].u_cmac.term_valid)
            `KNOWN(u_mp_est.u_lane[2].u_cmac.op_valid)
            `KNOWN(u_mp_est.u_lane[2].u_cmac.part_valid)
            `KNOWN(u_mp_est.u_lane[3].last_term)
            `KNOWN(u_mp_est.u_lane[3].last_acc)
            `KNOWN(u_mp_est.u_lane[3].square_q)
            `KNOWN(u_mp_est.u_lane[3].u_cmac.term_valid)
            `KNOWN(u_mp_est.u_lane[3].u_cmac.op_valid)
            `KNOWN(u_mp_est.u_lane[3].u_cmac.part_valid)

            // tracker and equalizer
            `KNOWN(u_tracker.state)
            `KNOWN(u_tracker.symbol_state)
            `KNOWN(u_tracker.path_state)
            `KNOWN(u_tracker.fill_pending)
            `KNOWN(u_tracker.second_pass)
            `KNOWN(u_tracker.busy)
            `KNOWN(u_tracker.soft_valid)
            `KNOWN(u_tracker.retire)
            `KNOWN(u_tracker.trk_h_req)
            `KNOWN(u_tracker.trk_l_req)
            `KNOWN(u_tracker.trk_l_we)
            `KNOWN(u_tracker.u_fetch.state)
            `KNOWN(u_tracker.u_fetch.tap_count)
            `KNOWN(u_tracker.u_fetch.tap_valid)
            `KNOWN(u_tracker.u_fetch.record_valid)
            `KNOWN(u_tracker.u_fetch.pass_end)
            `KNOWN(u_tracker.u_fetch.write_granted)
            `KNOWN(u_tracker.u_frac_interp.running)
            `KNOWN(u_tracker.u_frac_interp.step)
            `KNOWN(u_tracker.u_phase_rot.running)
            `KNOWN(u_tracker.u_phase_rot.step)
            `KNOWN(u_tracker.u_loop.running)
            `KNOWN(u_tracker.u_loop.step)
            `KNOWN(u_tracker.u_mf_eq.running)
            `KNOWN(u_tracker.u_mf_eq.step)
            `KNOWN(u_tracker.u_mf_eq.training)
            `KNOWN(u_tracker.u_mf_eq.filling)
            `KNOWN(u_tracker.u_mf_eq.fill_count)
            `KNOWN(u_tracker.u_mf_eq.decision_pending)
            `KNOWN(u_tracker.u_mf_eq.write_request)
            `KNOWN(u_tracker.u_mf_eq.shifting)
            `KNOWN(u_tracker.u_mf_eq.soft_done)
            `KNOWN(u_tracker.u_mf_eq.tap_first)
            `KNOWN(u_tracker.u_mf_eq.tap_second)
            `KNOWN(u_tracker.u_mf_eq.u_pn_gen.state)
            `KNOWN(u_tracker.u_mf_eq.u_dec_buf.newest)

            // registers and SPI
            `KNOWN(u_cfg_regs.armed)
            `KNOWN(u_cfg_regs.cs_high)
            `KNOWN(u_cfg_regs.wr_sync)
            `KNOWN(u_cfg_regs.rd_sync)
            `KNOWN(u_cfg_regs.wr_seen)
            `KNOWN(u_cfg_regs.rd_seen)
            `KNOWN(u_cfg_regs.do_write)
            `KNOWN(u_cfg_regs.do_read)
            `KNOWN(u_cfg_regs.core_srst)
            `KNOWN(u_cfg_regs.fe_srst)
            `KNOWN(u_cfg_regs.train_req)
            `KNOWN(u_cfg_regs.commit)
            `KNOWN(u_cfg_regs.est_en)
            `KNOWN(u_cfg_regs.paths)
            `KNOWN(u_cfg_regs.ch_mask)
            `KNOWN(u_cfg_regs.out_shift)
            `KNOWN(u_cfg_regs.pn_seed)
            `KNOWN(u_cfg_regs.irq_mask)
            `KNOWN(u_cfg_regs.sticky)
            `KNOWN(u_cfg_regs.overflow_seen)
            `KNOWN(u_cfg_regs.mem_ready)
            `KNOWN(u_cfg_regs.mem_role)
            `KNOWN(u_cfg_regs.spi_h_req)
            `KNOWN(u_cfg_regs.spi_l_req)
            `KNOWN(u_cfg_regs.spi_l_we)
            `KNOWN(u_spi_slave.edge_count)
            `KNOWN(u_spi_slave.wr_req)
            `KNOWN(u_spi_slave.rd_req)
            `KNOWN(u_spi_slave.read_shift)

            // output bus
            `KNOWN(u_out_tx.divider)
            `KNOWN(u_out_tx.write_slot)
            `KNOWN(u_out_tx.read_slot)
            `KNOWN(u_out_tx.count)
            `KNOWN(u_out_tx.send_q)

            // clock gate enables, listed from the RTL at build time
            `include "clock_gates.svh"

            if (signals == 0) begin
                signals = slot;
            end
            samples_taken = samples_taken + 1;
        end
    end

    // Send one front-end byte on the next fe_clk cycle
    task automatic send_byte(input logic frame, input logic [7:0] value);
        @(posedge fe_clk);
        #30.0;
        fe_frame = frame;
        fe_valid = 1'b1;
        fe_data = value;
    endtask

    initial begin
        signals = 0;
        samples_taken = 0;
        skip_reset = $test$plusargs("noreset");
        inject_x = $test$plusargs("inject_x");
        $display("reset x: every register and memory word starts unknown");

        // Hold every input but the clocks unknown at first, as at power-up.
        // An input that settled at time 0 could assert an asynchronous reset
        // without an edge, which an RTL flop would never see.
        #(INPUTS_SETTLE);
        rst_n = 1'b1;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 4'd0;
        fe_frame = 1'b0;
        fe_valid = 1'b0;
        fe_data = 8'd0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;

        // let the clocks run on the unknown state, then reset for the minimum time
        #(RESET_START - INPUTS_SETTLE);
        if (skip_reset) begin
            $display("reset x: rst_n is never asserted");
            #(RESET_LENGTH);
        end else begin
            rst_n = 1'b0;
            $display("reset x: rst_n low at %0.2f ns", $realtime);
            #(RESET_LENGTH);
            rst_n = 1'b1;
            $display("reset x: rst_n high at %0.2f ns", $realtime);
        end
        checking = 1'b1;

        // Put an unknown into the list swap state to prove the check can fail
        if (inject_x) begin
            repeat (20) @(posedge core_clk);
            #1.0;
            force dut.u_core.u_plist_ctrl.active_sel = 1'bx;
            @(posedge core_clk);
            #1.0;
            release dut.u_core.u_plist_ctrl.active_sel;
            $display("reset x: active_sel forced unknown for one cycle at %0.2f ns", $realtime);
        end

        // idle, then two sample times of front-end traffic, then idle again
        repeat (IDLE_CYCLES) @(posedge core_clk);
        $display("reset x: %0d idle core cycles done, %0d signals checked each cycle",
                 IDLE_CYCLES, signals);
        for (index = 0; index < SAMPLES * 32; index = index + 1) begin
            send_byte(index == 0, 8'(index * 37 + 5));
        end
        @(posedge fe_clk);
        #30.0;
        fe_frame = 1'b0;
        fe_valid = 1'b0;
        $display("reset x: %0d front-end bytes sent by %0.2f ns", SAMPLES * 32, $realtime);
        repeat (TAIL_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        #1.0;

        // report every signal checked
        bad = 0;
        for (index = 0; index < signals; index = index + 1) begin
            if (first_x[index] < 0.0) begin
                $display("  known    %s", names[index]);
            end else begin
                $display("  unknown  %s, first at %0.2f ns", names[index], first_x[index]);
                bad = bad + 1;
            end
        end
        $display("reset x: %0d signals checked at %0d falling core_clk edges up to %0.2f ns",
                 signals, samples_taken, $realtime);

        // Show the read data registers, which may stay unknown because no
        // reset clears the memories
        for (index = 0; index < 8; index = index + 1) begin
            $display("  %-8s u_hist_ctrl.mem_rdata[%0d] (read data, not judged)",
                     (^dut.u_core.u_hist_ctrl.mem_rdata[index]) === 1'bx ? "unknown" : "known", index);
        end
        for (index = 0; index < 2; index = index + 1) begin
            $display("  %-8s u_plist_ctrl.mem_rdata[%0d] (read data, not judged)",
                     (^dut.u_core.u_plist_ctrl.mem_rdata[index]) === 1'bx ? "unknown" : "known", index);
        end
        if (signals == 0 || samples_taken == 0) begin
            $display("RESET X FAIL: nothing was checked");
        end else if (bad != 0) begin
            $display("RESET X FAIL: %0d of %0d control signals were unknown after reset", bad, signals);
        end else begin
            $display("RESET X PASS: %0d control signals known from the release of rst_n on", signals);
        end
        $finish;
    end

endmodule
