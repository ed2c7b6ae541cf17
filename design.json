{
  "top": "pnc",
  "files": [
    "rtl/pnc_clock_gate.v",
    "rtl/pnc_clock_mux.v",
    "rtl/pnc_sync.v",
    "rtl/pnc_reset_sync.v",
    "rtl/pnc_sram_2p_256x16.v",
    "rtl/pnc_sram_2p_256x32.v",
    "rtl/pnc_sram_1p_256x32.v",
    "rtl/pnc_sample_in.v",
    "rtl/pnc_cordic_vec.v",
    "rtl/pnc_phase_acc.v",
    "rtl/pnc_window.v",
    "rtl/pnc_history.v",
    "rtl/pnc_farrow.v",
    "rtl/pnc_rotator.v",
    "rtl/pnc_phase_path.v",
    "rtl/pnc_ring.v",
    "rtl/pnc_deskew_ctrl.v",
    "rtl/pnc_fft_butterfly.v",
    "rtl/pnc_fft_delay.v",
    "rtl/pnc_fft_twiddle_mult.v",
    "rtl/pnc_fft.v",
    "rtl/pnc_twiddle_rom.v",
    "rtl/pnc_weight.v",
    "rtl/pnc_reorder.v",
    "rtl/pnc_out.v",
    "rtl/pnc_deskew.v",
    "rtl/pnc_regport.v",
    "rtl/pnc_regs.v",
    "rtl/pnc_mbist.v",
    "rtl/pnc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pnc_tb",
    "files": [
      "tb/pnc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=carrier",
      "+test=delays",
      "+test=cadence",
      "+test=weights",
      "+test=regreset",
      "+test=corereset",
      "+test=bist",
      "+test=registers",
      "+test=saturation",
      "+test=holdoff"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pnc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pnc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
