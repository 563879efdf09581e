{
  "top": "rivulet_das",
  "files": [
    "rtl/rivulet_pkg.sv",
    "rtl/lib/sync2.sv",
    "rtl/lib/reset_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/reset_retime.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/ram_2p_512x32.sv",
    "rtl/lib/ram_1p_256x32.sv",
    "rtl/lib/ram_1p_512x64.sv",
    "rtl/rst_clk_ctrl.sv",
    "rtl/apb_regs.sv",
    "rtl/adc_capture.sv",
    "rtl/frame_buffer.sv",
    "rtl/seg_reader.sv",
    "rtl/complex_multiply.sv",
    "rtl/fft_pass16.sv",
    "rtl/twiddle.sv",
    "rtl/transpose.sv",
    "rtl/fft_pass8.sv",
    "rtl/band_select.sv",
    "rtl/ifft32.sv",
    "rtl/cordic.sv",
    "rtl/gauge_diff.sv",
    "rtl/unwrapper.sv",
    "rtl/out_writer.sv",
    "rtl/axis_tx.sv",
    "rtl/rivulet_das.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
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
      "tb/rivulet_das_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_alone",
      "+test=reset_min",
      "+test=stop",
      "+test=config_change",
      "+test=backpressure",
      "+test=apb_map",
      "+test=adc_faults",
      "+test=short_stop",
      "+test=early_marker",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rivulet_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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