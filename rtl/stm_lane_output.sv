// Lane result output

module stm_lane_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic        advance,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  output logic        res_last
);

  logic        take;
  logic        leave;
  logic        output_load;
  logic        spare_load;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic        spare_last;
  logic        output_valid_next;
  logic        spare_valid_next;
  logic        stall;
  logic        output_clk;
  logic        spare_clk;

  // Take a result only while the pipeline advances, which leaves room for one more
  assign take = advance && in_valid;
  assign leave = res_valid && res_ready;

  // Refill the output register from the spare, else from the pipeline
  assign output_load = (!res_valid || leave) && (spare_valid || take);
  assign spare_load = take && ((res_valid && !leave) || spare_valid);
  assign output_valid_next = (res_valid && !leave) || spare_valid || take;
  assign spare_valid_next = spare_load || (spare_valid && res_valid && !leave);

  // Stop the pipeline one cycle ahead, so that the stall is a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      spare_valid <= 1'b0;
      stall <= 1'b0;
    end else begin
      res_valid <= output_valid_next;
      spare_valid <= spare_valid_next;
      stall <= output_valid_next && spare_valid_next;
    end
  end

  assign advance = !stall;

  stm_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (spare_valid) begin
      res_data <= spare_data;
    end else begin
      res_data <= in_data;
    end
  end

  // Clear the last flag in reset, so that it is never unknown beside a low valid
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_last <= 1'b0;
    end else if (spare_valid) begin
      res_last <= spare_last;
    end else begin
      res_last <= in_last;
    end
  end

  stm_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .scan_en(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
    spare_last <= in_last;
  end

endmodule
