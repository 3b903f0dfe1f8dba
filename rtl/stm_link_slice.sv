// Lane link register slice

module stm_link_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_load;
  logic             out_take;
  logic             skid_take;
  logic             out_clk;
  logic             skid_clk;

  // Accept while the skid entry is empty, so the ready is a register
  assign in_ready = ~skid_valid;

  // Load the output when it is empty or being taken
  assign out_load = out_ready | ~out_valid;
  assign out_take = out_load & (skid_valid | in_valid);
  assign skid_take = ~out_load & in_valid & ~skid_valid;

  // Entry flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid | in_valid;
        skid_valid <= 1'b0;
      end else if (skid_take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Gate the data registers by their loads
  stm_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_take),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  stm_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_take),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  // Output entry
  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  // Skid entry
  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
