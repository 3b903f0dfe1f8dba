// Lane block sequencer

module stm_lane_search
  import stm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    group_waiting,
  input  logic [9:0]              group_first,
  input  logic [9:0]              group_final,
  input  logic                    group_half,
  input  logic [9:0]              offset,
  output logic                    start,
  output logic                    start_slot,
  input  logic [1:0]              slot_release,

  input  logic [1:0][9:0]         row_final,
  input  logic [1:0]              row_present,

  input  logic                    write_request,
  output logic                    read_enable,
  output logic [7:0]              read_address,

  output logic                    read_valid,
  output logic                    read_first,
  output logic                    read_last,
  output logic                    read_slot,
  output logic [6:0]              read_block,
  output logic [GROUP_SIZE+6:0]   read_window,
  output logic [7:0]              read_pairs
);

  logic                    active;
  logic                    first;
  logic [6:0]              block;
  logic [6:0]              block_low;
  logic signed [11:0]      edge_distance;
  logic                    half;
  logic                    slot;
  logic                    next_slot;
  logic [1:0]              slot_busy;
  logic                    final_read;
  logic signed [11:0]      start_distance;
  logic signed [11:0]      top;
  logic signed [11:0]      bottom;
  logic [6:0]              start_block;
  logic [6:0]              start_block_low;
  logic [GROUP_SIZE+6:0]   window;
  logic [7:0]              pairs;

  // Find the candidate blocks of the waiting group.
  // The pairs run from p = x0 - offset - 127 to x0 + n - 1 - offset, clipped to the row.
  assign start_distance = $signed({2'b00, group_first}) - $signed({2'b00, offset});
  assign top = $signed({2'b00, group_final}) - $signed({2'b00, offset}) + 12'sd1;
  assign bottom = start_distance - 12'sd127;

  always_comb begin
    if (top <= 12'sd0) begin
      start_block = 7'd0;
    end else if (top > 12'sd1023) begin
      start_block = 7'd127;
    end else begin
      start_block = top[9:3];
    end
  end

  always_comb begin
    if (bottom <= 12'sd0) begin
      start_block_low = 7'd0;
    end else begin
      start_block_low = bottom[9:3];
    end
  end

  // Read unless a write takes the banks; the read then slips a cycle
  assign read_enable = active && !write_request;
  assign read_address = {half, block};
  assign final_read = read_enable && block == block_low;

  // Start the next group with its last read, or at once when idle
  assign start = group_waiting && !slot_busy[next_slot] && (!active || final_read);
  assign start_slot = next_slot;

  // Step down through the blocks, so the first hit of a pixel has its smallest d
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      first <= 1'b0;
      block <= 7'd0;
      block_low <= 7'd0;
      edge_distance <= 12'sd0;
      half <= 1'b0;
      slot <= 1'b0;
      next_slot <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      first <= 1'b1;
      block <= start_block;
      block_low <= start_block_low;
      edge_distance <= start_distance - $signed({2'b00, start_block, 3'b000});
      half <= group_half;
      slot <= next_slot;
      next_slot <= !next_slot;
    end else if (final_read) begin
      active <= 1'b0;
    end else if (read_enable) begin
      first <= 1'b0;
      block <= block - 7'd1;
      edge_distance <= edge_distance + 12'sd8;
    end
  end

  // Keep a slot busy from its group's start until its last result issues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= 2'b00;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (start && next_slot == 1'(index)) begin
          slot_busy[index] <= 1'b1;
        end else if (slot_release[index]) begin
          slot_busy[index] <= 1'b0;
        end
      end
    end
  end

  // Mask the diagonals i - j outside the window; edge_distance is x0 - offset - 8 block
  for (genvar diagonal = 0; diagonal < GROUP_SIZE + 7; diagonal++) begin : g_window
    logic signed [11:0] distance;

    assign distance = edge_distance + $signed(12'(diagonal - 7));
    assign window[diagonal] = distance >= 12'sd0 && distance <= 12'sd127;
  end

  // Mask the pairs whose upper pixel lies past the row's end
  for (genvar column = 0; column < 8; column++) begin : g_pair
    assign pairs[column] = row_present[half] && {1'b0, block, 3'(column)} + 11'd1 <= {1'b0, row_final[half]};
  end

  // Tag the read for the cycle in which its data arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= first;
    read_last <= block == block_low;
    read_slot <= slot;
    read_block <= block;
    read_window <= window;
    read_pairs <= pairs;
  end

endmodule
