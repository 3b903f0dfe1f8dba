// Reset synchronizer with test bypass

module stm_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic port_rst_n,
  input  logic func_rst_n,
  output logic rst_n
);

  logic raw_rst_n;
  logic meta;
  logic held;

  // Take only the reset port in test mode, so that lock and soft reset cannot disturb a shift
  assign raw_rst_n = test_mode ? port_rst_n : func_rst_n;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Follow the reset port in test mode, so that a scan shift never resets a flop
  assign rst_n = test_mode ? port_rst_n : held;

endmodule
