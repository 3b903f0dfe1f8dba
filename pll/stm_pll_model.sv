// PLL simulation model

`timescale 1ns / 1ps

module stm_pll (
  input  logic       REF,
  input  logic       RESET,
  input  logic [7:0] CFG,
  output logic       LOCK,
  output logic       CLKOUT
);

  // Lock after this many reference edges
  localparam int LOCK_EDGES = 16;

  realtime last_edge;
  realtime quarter;
  int      edges;
  logic    pulse;

  initial begin
    LOCK = 1'b0;
    pulse = 1'b0;
    edges = 0;
    last_edge = 0.0;
    quarter = 0.0;
  end

  // Measure the reference period and count edges out of reset
  always @(posedge REF or posedge RESET) begin
    if (RESET) begin
      edges = 0;
      LOCK = 1'b0;
    end else begin
      if (edges > 0) begin
        quarter = ($realtime - last_edge) / 4.0;
      end
      last_edge = $realtime;
      if (edges < LOCK_EDGES) begin
        edges = edges + 1;
      end
      if (edges == LOCK_EDGES) begin
        LOCK = 1'b1;
      end
    end
  end

  // Start four output periods on every reference edge, so the output stays aligned to it
  always @(posedge REF) begin
    if (LOCK) begin
      fork
        begin
          for (int period = 0; period < 4; period++) begin
            pulse = 1'b1;
            #(quarter / 2.0);
            pulse = 1'b0;
            if (period < 3) begin
              #(quarter / 2.0);
            end
          end
        end
      join_none
    end
  end

  // Hold the output low in reset, without modelling the configuration
  assign CLKOUT = pulse & LOCK & ~RESET;

endmodule
