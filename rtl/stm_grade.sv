// Grade and result word

module stm_grade
  import stm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       advance,

  input  logic                       in_valid,
  input  logic                       in_last,
  input  logic                       found,
  input  logic [5:0]                 fraction,
  input  logic [9:0]                 disparity,
  input  logic [AMPLITUDE_BITS-1:0]  left_amplitude,
  input  logic [3:0]                 left_flags,
  input  logic [AMPLITUDE_BITS-1:0]  right_amplitude,
  input  logic [7:0]                 t1,
  input  logic [7:0]                 t2,

  output logic                       out_valid,
  output logic                       out_last,
  output logic [31:0]                result
);

  logic [AMPLITUDE_BITS-1:0] difference;
  logic [1:0]                grade;
  logic [31:0]               result_next;
  logic                      result_clk;

  // Compare the amplitudes of the left pixel and the nearer right pixel
  assign difference = left_amplitude >= right_amplitude ? left_amplitude - right_amplitude : right_amplitude - left_amplitude;

  always_comb begin
    if (difference <= t1) begin
      grade = 2'd3;
    end else if (difference <= t2) begin
      grade = 2'd2;
    end else begin
      grade = 2'd1;
    end
  end

  // Build the word; a pixel without a match keeps only its amplitude and flags
  always_comb begin
    result_next = '0;
    result_next[RESULT_AMPLITUDE_LSB +: AMPLITUDE_BITS] = left_amplitude;
    result_next[RESULT_FLAGS_LSB +: 4] = left_flags;
    if (found) begin
      result_next[9:0] = disparity;
      result_next[RESULT_FRACTION_LSB +: 6] = fraction;
      result_next[RESULT_GRADE_LSB +: 2] = grade;
      result_next[RESULT_MATCH] = 1'b1;
    end
  end

  // Register the word while the output has room
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  stm_clock_gate u_gate (
    .clk(clk),
    .enable(advance && in_valid),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= result_next;
    out_last <= in_last;
  end

endmodule
