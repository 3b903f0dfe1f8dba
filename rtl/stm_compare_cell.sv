// Pair comparator

module stm_compare_cell
  import stm_pkg::*;
(
  input  logic [TIME_BITS-1:0] left_time,
  input  logic [TIME_BITS-1:0] right_time,
  input  logic                 right_valid,
  input  logic                 next_later,
  input  logic                 next_earlier,
  input  logic                 enable,
  output logic                 later,
  output logic                 earlier,
  output logic                 hit
);

  // Order the left time against this pair's lower pixel, both ends inclusive
  assign later = right_valid && left_time >= right_time;
  assign earlier = right_valid && left_time <= right_time;

  // Match when the left time lies between the two right times, in either order
  assign hit = enable && ((later && next_earlier) || (earlier && next_later));

endmodule
