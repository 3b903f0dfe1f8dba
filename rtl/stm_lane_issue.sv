// Lane result issue and divider operands

module stm_lane_issue
  import stm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              advance,

  input  logic                              start,
  input  logic                              start_slot,
  input  logic [9:0]                        group_first,
  input  logic [$clog2(GROUP_SIZE)-1:0]     group_last_index,

  input  logic                              complete,
  input  logic                              complete_slot,
  output logic [1:0]                        slot_release,

  output logic [2*GROUP_SIZE-1:0]           read_select,
  input  logic                              found,
  input  logic [9:0]                        position,
  input  logic [TIME_BITS-1:0]              right_time,
  input  logic [TIME_BITS:0]                right_sum,
  input  logic                              rising,
  input  logic [AMPLITUDE_BITS-1:0]         right_amplitude,
  input  logic [AMPLITUDE_BITS-1:0]         right_next_amplitude,
  input  logic [31:0]                       left_pixel,

  output logic                              operand_valid,
  output logic                              operand_last,
  output logic                              operand_found,
  output logic [TIME_BITS-1:0]              numerator,
  output logic [TIME_BITS-1:0]              denominator,
  output logic [9:0]                        disparity,
  output logic [AMPLITUDE_BITS-1:0]         left_amplitude,
  output logic [3:0]                        left_flags,
  output logic [AMPLITUDE_BITS-1:0]         nearer_amplitude
);

  localparam int INDEX_BITS = $clog2(GROUP_SIZE);

  logic [1:0]                  slot_ready;
  logic [1:0][9:0]             slot_first;
  logic [1:0][INDEX_BITS-1:0]  slot_last_index;
  logic                        read_slot;
  logic [INDEX_BITS-1:0]       read_index;
  logic                        read_slot_next;
  logic [INDEX_BITS-1:0]       read_index_next;
  logic [2*GROUP_SIZE-1:0]     read_select_next;
  logic                        issue;
  logic                        issue_last;
  logic                        operand_clk;
  logic [TIME_BITS-1:0]        left_time;
  logic [TIME_BITS:0]          twice_left;
  logic [TIME_BITS:0]          twice_right;
  logic [TIME_BITS-1:0]        numerator_next;
  logic [TIME_BITS-1:0]        denominator_next;
  logic                        next_nearer;

  // Record where each slot's group starts and ends
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic slot_enable;

    assign slot_enable = start && start_slot == 1'(slot);

    always_ff @(posedge clk) begin
      if (slot_enable) begin
        slot_first[slot] <= group_first;
      end
    end

    // Hold each slot's last index, from a full group's at reset
    // At GROUP_SIZE 8 every group is full and synthesis turns these registers into that constant,
    // which the proof against the netlist pairs only if the RTL starts from it too.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_last_index[slot] <= INDEX_BITS'(GROUP_SIZE - 1);
      end else if (slot_enable) begin
        slot_last_index[slot] <= group_last_index;
      end
    end
  end

  // Issue the pixels of complete groups in group order, one a cycle while the output moves
  assign issue = advance && slot_ready[read_slot];
  assign issue_last = issue && read_index == slot_last_index[read_slot];

  // Step to the next pixel, or to the other slot after a group's last
  always_comb begin
    read_slot_next = read_slot;
    read_index_next = read_index;
    if (issue_last) begin
      read_slot_next = !read_slot;
      read_index_next = '0;
    end else if (issue) begin
      read_index_next = read_index + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ready <= 2'b00;
      read_slot <= 1'b0;
      read_index <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (complete && complete_slot == 1'(slot)) begin
          slot_ready[slot] <= 1'b1;
        end else if (issue_last && read_slot == 1'(slot)) begin
          slot_ready[slot] <= 1'b0;
        end
      end
      read_slot <= read_slot_next;
      read_index <= read_index_next;
    end
  end

  // Decode the next winner one-hot for the data reads, so that each select bit
  // drives only its own entry instead of the whole array
  for (genvar slot = 0; slot < 2; slot++) begin : g_select
    for (genvar index = 0; index < GROUP_SIZE; index++) begin : g_index
      assign read_select_next[slot * GROUP_SIZE + index] = read_slot_next == 1'(slot) && read_index_next == INDEX_BITS'(index);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= (2 * GROUP_SIZE)'(1);
    end else begin
      read_select <= read_select_next;
    end
  end

  // Free the slot for the next search once its last pixel issues
  assign slot_release[0] = issue_last && !read_slot;
  assign slot_release[1] = issue_last && read_slot;

  // Orient the pair with its stored direction, so that numerator and denominator are
  // both positive; tp+1 - tp is the stored sum less 2 tp
  assign left_time = left_pixel[TIME_BITS-1:0];
  assign twice_left = {left_time, 1'b0};
  assign twice_right = {right_time, 1'b0};
  assign numerator_next = rising ? left_time - right_time : right_time - left_time;
  assign denominator_next = rising ? TIME_BITS'(right_sum - twice_right) : TIME_BITS'(twice_right - right_sum);

  // Choose p + 1 as the nearer pixel only when it is strictly closer, which is where
  // 2 tL passes tp + tp+1 in the pair's direction
  assign next_nearer = rising ? twice_left > right_sum : twice_left < right_sum;

  // Register the operands of the issued pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else if (advance) begin
      operand_valid <= issue;
    end
  end

  stm_clock_gate u_gate (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_last <= issue_last;
    operand_found <= found;
    numerator <= numerator_next;
    denominator <= denominator_next;
    disparity <= slot_first[read_slot] + 10'(read_index) - position;
    left_amplitude <= left_pixel[AMPLITUDE_LSB +: AMPLITUDE_BITS];
    left_flags <= left_pixel[FLAGS_LSB +: 4];
    nearer_amplitude <= next_nearer ? right_next_amplitude : right_amplitude;
  end

endmodule
