{
  "top": "rsp",
  "files": [
    "rtl/rsp.sv",
    "rtl/rsp_ahb_slave.sv",
    "rtl/rsp_bus_bridge.sv",
    "rtl/rsp_cfar.sv",
    "rtl/rsp_clock_gate.sv",
    "rtl/rsp_covariance.sv",
    "rtl/rsp_det_queue.sv",
    "rtl/rsp_fft.sv",
    "rtl/rsp_fft_multiplier.sv",
    "rtl/rsp_history.sv",
    "rtl/rsp_hold.sv",
    "rtl/rsp_ingest.sv",
    "rtl/rsp_lane.sv",
    "rtl/rsp_ldl.sv",
    "rtl/rsp_map.sv",
    "rtl/rsp_mbist.sv",
    "rtl/rsp_reciprocal.sv",
    "rtl/rsp_regs.sv",
    "rtl/rsp_reset_sync.sv",
    "rtl/rsp_sram_256x48.sv",
    "rtl/rsp_sram_512x64.sv",
    "rtl/rsp_sram_64x64.sv",
    "rtl/rsp_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "hclk",
      "period_ns": 20.8333,
      "target_ns": 20.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsp_tb",
    "files": [
      "tb/rsp_tb_pkg.sv",
      "tb/rsp_tb_macro_monitor.sv",
      "tb/rsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=backpressure,bist_after_detections",
      "+test=freeze_map",
      "+test=freeze_loads",
      "+test=ahb,hold_counters,reset_counters",
      "+test=resets",
      "+test=framing",
      "+test=overrun,overrun_repeat",
      "+test=zero_loading",
      "+test=bist,bist_counters,review_case16,review_case17,review_case17b",
      "+test=bist_fault,settings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/rsp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
