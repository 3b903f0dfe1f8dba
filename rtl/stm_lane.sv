// Lane partition

module stm_lane
  import stm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rw_valid,
  output logic        rw_ready,
  input  logic [10:0] rw_addr,
  input  logic [31:0] rw_data,
  input  logic        rw_last,

  input  logic        lf_valid,
  output logic        lf_ready,
  input  logic [63:0] lf_data,
  input  logic [7:0]  lf_group,
  input  logic        lf_half,
  input  logic        lf_last,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  output logic        res_last,

  input  logic [9:0]  cfg_offset,
  input  logic [7:0]  cfg_t1,
  input  logic [7:0]  cfg_t2,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int INDEX_BITS = $clog2(GROUP_SIZE);
  localparam int TAG_BITS = 32;

  logic                                 lane_rst_n;
  logic                                 lane_ready;

  logic                                 write_request;
  logic [7:0]                           write_address;
  logic [3:0][63:0]                     write_data;
  logic [1:0][9:0]                      row_final;
  logic [1:0]                           row_present;

  logic                                 group_waiting;
  logic [9:0]                           group_first;
  logic [9:0]                           group_final;
  logic [INDEX_BITS-1:0]                group_last_index;
  logic                                 group_half;
  logic                                 start;
  logic                                 start_slot;
  logic [1:0]                           slot_release;

  logic                                 read_enable;
  logic [7:0]                           read_address;
  logic                                 read_valid;
  logic                                 read_first;
  logic                                 read_last;
  logic                                 read_slot;
  logic [6:0]                           read_block;
  logic [GROUP_SIZE+6:0]                read_window;
  logic [7:0]                           read_pairs;

  logic                                 bank_enable;
  logic [7:0]                           bank_address;
  logic [3:0][63:0]                     bank_data;
  logic [3:0][63:0]                     capture;

  logic                                 compare_valid;
  logic                                 compare_first;
  logic                                 compare_last;
  logic                                 compare_slot;
  logic [6:0]                           compare_block;
  logic [GROUP_SIZE+6:0]                compare_window;
  logic [7:0]                           compare_pairs;
  logic [7:0][TIME_BITS-1:0]            right_time;
  logic [7:0][AMPLITUDE_BITS-1:0]       right_amplitude;
  logic [7:0]                           right_valid;
  logic [GROUP_SIZE-1:0][TIME_BITS-1:0] left_time;
  logic [GROUP_SIZE-1:0]                left_valid;
  logic [GROUP_SIZE-1:0][7:0]           hit;

  logic                                 complete;
  logic                                 complete_slot;
  logic [2*GROUP_SIZE-1:0]              issue_select;
  logic                                 winner_found;
  logic [9:0]                           winner_position;
  logic [TIME_BITS-1:0]                 winner_time;
  logic [TIME_BITS:0]                   winner_sum;
  logic                                 winner_rising;
  logic [AMPLITUDE_BITS-1:0]            winner_amplitude;
  logic [AMPLITUDE_BITS-1:0]            winner_next_amplitude;
  logic [31:0]                          issue_pixel;

  logic                                 advance;
  logic                                 operand_valid;
  logic                                 operand_last;
  logic                                 operand_found;
  logic [TIME_BITS-1:0]                 numerator;
  logic [TIME_BITS-1:0]                 denominator;
  logic [9:0]                           disparity;
  logic [AMPLITUDE_BITS-1:0]            left_amplitude;
  logic [3:0]                           left_flags;
  logic [AMPLITUDE_BITS-1:0]            nearer_amplitude;
  logic                                 fraction_valid;
  logic [5:0]                           fraction;
  logic [TAG_BITS-1:0]                  fraction_tag;
  logic                                 result_valid;
  logic                                 result_last;
  logic [31:0]                          result;

  // Release the lane's reset in its own clock; test mode follows the port
  stm_reset_sync u_reset_sync (
    .clk(clk),
    .test_mode(test_mode),
    .port_rst_n(rst_n),
    .func_rst_n(rst_n),
    .rst_n(lane_rst_n)
  );

  // Take writes from the first cycle out of reset
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      lane_ready <= 1'b0;
    end else begin
      lane_ready <= 1'b1;
    end
  end

  assign rw_ready = lane_ready;

  // Collect right pixels into block writes
  stm_lane_write u_write (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .accept(rw_valid && rw_ready),
    .address(rw_addr),
    .data(rw_data),
    .last(rw_last),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .row_final(row_final),
    .row_present(row_present)
  );

  // Buffer the next group and hold the groups in search and in issue
  stm_lane_feed u_feed (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .lf_valid(lf_valid),
    .lf_ready(lf_ready),
    .lf_data(lf_data),
    .lf_group(lf_group),
    .lf_half(lf_half),
    .lf_last(lf_last),
    .group_waiting(group_waiting),
    .group_first(group_first),
    .group_final(group_final),
    .group_last_index(group_last_index),
    .group_half(group_half),
    .start(start),
    .start_slot(start_slot),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_slot(read_slot),
    .compare_time(left_time),
    .compare_valid(left_valid),
    .issue_select(issue_select),
    .issue_pixel(issue_pixel)
  );

  // Sequence the block reads of each group
  stm_lane_search u_search (
    .clk(clk),
    .rst_n(lane_rst_n),
    .group_waiting(group_waiting),
    .group_first(group_first),
    .group_final(group_final),
    .group_half(group_half),
    .offset(cfg_offset),
    .start(start),
    .start_slot(start_slot),
    .slot_release(slot_release),
    .row_final(row_final),
    .row_present(row_present),
    .write_request(write_request),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_last(read_last),
    .read_slot(read_slot),
    .read_block(read_block),
    .read_window(read_window),
    .read_pairs(read_pairs)
  );

  // Share one port of all four banks between writes and reads
  assign bank_enable = write_request || read_enable;
  assign bank_address = write_request ? write_address : read_address;

  stm_sram_256x64 u_bank0 (
    .clk(clk),
    .enable(bank_enable),
    .write(write_request),
    .address(bank_address),
    .write_data(write_data[0]),
    .read_data(bank_data[0])
  );

  stm_sram_256x64 u_bank1 (
    .clk(clk),
    .enable(bank_enable),
    .write(write_request),
    .address(bank_address),
    .write_data(write_data[1]),
    .read_data(bank_data[1])
  );

  stm_sram_256x64 u_bank2 (
    .clk(clk),
    .enable(bank_enable),
    .write(write_request),
    .address(bank_address),
    .write_data(write_data[2]),
    .read_data(bank_data[2])
  );

  stm_sram_256x64 u_bank3 (
    .clk(clk),
    .enable(bank_enable),
    .write(write_request),
    .address(bank_address),
    .write_data(write_data[3]),
    .read_data(bank_data[3])
  );

  // Capture every bank output bit with no logic before its register,
  // because the bank's read leaves about 2.5 ns of the cycle
  for (genvar bank = 0; bank < 4; bank++) begin : g_capture
    logic        capture_clk;
    logic [63:0] captured;

    stm_clock_gate u_gate (
      .clk(clk),
      .enable(read_valid),
      .scan_en(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= bank_data[bank];
    end

    assign capture[bank] = captured;
  end

  // Delay the read's tags to its captured data
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_first <= read_first;
    compare_last <= read_last;
    compare_slot <= read_slot;
    compare_block <= read_block;
    compare_window <= read_window;
    compare_pairs <= read_pairs;
  end

  // Split the captured words into the block's eight right pixels
  for (genvar column = 0; column < 8; column++) begin : g_right
    logic [31:0] pixel;

    assign pixel = capture[column / 2][32 * (column % 2) +: 32];
    assign right_time[column] = pixel[TIME_BITS-1:0];
    assign right_amplitude[column] = pixel[AMPLITUDE_LSB +: AMPLITUDE_BITS];
    assign right_valid[column] = pixel[VALID_FLAG];
  end

  // Test all pairs of the block against the group
  stm_compare_array u_array (
    .clk(clk),
    .scan_en(scan_en),
    .enable(compare_valid),
    .left_time(left_time),
    .left_valid(left_valid),
    .right_time(right_time),
    .right_valid(right_valid),
    .window(compare_window),
    .pairs(compare_pairs),
    .hit(hit)
  );

  // Keep the winning pair of each left pixel
  stm_match_select u_select (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .compare_valid(compare_valid),
    .compare_first(compare_first),
    .compare_last(compare_last),
    .compare_slot(compare_slot),
    .compare_block(compare_block),
    .compare_time(right_time),
    .compare_amplitude(right_amplitude),
    .hit(hit),
    .complete(complete),
    .complete_slot(complete_slot),
    .read_select(issue_select),
    .read_found(winner_found),
    .read_position(winner_position),
    .read_time(winner_time),
    .read_sum(winner_sum),
    .read_rising(winner_rising),
    .read_amplitude(winner_amplitude),
    .read_next_amplitude(winner_next_amplitude)
  );

  // Issue the winners of each complete group
  stm_lane_issue u_issue (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .start(start),
    .start_slot(start_slot),
    .group_first(group_first),
    .group_last_index(group_last_index),
    .complete(complete),
    .complete_slot(complete_slot),
    .slot_release(slot_release),
    .read_select(issue_select),
    .found(winner_found),
    .position(winner_position),
    .right_time(winner_time),
    .right_sum(winner_sum),
    .rising(winner_rising),
    .right_amplitude(winner_amplitude),
    .right_next_amplitude(winner_next_amplitude),
    .left_pixel(issue_pixel),
    .operand_valid(operand_valid),
    .operand_last(operand_last),
    .operand_found(operand_found),
    .numerator(numerator),
    .denominator(denominator),
    .disparity(disparity),
    .left_amplitude(left_amplitude),
    .left_flags(left_flags),
    .nearer_amplitude(nearer_amplitude)
  );

  // Form the fractions, carrying the rest of each result alongside
  stm_divider #(
    .TAG_BITS(TAG_BITS)
  ) u_divider (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(operand_valid),
    .numerator(numerator),
    .denominator(denominator),
    .in_tag({operand_last, operand_found, disparity, left_amplitude, left_flags, nearer_amplitude}),
    .out_valid(fraction_valid),
    .fraction(fraction),
    .out_tag(fraction_tag)
  );

  // Grade the match and build the result word
  stm_grade u_grade (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(fraction_valid),
    .in_last(fraction_tag[31]),
    .found(fraction_tag[30]),
    .fraction(fraction),
    .disparity(fraction_tag[29:20]),
    .left_amplitude(fraction_tag[19:12]),
    .left_flags(fraction_tag[11:8]),
    .right_amplitude(fraction_tag[7:0]),
    .t1(cfg_t1),
    .t2(cfg_t2),
    .out_valid(result_valid),
    .out_last(result_last),
    .result(result)
  );

  // Drive the result link from registers
  stm_lane_output u_output (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .in_valid(result_valid),
    .in_data(result),
    .in_last(result_last),
    .advance(advance),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last)
  );

  // Leave the scan chains to the flow
  assign scan_out = 4'b0000;

endmodule
