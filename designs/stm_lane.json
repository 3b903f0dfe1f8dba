{
  "top": "stm_lane",
  "files": [
    "rtl/stm_pkg.sv",
    "rtl/stm_sync.sv",
    "rtl/stm_reset_sync.sv",
    "rtl/stm_clock_gate.sv",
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
    "rtl/stm_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.6806,
      "target_ns": 8.6806
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "huangshan_stm_tb",
    "files": ["rtl/stm_pkg.sv", "rtl/stm_sync.sv", "rtl/stm_reset_sync.sv", "rtl/stm_clock_gate.sv", "rtl/stm_clock_mux.sv", "rtl/stm_sram_256x64.sv", "rtl/stm_lane_write.sv", "rtl/stm_lane_feed.sv", "rtl/stm_lane_issue.sv", "rtl/stm_lane_search.sv", "rtl/stm_compare_cell.sv", "rtl/stm_compare_array.sv", "rtl/stm_match_select.sv", "rtl/stm_divider.sv", "rtl/stm_grade.sv", "rtl/stm_lane_output.sv", "rtl/stm_lane.sv", "rtl/stm_sram_512x64.sv", "pll/stm_pll_model.sv", "rtl/stm_event_count.sv", "rtl/stm_config_load.sv", "rtl/stm_camera_in.sv", "rtl/stm_left_staging.sv", "rtl/stm_row_sequencer.sv", "rtl/stm_link_slice.sv", "rtl/stm_result_fifo.sv", "rtl/stm_result_merge.sv", "rtl/stm_regs.sv", "rtl/huangshan_stm.sv", "tb/huangshan_stm_tb.sv"],
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload +clock=core"]
  },
  "spec": "doc/interface.rst",
  "model": "model/stm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/stm_lane.sdc"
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
