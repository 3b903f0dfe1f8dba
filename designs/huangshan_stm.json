{
  "top": "huangshan_stm",
  "files": [
    "rtl/stm_pkg.sv",
    "rtl/stm_sync.sv",
    "rtl/stm_reset_sync.sv",
    "rtl/stm_clock_gate.sv",
    "rtl/stm_clock_mux.sv",
    "rtl/stm_sram_256x64.sv",
    "rtl/stm_lane_write.sv",
    "rtl/stm_lane_feed.sv",
    "rtl/stm_lane_issue.sv",
    "rtl/stm_lane_search.sv",
    "rtl/stm_compare_cell.sv",
    "rtl/stm_compare_array.sv",
    "rtl/stm_match_select.sv",
    "rtl/stm_divider.sv",
    "rtl/stm_grade.sv",
    "rtl/stm_lane_output.sv",
    "rtl/stm_lane.sv",
    "rtl/stm_sram_512x64.sv",
    "rtl/stm_pll.sv",
    "rtl/stm_event_count.sv",
    "rtl/stm_config_load.sv",
    "rtl/stm_camera_in.sv",
    "rtl/stm_left_staging.sv",
    "rtl/stm_row_sequencer.sv",
    "rtl/stm_link_slice.sv",
    "rtl/stm_result_fifo.sv",
    "rtl/stm_result_merge.sv",
    "rtl/stm_regs.sv",
    "rtl/huangshan_stm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 34.7223,
      "target_ns": 34.7223
    },
    {
      "port": "ctrl_clk",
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
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "huangshan_stm_tb",
    "files": [
      "rtl/stm_pkg.sv",
      "rtl/stm_sync.sv",
      "rtl/stm_reset_sync.sv",
      "rtl/stm_clock_gate.sv",
      "rtl/stm_clock_mux.sv",
      "rtl/stm_sram_256x64.sv",
      "rtl/stm_lane_write.sv",
      "rtl/stm_lane_feed.sv",
      "rtl/stm_lane_issue.sv",
      "rtl/stm_lane_search.sv",
      "rtl/stm_compare_cell.sv",
      "rtl/stm_compare_array.sv",
      "rtl/stm_match_select.sv",
      "rtl/stm_divider.sv",
      "rtl/stm_grade.sv",
      "rtl/stm_lane_output.sv",
      "rtl/stm_lane.sv",
      "rtl/stm_sram_512x64.sv",
      "pll/stm_pll_model.sv",
      "rtl/stm_event_count.sv",
      "rtl/stm_config_load.sv",
      "rtl/stm_camera_in.sv",
      "rtl/stm_left_staging.sv",
      "rtl/stm_row_sequencer.sv",
      "rtl/stm_link_slice.sv",
      "rtl/stm_result_fifo.sv",
      "rtl/stm_result_merge.sv",
      "rtl/stm_regs.sv",
      "rtl/huangshan_stm.sv",
      "tb/huangshan_stm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=registers",
      "+test=skew",
      "+test=beyond_skew",
      "+test=stall",
      "+test=offsets",
      "+test=config_reset",
      "+test=frames"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/stm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "stm_pll",
    "stm_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/huangshan_stm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_match_px_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
