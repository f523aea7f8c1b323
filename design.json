{
  "top": "jialing_chip",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/fe_rx.sv",
    "rtl/fe_fifo.sv",
    "rtl/hist_ctrl.sv",
    "rtl/angle_cordic.sv",
    "rtl/plist_ctrl.sv",
    "rtl/cmac.sv",
    "rtl/corr_lane.sv",
    "rtl/est_symbols.sv",
    "rtl/est_select.sv",
    "rtl/trk_mult.sv",
    "rtl/trk_sine_table.sv",
    "rtl/frac_interp.sv",
    "rtl/phase_rot.sv",
    "rtl/trk_fetch.sv",
    "rtl/trk_loop.sv",
    "rtl/pn_gen.sv",
    "rtl/dec_buf.sv",
    "rtl/mf_eq.sv",
    "rtl/tracker.sv",
    "rtl/out_tx.sv",
    "rtl/spi_slave.sv",
    "rtl/cfg_regs.sv",
    "rtl/est_taps.sv",
    "rtl/mp_est.sv",
    "rtl/jialing_core.sv",
    "rtl/jialing_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "fe_clk",
      "period_ns": 122.07,
      "target_ns": 122.07
    },
    {
      "port": "spi_sck",
      "period_ns": 80.0,
      "target_ns": 80.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "jialing_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=spi",
      "+test=memory",
      "+test=fe_errors",
      "+test=overflow",
      "+test=training",
      "+test=resets",
      "+test=reset_sweep",
      "+test=doppler",
      "+test=rmw",
      "+test=drift",
      "+test=handover"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jialing_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jialing_chip.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_estimate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA Implementation of a Covariance Matrix Based on Complex Floating-Point Arithmetic, section 1.4"
    ]
  }
}
