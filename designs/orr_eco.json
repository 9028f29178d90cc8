{
  "top": "orr",
  "files": [
    "build/eco/rtl/orr_sram_512x32.sv",
    "build/eco/rtl/orr_sram_256x16.sv",
    "build/eco/rtl/orr_sram_256x48.sv",
    "build/eco/rtl/orr_sram_256x64.sv",
    "build/eco/rtl/orr_sram_256x32.sv",
    "build/eco/rtl/orr_clock_gate.sv",
    "build/eco/rtl/orr_sync.sv",
    "build/eco/rtl/orr_reset_sync.sv",
    "build/eco/rtl/orr_capture.sv",
    "build/eco/rtl/orr_window_store.sv",
    "build/eco/rtl/orr_centroid_step.sv",
    "build/eco/rtl/orr_cluster.sv",
    "build/eco/rtl/orr_demod_lane.sv",
    "build/eco/rtl/orr_demod.sv",
    "build/eco/rtl/orr_corrector.sv",
    "build/eco/rtl/orr_candidate_list.sv",
    "build/eco/rtl/orr_downlink.sv",
    "build/eco/rtl/orr_ring_node.sv",
    "build/eco/rtl/orr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orr_tb",
    "files": [
      "build/eco/tb/orr_model.sv",
      "build/eco/tb/orr_tb_pkg.sv",
      "build/eco/tb/orr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overlap",
      "+test=silence",
      "+test=late_preamble,data_patterns",
      "+test=df_bit",
      "+test=full_list",
      "+test=registers,clear_timing",
      "+test=resets",
      "+test=reset_transfer",
      "+test=random_start",
      "+test=ready_toggle",
      "+test=dense,three_buffers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/tb/orr_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/orr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_resolve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
