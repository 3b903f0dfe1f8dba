// Comparator array

module stm_compare_array
  import stm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 enable,

  input  logic [GROUP_SIZE-1:0][TIME_BITS-1:0] left_time,
  input  logic [GROUP_SIZE-1:0]                left_valid,
  input  logic [7:0][TIME_BITS-1:0]            right_time,
  input  logic [7:0]                           right_valid,
  input  logic [GROUP_SIZE+6:0]                window,
  input  logic [7:0]                           pairs,

  output logic [GROUP_SIZE-1:0][7:0]           hit
);

  logic                             array_clk;
  logic [GROUP_SIZE-1:0][7:0]       later;
  logic [GROUP_SIZE-1:0][7:0]       earlier;
  logic [GROUP_SIZE-1:0][7:0]       hit_next;
  logic [GROUP_SIZE-1:0]            boundary_later;
  logic [GROUP_SIZE-1:0]            boundary_earlier;

  // Test pair j of the block against pixel i of the group
  for (genvar row = 0; row < GROUP_SIZE; row++) begin : g_row
    for (genvar column = 0; column < 8; column++) begin : g_column
      logic next_later;
      logic next_earlier;

      // Take the upper pixel of the last pair from the block read before. On a group's
      // first read this is another group's pixel, but that pair lies outside the window.
      if (column == 7) begin : g_edge
        assign next_later = boundary_later[row];
        assign next_earlier = boundary_earlier[row];
      end else begin : g_inner
        assign next_later = later[row][column + 1];
        assign next_earlier = earlier[row][column + 1];
      end

      stm_compare_cell u_cell (
        .left_time(left_time[row]),
        .right_time(right_time[column]),
        .right_valid(right_valid[column]),
        .next_later(next_later),
        .next_earlier(next_earlier),
        .enable(left_valid[row] && window[row - column + 7] && pairs[column]),
        .later(later[row][column]),
        .earlier(earlier[row][column]),
        .hit(hit_next[row][column])
      );
    end
  end

  // Register the hit masks, and the order against pixel 0 for the next block
  stm_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(array_clk)
  );

  always_ff @(posedge array_clk) begin
    hit <= hit_next;
    for (int row = 0; row < GROUP_SIZE; row++) begin
      boundary_later[row] <= later[row][0];
      boundary_earlier[row] <= earlier[row][0];
    end
  end

endmodule
