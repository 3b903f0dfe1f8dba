// Space-time stereo matcher

module huangshan_stm (
  input  logic        cam_l_valid,
  input  logic        cam_l_sol,
  input  logic        cam_l_sof,
  input  logic [31:0] cam_l_data,
  input  logic        cam_r_valid,
  input  logic        cam_r_sol,
  input  logic        cam_r_sof,
  input  logic [31:0] cam_r_data,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,
  output logic        clk_core_out,
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        ref_clk,
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  import stm_pkg::*;

  localparam int EVENTS = 6;

  // Clocks and resets
  logic        pll_clock;
  logic        pll_lock;
  logic        pll_hold;
  logic        clk_core;
  logic        clk_control;
  logic        control_rst_n;
  logic        core_condition_n;
  logic        core_reset_n;
  logic        link_rst_n;

  // Register file
  logic        soft_reset;
  logic        pll_reset;
  logic [7:0]  pll_cfg;
  logic        request_toggle;
  logic        acknowledge_toggle;
  logic [9:0]  held_offset;
  logic [7:0]  held_t1;
  logic [7:0]  held_t2;
  logic [9:0]  loaded_offset;
  logic [7:0]  loaded_t1;
  logic [7:0]  loaded_t2;
  logic        ready;
  logic [EVENTS-1:0]      events;
  logic [EVENTS-1:0][3:0] event_gray;

  // Camera rows
  logic        left_frame_event;
  logic [7:0]  left_frame;
  logic        left_opened;
  logic        right_frame_event;
  logic [7:0]  right_frame;
  logic        right_opened;
  logic        left_valid;
  logic        left_first;
  logic        left_last;
  logic        left_sof;
  logic        left_row_opened;
  logic [9:0]  left_index;
  logic [31:0] left_data;
  logic [19:0] left_name;
  logic        right_valid;
  logic        right_first;
  logic        right_last;
  logic        right_sof;
  logic        right_row_opened;
  logic [9:0]  right_index;
  logic [31:0] right_data;
  logic [19:0] right_name;
  logic        short_row_left;
  logic        long_row_left;
  logic        short_row_right;
  logic        long_row_right;

  // Sequencer and staging
  logic        left_store;
  logic [1:0]  left_slot;
  logic        row_written;
  logic [1:0]  written_slot;
  logic [10:0] written_length;
  logic        issue_valid;
  logic        issue_ready;
  logic [1:0]  issue_slot;
  logic [8:0]  issue_word;
  logic        issue_zero_low;
  logic        issue_zero_high;
  logic [7:0]  issue_group;
  logic        issue_half;
  logic        issue_last;
  logic        feed_valid;
  logic        feed_ready;
  logic [63:0] feed_data;
  logic [7:0]  feed_group;
  logic        feed_half;
  logic        feed_last;
  logic        write_valid;
  logic [10:0] write_address;
  logic [31:0] write_data;
  logic        write_last;
  logic [9:0]  cfg_offset;
  logic [7:0]  cfg_t1;
  logic [7:0]  cfg_t2;
  logic        line_push;
  logic        line_overrun;
  logic        line_first;
  logic        line_done;
  logic        line_sent;
  logic        overrun_event;
  logic        dropped_event;

  // Lane links
  logic [3:0]        lane_write_valid;
  logic [3:0]        lane_write_ready;
  logic [3:0][10:0]  lane_write_address;
  logic [3:0][31:0]  lane_write_data;
  logic [3:0]        lane_write_last;
  // The lanes take a write in every cycle out of reset, so the slices never refuse one
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]        write_slice_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]        feed_slice_valid;
  logic [3:0]        feed_slice_ready;
  logic [3:0]        lane_feed_valid;
  logic [3:0]        lane_feed_ready;
  logic [3:0][63:0]  lane_feed_data;
  logic [3:0][7:0]   lane_feed_group;
  logic [3:0]        lane_feed_half;
  logic [3:0]        lane_feed_last;
  logic [3:0]        lane_result_valid;
  logic [3:0]        lane_result_ready;
  logic [3:0][31:0]  lane_result_data;
  logic [3:0]        lane_result_last;
  logic [3:0]        spine_result_valid;
  logic [3:0]        spine_result_ready;
  logic [3:0][32:0]  spine_result;
  logic [3:0]        merge_result_valid;
  logic [3:0]        merge_result_ready;
  logic [3:0][32:0]  merge_result;
  logic [3:0][31:0]  merge_result_data;
  logic [3:0]        merge_result_last;
  logic [3:0][3:0]   lane_scan_out;

  // PLL, held in reset with the control domain, by software and in test mode
  assign pll_hold = ~control_rst_n | pll_reset | test_mode;

  stm_pll u_pll (
    .REF(ref_clk),
    .RESET(pll_hold),
    .CFG(pll_cfg),
    .LOCK(pll_lock),
    .CLKOUT(pll_clock)
  );

  // Scan clock muxes
  stm_clock_mux u_core_clock_mux (
    .func_clk(pll_clock),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(clk_core)
  );

  stm_clock_mux u_ctrl_clock_mux (
    .func_clk(ctrl_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(clk_control)
  );

  assign clk_core_out = clk_core;

  // Control domain reset
  stm_reset_sync u_ctrl_reset_sync (
    .clk(clk_control),
    .test_mode(test_mode),
    .port_rst_n(ctrl_rst_n),
    .func_rst_n(ctrl_rst_n),
    .rst_n(control_rst_n)
  );

  // Core reset from the port, lock, soft reset and the control domain
  assign core_condition_n = core_rst_n & pll_lock & ~soft_reset & control_rst_n;

  stm_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .test_mode(test_mode),
    .port_rst_n(core_rst_n),
    .func_rst_n(core_condition_n),
    .rst_n(core_reset_n)
  );

  // Reset the control side of the crossings after every core reset
  stm_reset_sync u_link_reset_sync (
    .clk(clk_control),
    .test_mode(test_mode),
    .port_rst_n(core_rst_n),
    .func_rst_n(core_reset_n),
    .rst_n(link_rst_n)
  );

  // Register file
  stm_regs #(
    .EVENTS(EVENTS)
  ) u_regs (
    .clk(clk_control),
    .rst_n(control_rst_n),
    .link_rst_n(link_rst_n),
    .reg_req(reg_req),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .pll_lock(pll_lock),
    .core_ready(ready),
    .event_gray(event_gray),
    .acknowledge_toggle(acknowledge_toggle),
    .request_toggle(request_toggle),
    .held_offset(held_offset),
    .held_t1(held_t1),
    .held_t2(held_t2),
    .soft_reset(soft_reset),
    .pll_reset(pll_reset),
    .pll_cfg(pll_cfg)
  );

  // Core side of the crossings
  stm_config_load u_config_load (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .request_toggle(request_toggle),
    .held_offset(held_offset),
    .held_t1(held_t1),
    .held_t2(held_t2),
    .acknowledge_toggle(acknowledge_toggle),
    .loaded_offset(loaded_offset),
    .loaded_t1(loaded_t1),
    .loaded_t2(loaded_t2),
    .ready(ready)
  );

  assign events = {dropped_event, overrun_event, long_row_right, short_row_right, long_row_left, short_row_left};

  stm_event_count #(
    .EVENTS(EVENTS)
  ) u_event_count (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .events(events),
    .gray(event_gray)
  );

  // Camera inputs
  stm_camera_in u_camera_left (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .enable(ready),
    .cam_valid(cam_l_valid),
    .cam_sol(cam_l_sol),
    .cam_sof(cam_l_sof),
    .cam_data(cam_l_data),
    .other_frame_event(right_frame_event),
    .other_frame(right_frame),
    .other_opened(right_opened),
    .frame_event(left_frame_event),
    .frame(left_frame),
    .opened(left_opened),
    .pixel_valid(left_valid),
    .pixel_first(left_first),
    .pixel_last(left_last),
    .pixel_sof(left_sof),
    .pixel_opened(left_row_opened),
    .pixel_index(left_index),
    .pixel_data(left_data),
    .pixel_name(left_name),
    .short_row(short_row_left),
    .long_row(long_row_left)
  );

  stm_camera_in u_camera_right (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .enable(ready),
    .cam_valid(cam_r_valid),
    .cam_sol(cam_r_sol),
    .cam_sof(cam_r_sof),
    .cam_data(cam_r_data),
    .other_frame_event(left_frame_event),
    .other_frame(left_frame),
    .other_opened(left_opened),
    .frame_event(right_frame_event),
    .frame(right_frame),
    .opened(right_opened),
    .pixel_valid(right_valid),
    .pixel_first(right_first),
    .pixel_last(right_last),
    .pixel_sof(right_sof),
    .pixel_opened(right_row_opened),
    .pixel_index(right_index),
    .pixel_data(right_data),
    .pixel_name(right_name),
    .short_row(short_row_right),
    .long_row(long_row_right)
  );

  // Row sequencer
  stm_row_sequencer u_sequencer (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .left_valid(left_valid),
    .left_first(left_first),
    .left_sof(left_sof),
    .left_opened(left_row_opened),
    .left_name(left_name),
    .right_valid(right_valid),
    .right_first(right_first),
    .right_last(right_last),
    .right_sof(right_sof),
    .right_opened(right_row_opened),
    .right_index(right_index),
    .right_data(right_data),
    .right_name(right_name),
    .left_store(left_store),
    .left_slot(left_slot),
    .row_written(row_written),
    .written_slot(written_slot),
    .written_length(written_length),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_slot(issue_slot),
    .issue_word(issue_word),
    .issue_zero_low(issue_zero_low),
    .issue_zero_high(issue_zero_high),
    .issue_group(issue_group),
    .issue_half(issue_half),
    .issue_last(issue_last),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .write_last(write_last),
    .loaded_offset(loaded_offset),
    .loaded_t1(loaded_t1),
    .loaded_t2(loaded_t2),
    .cfg_offset(cfg_offset),
    .cfg_t1(cfg_t1),
    .cfg_t2(cfg_t2),
    .line_push(line_push),
    .line_overrun(line_overrun),
    .line_first(line_first),
    .line_done(line_done),
    .line_sent(line_sent),
    .overrun_event(overrun_event),
    .dropped_event(dropped_event)
  );

  // Left-row staging
  stm_left_staging u_left_staging (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .pixel_valid(left_valid),
    .pixel_last(left_last),
    .pixel_index(left_index),
    .pixel_data(left_data),
    .row_store(left_store),
    .row_slot(left_slot),
    .row_written(row_written),
    .written_slot(written_slot),
    .written_length(written_length),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_slot(issue_slot),
    .issue_word(issue_word),
    .issue_zero_low(issue_zero_low),
    .issue_zero_high(issue_zero_high),
    .issue_group(issue_group),
    .issue_half(issue_half),
    .issue_last(issue_last),
    .feed_valid(feed_valid),
    .feed_ready(feed_ready),
    .feed_data(feed_data),
    .feed_group(feed_group),
    .feed_half(feed_half),
    .feed_last(feed_last)
  );

  // Send each group to lane g mod 4
  assign feed_ready = feed_slice_ready[feed_group[1:0]];

  // Lane link slices
  for (genvar lane = 0; lane < LANES; lane++) begin : g_link
    assign feed_slice_valid[lane] = feed_valid & (feed_group[1:0] == 2'(lane));

    stm_link_slice #(
      .WIDTH(44)
    ) u_write_slice (
      .clk(clk_core),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .in_valid(write_valid),
      .in_ready(write_slice_ready[lane]),
      .in_data({write_last, write_address, write_data}),
      .out_valid(lane_write_valid[lane]),
      .out_ready(lane_write_ready[lane]),
      .out_data({lane_write_last[lane], lane_write_address[lane], lane_write_data[lane]})
    );

    stm_link_slice #(
      .WIDTH(74)
    ) u_feed_slice (
      .clk(clk_core),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .in_valid(feed_slice_valid[lane]),
      .in_ready(feed_slice_ready[lane]),
      .in_data({feed_last, feed_half, feed_group, feed_data}),
      .out_valid(lane_feed_valid[lane]),
      .out_ready(lane_feed_ready[lane]),
      .out_data({lane_feed_last[lane], lane_feed_half[lane], lane_feed_group[lane], lane_feed_data[lane]})
    );

    // Two slices carry the results along the spine
    // A lane never marks a result as overrun, since the merge makes overrun lines itself, so bit 30
    // of its results is not carried. Its port is tied inside the lane and has no timing arc.
    stm_link_slice #(
      .WIDTH(33)
    ) u_result_slice_lane (
      .clk(clk_core),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .in_valid(lane_result_valid[lane]),
      .in_ready(lane_result_ready[lane]),
      .in_data({lane_result_last[lane], lane_result_data[lane][31], 1'b0, lane_result_data[lane][29:0]}),
      .out_valid(spine_result_valid[lane]),
      .out_ready(spine_result_ready[lane]),
      .out_data(spine_result[lane])
    );

    stm_link_slice #(
      .WIDTH(33)
    ) u_result_slice_merge (
      .clk(clk_core),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .in_valid(spine_result_valid[lane]),
      .in_ready(spine_result_ready[lane]),
      .in_data(spine_result[lane]),
      .out_valid(merge_result_valid[lane]),
      .out_ready(merge_result_ready[lane]),
      .out_data(merge_result[lane])
    );

    assign merge_result_data[lane] = merge_result[lane][31:0];
    assign merge_result_last[lane] = merge_result[lane][32];
  end

  // Lane partitions, which synchronize the core reset again
  stm_lane u_lane0 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .rw_valid(lane_write_valid[0]),
    .rw_ready(lane_write_ready[0]),
    .rw_addr(lane_write_address[0]),
    .rw_data(lane_write_data[0]),
    .rw_last(lane_write_last[0]),
    .lf_valid(lane_feed_valid[0]),
    .lf_ready(lane_feed_ready[0]),
    .lf_data(lane_feed_data[0]),
    .lf_group(lane_feed_group[0]),
    .lf_half(lane_feed_half[0]),
    .lf_last(lane_feed_last[0]),
    .res_valid(lane_result_valid[0]),
    .res_ready(lane_result_ready[0]),
    .res_data(lane_result_data[0]),
    .res_last(lane_result_last[0]),
    .cfg_offset(cfg_offset),
    .cfg_t1(cfg_t1),
    .cfg_t2(cfg_t2),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(lane_scan_out[0])
  );

  stm_lane u_lane1 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .rw_valid(lane_write_valid[1]),
    .rw_ready(lane_write_ready[1]),
    .rw_addr(lane_write_address[1]),
    .rw_data(lane_write_data[1]),
    .rw_last(lane_write_last[1]),
    .lf_valid(lane_feed_valid[1]),
    .lf_ready(lane_feed_ready[1]),
    .lf_data(lane_feed_data[1]),
    .lf_group(lane_feed_group[1]),
    .lf_half(lane_feed_half[1]),
    .lf_last(lane_feed_last[1]),
    .res_valid(lane_result_valid[1]),
    .res_ready(lane_result_ready[1]),
    .res_data(lane_result_data[1]),
    .res_last(lane_result_last[1]),
    .cfg_offset(cfg_offset),
    .cfg_t1(cfg_t1),
    .cfg_t2(cfg_t2),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(lane_scan_out[0]),
    .scan_out(lane_scan_out[1])
  );

  stm_lane u_lane2 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .rw_valid(lane_write_valid[2]),
    .rw_ready(lane_write_ready[2]),
    .rw_addr(lane_write_address[2]),
    .rw_data(lane_write_data[2]),
    .rw_last(lane_write_last[2]),
    .lf_valid(lane_feed_valid[2]),
    .lf_ready(lane_feed_ready[2]),
    .lf_data(lane_feed_data[2]),
    .lf_group(lane_feed_group[2]),
    .lf_half(lane_feed_half[2]),
    .lf_last(lane_feed_last[2]),
    .res_valid(lane_result_valid[2]),
    .res_ready(lane_result_ready[2]),
    .res_data(lane_result_data[2]),
    .res_last(lane_result_last[2]),
    .cfg_offset(cfg_offset),
    .cfg_t1(cfg_t1),
    .cfg_t2(cfg_t2),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(lane_scan_out[1]),
    .scan_out(lane_scan_out[2])
  );

  stm_lane u_lane3 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .rw_valid(lane_write_valid[3]),
    .rw_ready(lane_write_ready[3]),
    .rw_addr(lane_write_address[3]),
    .rw_data(lane_write_data[3]),
    .rw_last(lane_write_last[3]),
    .lf_valid(lane_feed_valid[3]),
    .lf_ready(lane_feed_ready[3]),
    .lf_data(lane_feed_data[3]),
    .lf_group(lane_feed_group[3]),
    .lf_half(lane_feed_half[3]),
    .lf_last(lane_feed_last[3]),
    .res_valid(lane_result_valid[3]),
    .res_ready(lane_result_ready[3]),
    .res_data(lane_result_data[3]),
    .res_last(lane_result_last[3]),
    .cfg_offset(cfg_offset),
    .cfg_t1(cfg_t1),
    .cfg_t2(cfg_t2),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(lane_scan_out[2]),
    .scan_out(lane_scan_out[3])
  );

  // Top chain k enters at scan_in[k] and leaves through chain k of every lane
  assign scan_out = lane_scan_out[3];

  // Result merge and stream output
  stm_result_merge u_result_merge (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .result_valid(merge_result_valid),
    .result_ready(merge_result_ready),
    .result_data(merge_result_data),
    .result_last(merge_result_last),
    .line_push(line_push),
    .line_overrun(line_overrun),
    .line_first(line_first),
    .line_done(line_done),
    .line_sent(line_sent),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready)
  );

endmodule
