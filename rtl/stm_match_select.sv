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

  input  logic [2*GROUP_SIZE-1:0]              read_select,
  output logic                                 read_found,
  output logic [9:0]                           read_position,
  output logic [TIME_BITS-1:0]                 read_time,
  output logic [TIME_BITS:0]                   read_sum,
  output logic                                 read_rising,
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
  logic [7:0][TIME_BITS:0]                  pair_sum;
  logic [7:0]                               pair_rising;
  logic [GROUP_SIZE-1:0]                    any;
  logic [GROUP_SIZE-1:0][2:0]               column;
  logic [GROUP_SIZE-1:0][7:0]               highest;
  logic [GROUP_SIZE-1:0][TIME_BITS-1:0]     chosen_time;
  logic [GROUP_SIZE-1:0][TIME_BITS:0]       chosen_sum;
  logic [GROUP_SIZE-1:0]                    chosen_rising;
  logic [GROUP_SIZE-1:0][AMPLITUDE_BITS-1:0] chosen_amplitude;
  logic [GROUP_SIZE-1:0][AMPLITUDE_BITS-1:0] chosen_next_amplitude;

  logic [1:0][GROUP_SIZE-1:0]                          found;
  logic [1:0][GROUP_SIZE-1:0][9:0]                     winner_position;
  logic [1:0][GROUP_SIZE-1:0][TIME_BITS-1:0]           winner_time;
  logic [1:0][GROUP_SIZE-1:0][TIME_BITS:0]             winner_sum;
  logic [1:0][GROUP_SIZE-1:0]                          winner_rising;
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

  // Prepare each pair for the issue stage, so that after the winner read its operands
  // and the nearer test are each one subtraction: the orientation, and tp + tp+1, from
  // which the denominator is tp+1 - tp = sum - 2 tp and the nearer test compares 2 tL
  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    assign pair_sum[pair] = {1'b0, pixel_time[pair]} + {1'b0, next_pixel_time[pair]};
    assign pair_rising[pair] = next_pixel_time[pair] >= pixel_time[pair];
  end

  // Pick the highest hit column of each pixel, which has the smallest d in the block,
  // as a number for the position and one-hot for the data, so that each select bit
  // loads one column of the data instead of a whole mux tree
  for (genvar row = 0; row < GROUP_SIZE; row++) begin : g_row
    always_comb begin
      column[row] = 3'd0;
      for (int index = 0; index < 8; index++) begin
        if (hit[row][index]) begin
          column[row] = 3'(index);
        end
      end
    end

    // Mark the highest hit one-hot
    always_comb begin
      logic above;

      above = 1'b0;
      for (int index = 7; index >= 0; index--) begin
        highest[row][index] = hit[row][index] && !above;
        above = above || hit[row][index];
      end
    end

    assign any[row] = |hit[row];

    // Take the chosen pair's data through an AND-OR
    always_comb begin
      chosen_time[row] = '0;
      chosen_sum[row] = '0;
      chosen_rising[row] = 1'b0;
      chosen_amplitude[row] = '0;
      chosen_next_amplitude[row] = '0;
      for (int index = 0; index < 8; index++) begin
        chosen_time[row] = chosen_time[row] | (pixel_time[index] & {TIME_BITS{highest[row][index]}});
        chosen_sum[row] = chosen_sum[row] | (pair_sum[index] & {(TIME_BITS + 1){highest[row][index]}});
        chosen_rising[row] = chosen_rising[row] | (pair_rising[index] & highest[row][index]);
        chosen_amplitude[row] = chosen_amplitude[row] | (pixel_amplitude[index] & {AMPLITUDE_BITS{highest[row][index]}});
        chosen_next_amplitude[row] = chosen_next_amplitude[row] | (next_pixel_amplitude[index] & {AMPLITUDE_BITS{highest[row][index]}});
      end
    end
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
      logic [TIME_BITS:0]        entry_sum;
      logic                      entry_rising;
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
        entry_sum <= chosen_sum[row];
        entry_rising <= chosen_rising[row];
        entry_amplitude <= chosen_amplitude[row];
        entry_next_amplitude <= chosen_next_amplitude[row];
      end

      assign winner_position[slot][row] = entry_position;
      assign winner_time[slot][row] = entry_time;
      assign winner_sum[slot][row] = entry_sum;
      assign winner_rising[slot][row] = entry_rising;
      assign winner_amplitude[slot][row] = entry_amplitude;
      assign winner_next_amplitude[slot][row] = entry_next_amplitude;
    end
  end

  // Mark the group complete with the update of its last read
  assign complete = stage_valid && stage_last;
  assign complete_slot = stage_slot;

  // Read one winner of a complete group through an AND-OR of the one-hot select, so that
  // each select bit loads only its own entry
  always_comb begin
    read_found = 1'b0;
    read_position = '0;
    read_time = '0;
    read_sum = '0;
    read_rising = 1'b0;
    read_amplitude = '0;
    read_next_amplitude = '0;
    for (int slot = 0; slot < 2; slot++) begin
      for (int row = 0; row < GROUP_SIZE; row++) begin
        logic chosen;

        chosen = read_select[slot * GROUP_SIZE + row];
        read_found = read_found | (found[slot][row] & chosen);
        read_position = read_position | (winner_position[slot][row] & {10{chosen}});
        read_time = read_time | (winner_time[slot][row] & {TIME_BITS{chosen}});
        read_sum = read_sum | (winner_sum[slot][row] & {(TIME_BITS + 1){chosen}});
        read_rising = read_rising | (winner_rising[slot][row] & chosen);
        read_amplitude = read_amplitude | (winner_amplitude[slot][row] & {AMPLITUDE_BITS{chosen}});
        read_next_amplitude = read_next_amplitude | (winner_next_amplitude[slot][row] & {AMPLITUDE_BITS{chosen}});
      end
    end
  end

endmodule
