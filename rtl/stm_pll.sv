// PLL black box

(* blackbox *)
module stm_pll (
  input  logic       REF,
  input  logic       RESET,
  input  logic [7:0] CFG,
  output logic       LOCK,
  output logic       CLKOUT
);

endmodule
