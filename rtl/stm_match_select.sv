// Winning pair per left pixel

module stm_match_select
  import stm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 compare_valid,
  input  logic                                 compare_first,
  input  logic                                 compare_last,
  input  logic                                 compare_slot,
  input  logic [6:0]                           compare_block,
  input  logic [7:0][TIME_BITS-1:0]            compare_time,
  input  logic [7:0][AMPLITUDE_BITS-1:0]       compare_amplitude,

  input  logic [GROUP_SIZE-1:0][7:0]           hit,

  output logic                                 complete,
  output logic                                 complete_slot,

  input  logic                                 read_slot,
  input  logic [$clog2(GROUP_SIZE)-1:0]        read_index,
  output logic                                 read_found,
  output logic [9:0]                           read_position,
  output logic [TIME_BITS-1:0]                 read_time,
  output logic [TIME_BITS-1:0]                 read_next_time,
  output logic [AMPLITUDE_BITS-1:0]            read_amplitude,
  output logic [AMPLITUDE_BITS-1:0]            read_next_amplitude
);

  logic                                     stage_valid;
  logic                                     stage_first;
  logic                                     stage_last;
  logic                                     stage_slot;
  logic [6:0]                               stage_block;
  logic                                     pixel_clk;
  logic [8:0][TIME_BITS-1:0]                pixel_time;
  logic [8:0][AMPLITUDE_BITS-1:0]           pixel_amplitude;

  logic [7:0][TIME_BITS-1:0]                next_pixel_time;
  logic [7:0][AMPLITUDE_BITS-1:0]           next_pixel_amplitude;
  logic [GROUP_SIZE-1:0]                    any;
  logic [GROUP_SIZE-1:0][2:0]               column;
  logic [GROUP_SIZE-1:0][TIME_BITS-1:0]     chosen_time;
  logic [GROUP_SIZE-1:0][TIME_BITS-1:0]     chosen_next_time;
  logic [GROUP_SIZE-1:0][AMPLITUDE_BITS-1:0] chosen_amplitude;
  logic [GROUP_SIZE-1:0][AMPLITUDE_BITS-1:0] chosen_next_amplitude;

  logic [1:0][GROUP_SIZE-1:0]                          found;
  logic [1:0][GROUP_SIZE-1:0][9:0]                     winner_position;
  logic [1:0][GROUP_SIZE-1:0][TIME_BITS-1:0]           winner_time;
  logic [1:0][GROUP_SIZE-1:0][TIME_BITS-1:0]           winner_next_time;
  logic [1:0][GROUP_SIZE-1:0][AMPLITUDE_BITS-1:0]      winner_amplitude;
  logic [1:0][GROUP_SIZE-1:0][AMPLITUDE_BITS-1:0]      winner_next_amplitude;

  // Follow the read whose hit masks the array registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= compare_first;
    stage_last <= compare_last;
    stage_slot <= compare_slot;
    stage_block <= compare_block;
  end

  // Keep the block's pixels beside the hit masks; pixel 8 is pixel 0 of the block read before
  stm_clock_gate u_pixel_gate (
    .clk(clk),
    .enable(compare_valid),
    .scan_en(scan_en),
    .gated_clk(pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_time[7:0] <= compare_time;
    pixel_amplitude[7:0] <= compare_amplitude;
    pixel_time[8] <= pixel_time[0];
    pixel_amplitude[8] <= pixel_amplitude[0];
  end

  // Line up the upper pixel of each pair
  assign next_pixel_time = pixel_time[8:1];
  assign next_pixel_amplitude = pixel_amplitude[8:1];

  // Pick the highest hit column of each pixel, which has the smallest d in the block
  for (genvar row = 0; row < GROUP_SIZE; row++) begin : g_row
    always_comb begin
      column[row] = 3'd0;
      for (int index = 0; index < 8; index++) begin
        if (hit[row][index]) begin
          column[row] = 3'(index);
        end
      end
    end

    assign any[row] = |hit[row];
    assign chosen_time[row] = pixel_time[column[row]];
    assign chosen_next_time[row] = next_pixel_time[column[row]];
    assign chosen_amplitude[row] = pixel_amplitude[column[row]];
    assign chosen_next_amplitude[row] = next_pixel_amplitude[column[row]];
  end

  // Keep the first hit of each pixel in the group's slot; earlier blocks hold larger p
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar row = 0; row < GROUP_SIZE; row++) begin : g_row
      logic                      update;
      logic                      prior;
      logic                      take;
      logic                      entry_clk;
      logic [9:0]                entry_position;
      logic [TIME_BITS-1:0]      entry_time;
      logic [TIME_BITS-1:0]      entry_next_time;
      logic [AMPLITUDE_BITS-1:0] entry_amplitude;
      logic [AMPLITUDE_BITS-1:0] entry_next_amplitude;

      assign update = stage_valid && stage_slot == 1'(slot);
      assign prior = found[slot][row] && !stage_first;
      assign take = update && !prior && any[row];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          found[slot][row] <= 1'b0;
        end else if (update) begin
          found[slot][row] <= prior || any[row];
        end
      end

      stm_clock_gate u_gate (
        .clk(clk),
        .enable(take),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_position <= {stage_block, column[row]};
        entry_time <= chosen_time[row];
        entry_next_time <= chosen_next_time[row];
        entry_amplitude <= chosen_amplitude[row];
        entry_next_amplitude <= chosen_next_amplitude[row];
      end

      assign winner_position[slot][row] = entry_position;
      assign winner_time[slot][row] = entry_time;
      assign winner_next_time[slot][row] = entry_next_time;
      assign winner_amplitude[slot][row] = entry_amplitude;
      assign winner_next_amplitude[slot][row] = entry_next_amplitude;
    end
  end

  // Mark the group complete with the update of its last read
  assign complete = stage_valid && stage_last;
  assign complete_slot = stage_slot;

  // Read one winner of a complete group
  assign read_found = found[read_slot][read_index];
  assign read_position = winner_position[read_slot][read_index];
  assign read_time = winner_time[read_slot][read_index];
  assign read_next_time = winner_next_time[read_slot][read_index];
  assign read_amplitude = winner_amplitude[read_slot][read_index];
  assign read_next_amplitude = winner_next_amplitude[read_slot][read_index];

endmodule
