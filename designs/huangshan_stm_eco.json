{
  "top": "huangshan_stm",
  "files": [
    "build/eco/src/rtl/stm_pkg.sv",
    "build/eco/src/rtl/stm_sync.sv",
    "build/eco/src/rtl/stm_reset_sync.sv",
    "build/eco/src/rtl/stm_clock_gate.sv",
    "build/eco/src/rtl/stm_clock_mux.sv",
    "build/eco/src/rtl/stm_sram_256x64.sv",
    "build/eco/src/rtl/stm_lane_write.sv",
    "build/eco/src/rtl/stm_lane_feed.sv",
    "build/eco/src/rtl/stm_lane_issue.sv",
    "build/eco/src/rtl/stm_lane_search.sv",
    "build/eco/src/rtl/stm_compare_cell.sv",
    "build/eco/src/rtl/stm_compare_array.sv",
    "build/eco/src/rtl/stm_match_select.sv",
    "build/eco/src/rtl/stm_divider.sv",
    "build/eco/src/rtl/stm_grade.sv",
    "build/eco/src/rtl/stm_lane_output.sv",
    "build/eco/src/rtl/stm_lane.sv",
    "build/eco/src/rtl/stm_sram_512x64.sv",
    "build/eco/src/rtl/stm_pll.sv",
    "build/eco/src/rtl/stm_event_count.sv",
    "build/eco/src/rtl/stm_config_load.sv",
    "build/eco/src/rtl/stm_camera_in.sv",
    "build/eco/src/rtl/stm_left_staging.sv",
    "build/eco/src/rtl/stm_row_sequencer.sv",
    "build/eco/src/rtl/stm_link_slice.sv",
    "build/eco/src/rtl/stm_result_fifo.sv",
    "build/eco/src/rtl/stm_result_merge.sv",
    "build/eco/src/rtl/stm_regs.sv",
    "build/eco/src/rtl/huangshan_stm.sv"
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
      "build/eco/src/rtl/stm_pkg.sv",
      "build/eco/src/rtl/stm_sync.sv",
      "build/eco/src/rtl/stm_reset_sync.sv",
      "build/eco/src/rtl/stm_clock_gate.sv",
      "build/eco/src/rtl/stm_clock_mux.sv",
      "build/eco/src/rtl/stm_sram_256x64.sv",
      "build/eco/src/rtl/stm_lane_write.sv",
      "build/eco/src/rtl/stm_lane_feed.sv",
      "build/eco/src/rtl/stm_lane_issue.sv",
      "build/eco/src/rtl/stm_lane_search.sv",
      "build/eco/src/rtl/stm_compare_cell.sv",
      "build/eco/src/rtl/stm_compare_array.sv",
      "build/eco/src/rtl/stm_match_select.sv",
      "build/eco/src/rtl/stm_divider.sv",
      "build/eco/src/rtl/stm_grade.sv",
      "build/eco/src/rtl/stm_lane_output.sv",
      "build/eco/src/rtl/stm_lane.sv",
      "build/eco/src/rtl/stm_sram_512x64.sv",
      "pll/stm_pll_model.sv",
      "build/eco/src/rtl/stm_event_count.sv",
      "build/eco/src/rtl/stm_config_load.sv",
      "build/eco/src/rtl/stm_camera_in.sv",
      "build/eco/src/rtl/stm_left_staging.sv",
      "build/eco/src/rtl/stm_row_sequencer.sv",
      "build/eco/src/rtl/stm_link_slice.sv",
      "build/eco/src/rtl/stm_result_fifo.sv",
      "build/eco/src/rtl/stm_result_merge.sv",
      "build/eco/src/rtl/stm_regs.sv",
      "build/eco/src/rtl/huangshan_stm.sv",
      "build/eco/src/tb/huangshan_stm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=resets +cases=build/eco/src/tests/cases",
      "+test=reset_min +cases=build/eco/src/tests/cases",
      "+test=registers +cases=build/eco/src/tests/cases",
      "+test=beyond_skew +cases=build/eco/src/tests/cases",
      "+test=stall +cases=build/eco/src/tests/cases",
      "+test=offsets +cases=build/eco/src/tests/cases",
      "+test=config_reset +cases=build/eco/src/tests/cases",
      "+test=frames +cases=build/eco/src/tests/cases",
      "+test=rejoin +cases=build/eco/src/tests/cases",
      "+test=frame_alias +cases=build/eco/src/tests/cases",
      "+test=long_stall +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/stm_model.py",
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
