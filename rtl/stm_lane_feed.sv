// Lane left feed and group slots

module stm_lane_feed
  import stm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                lf_valid,
  output logic                                lf_ready,
  input  logic [63:0]                         lf_data,
  input  logic [7:0]                          lf_group,
  input  logic                                lf_half,
  input  logic                                lf_last,

  output logic                                group_waiting,
  output logic [9:0]                          group_first,
  output logic [9:0]                          group_final,
  output logic [$clog2(GROUP_SIZE)-1:0]       group_last_index,
  output logic                                group_half,

  input  logic                                start,
  input  logic                                start_slot,

  input  logic                                read_valid,
  input  logic                                read_first,
  input  logic                                read_slot,
  output logic [GROUP_SIZE-1:0][TIME_BITS-1:0] compare_time,
  output logic [GROUP_SIZE-1:0]               compare_valid,

  input  logic [2*GROUP_SIZE-1:0]             issue_select,
  output logic [31:0]                         issue_pixel
);

  localparam int BEAT_BITS = $clog2(GROUP_BEATS + 1);
  localparam int INDEX_BITS = $clog2(GROUP_SIZE);
  localparam int COMPARE_BITS = TIME_BITS + 1;

  logic                         accept;
  logic                         buffer_full;
  logic                         buffer_full_next;
  logic [BEAT_BITS-1:0]         beat;
  logic [GROUP_BEATS-1:0][63:0] word;
  logic [7:0]                   buffer_group;
  logic                         buffer_half;
  logic [10:0]                  first_pixel;
  logic [10:0]                  remaining;
  logic [10:0]                  count;
  logic [1:0][GROUP_SIZE-1:0][31:0] slot_pixel;
  logic                         compare_clk;

  assign accept = lf_valid && lf_ready;

  // Hold one waiting group, and take no beat while it waits
  assign buffer_full_next = (buffer_full && !start) || (accept && lf_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
      lf_ready <= 1'b0;
    end else begin
      buffer_full <= buffer_full_next;
      lf_ready <= !buffer_full_next;
    end
  end

  // Count the beats of the group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (accept) begin
      if (lf_last) begin
        beat <= '0;
      end else begin
        beat <= beat + 1'b1;
      end
    end
  end

  // Store each beat in its own word
  for (genvar index = 0; index < GROUP_BEATS; index++) begin : g_word
    logic        word_enable;
    logic        word_clk;
    logic [63:0] stored;

    assign word_enable = accept && beat == BEAT_BITS'(index);

    stm_clock_gate u_gate (
      .clk(clk),
      .enable(word_enable),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= lf_data;
    end

    assign word[index] = stored;

    // Take the group index and half from the first beat
    if (index == 0) begin : g_group
      always_ff @(posedge word_clk) begin
        buffer_group <= lf_group;
        buffer_half <= lf_half;
      end
    end
  end

  assign group_waiting = buffer_full;
  assign group_half = buffer_half;

  // Locate the group in its line; only the last group of a line can be short
  assign first_pixel = 11'(buffer_group * GROUP_SIZE);
  assign remaining = 11'(ROW_PIXELS) - first_pixel;
  assign count = remaining < 11'(GROUP_SIZE) ? remaining : 11'(GROUP_SIZE);
  assign group_first = first_pixel[9:0];
  assign group_final = 10'(first_pixel + count - 11'd1);
  assign group_last_index = INDEX_BITS'(count - 11'd1);

  // Move the waiting group into the slot of its search
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic slot_enable;
    logic slot_clk;

    assign slot_enable = start && start_slot == 1'(slot);

    stm_clock_gate u_gate (
      .clk(clk),
      .enable(slot_enable),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    for (genvar index = 0; index < GROUP_SIZE; index++) begin : g_pixel
      logic [31:0] stored;

      always_ff @(posedge slot_clk) begin
        stored <= word[index / 2][32 * (index % 2) +: 32];
      end

      assign slot_pixel[slot][index] = stored;
    end
  end

  // Copy the searched slot's left times beside the comparators with the group's first
  // read data, so that the slot select and its fanout end in a register
  stm_clock_gate u_compare_gate (
    .clk(clk),
    .enable(read_valid && read_first),
    .scan_en(scan_en),
    .gated_clk(compare_clk)
  );

  for (genvar index = 0; index < GROUP_SIZE; index++) begin : g_compare
    logic [COMPARE_BITS-1:0] stored;

    always_ff @(posedge compare_clk) begin
      stored <= {slot_pixel[read_slot][index][VALID_FLAG], slot_pixel[read_slot][index][TIME_BITS-1:0]};
    end

    assign compare_time[index] = stored[TIME_BITS-1:0];
    assign compare_valid[index] = stored[TIME_BITS];
  end

  // Read one pixel of the issued slot through an AND-OR of the one-hot select
  always_comb begin
    issue_pixel = '0;
    for (int slot = 0; slot < 2; slot++) begin
      for (int index = 0; index < GROUP_SIZE; index++) begin
        issue_pixel = issue_pixel | (slot_pixel[slot][index] & {32{issue_select[slot * GROUP_SIZE + index]}});
      end
    end
  end

endmodule
