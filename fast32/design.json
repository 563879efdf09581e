{
  "top": "rivulet_das",
  "files": [
    "build/fast32/src/rtl/rivulet_pkg.sv",
    "build/fast32/src/rtl/lib/sync2.sv",
    "build/fast32/src/rtl/lib/reset_mux.sv",
    "build/fast32/src/rtl/lib/reset_sync.sv",
    "build/fast32/src/rtl/lib/reset_retime.sv",
    "build/fast32/src/rtl/lib/clock_mux.sv",
    "build/fast32/src/rtl/lib/clock_gate.sv",
    "build/fast32/src/rtl/lib/ram_2p_512x32.sv",
    "build/fast32/src/rtl/lib/ram_1p_256x32.sv",
    "build/fast32/src/rtl/lib/ram_1p_512x64.sv",
    "build/fast32/src/rtl/rst_clk_ctrl.sv",
    "build/fast32/src/rtl/apb_regs.sv",
    "build/fast32/src/rtl/adc_capture.sv",
    "build/fast32/src/rtl/frame_buffer.sv",
    "build/fast32/src/rtl/seg_reader.sv",
    "build/fast32/src/rtl/complex_multiply.sv",
    "build/fast32/src/rtl/fft_pass16.sv",
    "build/fast32/src/rtl/twiddle.sv",
    "build/fast32/src/rtl/transpose.sv",
    "build/fast32/src/rtl/fft_pass8.sv",
    "build/fast32/src/rtl/band_select.sv",
    "build/fast32/src/rtl/ifft32.sv",
    "build/fast32/src/rtl/cordic.sv",
    "build/fast32/src/rtl/gauge_diff.sv",
    "build/fast32/src/rtl/unwrapper.sv",
    "build/fast32/src/rtl/out_writer.sv",
    "build/fast32/src/rtl/axis_tx.sv",
    "build/fast32/src/rtl/rivulet_das.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_adc",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_out",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rivulet_das_tb",
    "files": [
      "build/fast32/src/tb/rivulet_das_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_alone +repair=reset_after_decision",
      "+test=reset_min",
      "+test=stop",
      "+test=config_change +repair=apply_on_decision",
      "+test=backpressure",
      "+test=apb_map +repair=port_in_reset",
      "+test=adc_faults",
      "+test=short_stop",
      "+test=early_marker +repair=overrun_records",
      "+test=test_mode",
      "+test=saturation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/fast32/src/model/rivulet_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 5504
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
