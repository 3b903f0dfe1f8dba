// Scan clock mux

module stm_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  // Select the scan clock in test mode; test_mode is static, so no glitch guard is needed
  sg13g2_mux2_2 u_cell (
    .A0(func_clk),
    .A1(scan_clk),
    .S(test_mode),
    .X(clk_out)
  );

endmodule
