// Pipelined fraction divider

module stm_divider
  import stm_pkg::*;
#(
  parameter int TAG_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,

  input  logic                  in_valid,
  input  logic [TIME_BITS-1:0]  numerator,
  input  logic [TIME_BITS-1:0]  denominator,
  input  logic [TAG_BITS-1:0]   in_tag,

  output logic                  out_valid,
  output logic [5:0]            fraction,
  output logic [TAG_BITS-1:0]   out_tag
);

  // Find two quotient bits at once from 4R - q d, q = 3 down to 0. One carry chain
  // deep instead of two, so that two bits fit a cycle; R never exceeds d.
  function automatic logic [TIME_BITS+1:0] divide_pair(
    input logic [TIME_BITS-1:0] remainder,
    input logic [TIME_BITS-1:0] divisor
  );
    logic [TIME_BITS+2:0] four;
    logic [TIME_BITS+2:0] less_one;
    logic [TIME_BITS+2:0] less_two;
    logic [TIME_BITS+2:0] less_three;

    four = {1'b0, remainder, 2'b00};
    less_one = four - {3'b000, divisor};
    less_two = four - {2'b00, divisor, 1'b0};
    less_three = four - {3'b000, divisor} - {2'b00, divisor, 1'b0};
    if (!less_three[TIME_BITS+2]) begin
      divide_pair = {2'd3, less_three[TIME_BITS-1:0]};
    end else if (!less_two[TIME_BITS+2]) begin
      divide_pair = {2'd2, less_two[TIME_BITS-1:0]};
    end else if (!less_one[TIME_BITS+2]) begin
      divide_pair = {2'd1, less_one[TIME_BITS-1:0]};
    end else begin
      divide_pair = {2'd0, four[TIME_BITS-1:0]};
    end
  endfunction

  // Find only the quotient bits of the last pair
  function automatic logic [1:0] quotient_pair(
    input logic [TIME_BITS-1:0] remainder,
    input logic [TIME_BITS-1:0] divisor
  );
    logic [TIME_BITS+2:0] four;

    four = {1'b0, remainder, 2'b00};
    if (four >= {3'b000, divisor} + {2'b00, divisor, 1'b0}) begin
      quotient_pair = 2'd3;
    end else if (four >= {2'b00, divisor, 1'b0}) begin
      quotient_pair = 2'd2;
    end else if (four >= {3'b000, divisor}) begin
      quotient_pair = 2'd1;
    end else begin
      quotient_pair = 2'd0;
    end
  endfunction

  logic [2:0]                valid;
  logic [2:0]                stage_clk;
  logic [TIME_BITS+1:0]      high_pair;
  logic [TIME_BITS+1:0]      middle_pair;
  logic [1:0]                low_quotient;
  logic [TIME_BITS-1:0]      first_remainder;
  logic [TIME_BITS-1:0]      second_remainder;
  logic [TIME_BITS-1:0]      first_divisor;
  logic [TIME_BITS-1:0]      second_divisor;
  logic [1:0]                first_quotient;
  logic [3:0]                second_quotient;
  logic                      first_zero;
  logic                      second_zero;
  logic [TAG_BITS-1:0]       first_tag;
  logic [TAG_BITS-1:0]       second_tag;

  // Move the valid bits while the output has room
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 3'b000;
    end else if (advance) begin
      valid <= {valid[1:0], in_valid};
    end
  end

  assign out_valid = valid[2];

  // Load each stage only when a pixel enters it
  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    logic stage_enable;

    if (stage == 0) begin : g_first
      assign stage_enable = advance && in_valid;
    end else begin : g_later
      assign stage_enable = advance && valid[stage - 1];
    end

    stm_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // Form quotient bits 5 and 4
  assign high_pair = divide_pair(numerator, denominator);

  always_ff @(posedge stage_clk[0]) begin
    first_remainder <= high_pair[TIME_BITS-1:0];
    first_divisor <= denominator;
    first_quotient <= high_pair[TIME_BITS+1:TIME_BITS];
    first_zero <= denominator == '0;
    first_tag <= in_tag;
  end

  // Form quotient bits 3 and 2
  assign middle_pair = divide_pair(first_remainder, first_divisor);

  always_ff @(posedge stage_clk[1]) begin
    second_remainder <= middle_pair[TIME_BITS-1:0];
    second_divisor <= first_divisor;
    second_quotient <= {first_quotient, middle_pair[TIME_BITS+1:TIME_BITS]};
    second_zero <= first_zero;
    second_tag <= first_tag;
  end

  // Form quotient bits 1 and 0; equal right times give no fraction
  assign low_quotient = quotient_pair(second_remainder, second_divisor);

  always_ff @(posedge stage_clk[2]) begin
    if (second_zero) begin
      fraction <= 6'd0;
    end else begin
      fraction <= {second_quotient, low_quotient};
    end
    out_tag <= second_tag;
  end

endmodule
