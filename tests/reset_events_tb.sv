// Core reset and status events testbench

`timescale 1ns / 1ps

module reset_events_tb;

  localparam int EVENTS = 6;
  localparam int ROUNDS = 8;
  localparam int LONE_ROWS = 5;
  localparam int SHORT_PIXELS = 64;
  localparam int SHORT_PERIOD = 100;
  localparam int ROW_PIXELS = 1024;
  localparam int PAIR_GAP = 4000;
  localparam int RESET_CYCLES = 10;
  localparam real CTRL_PERIOD = 20.0;
  localparam logic [7:0] ADDRESS_STATUS = 8'h05;
  localparam logic [7:0] ADDRESS_OVERRUN_COUNT = 8'h06;
  localparam logic [31:0] STICKY_MASK = 32'h0000_01FC;
  localparam int READY = 1;
  localparam int SHORT_ROW_L = 2;
  localparam int OVERRUN = 6;

  // Drive the top level
  `include "top_bench.svh"

  // Run the reference and control clocks
  always #17.36115 ref_clk = ~ref_clk;
  always #(CTRL_PERIOD / 2.0) ctrl_clk = ~ctrl_clk;

  // Count the lines that leave
  int lines_out = 0;
  always @(posedge clk_core_out) begin
    if (m_axis_tvalid && m_axis_tready && m_axis_tlast)
      lines_out <= lines_out + 1;
  end

  // Hold chosen receivers of the core's event counts out of the reset for a while
  // On silicon the asynchronous clear reaches the receiver flops at slightly different times. The
  // bench emulates that by keeping the rst_n port of some Gray synchronizers high across the next
  // clk_ctrl edge after the core reset is asserted, while every other flop is cleared at once.
  logic [3:0] skew_bits = 4'b0;
  realtime skew_length = 0.0;
  event skew_start;

  for (genvar index = 0; index < EVENTS; index++) begin : g_skew_event
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_skew_bit
      always @(skew_start) begin
        if (skew_bits[bit_index]) begin
          force dut.u_regs.g_event[index].g_bit[bit_index].u_gray_sync.rst_n = 1'b1;
          #(skew_length);
          release dut.u_regs.g_event[index].g_bit[bit_index].u_gray_sync.rst_n;
        end
      end
    end
  end

  int errors = 0;

  // Wait for a STATUS bit
  task automatic wait_status(input int bit_index, input string name);
    logic [31:0] status;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      reg_access(1'b0, ADDRESS_STATUS, 32'b0, status);
      if (status[bit_index])
        return;
    end
    $display("RESET_EVENTS FAIL: STATUS.%s never set", name);
    $finish;
  endtask

  // Compare the sticky bits and the overrun count
  task automatic expect_status(input logic [31:0] sticky, input int count, input string what);
    logic [31:0] status;
    logic [31:0] overruns;
    reg_access(1'b0, ADDRESS_STATUS, 32'b0, status);
    reg_access(1'b0, ADDRESS_OVERRUN_COUNT, 32'b0, overruns);
    if ((status & STICKY_MASK) != sticky || overruns != 32'(count)) begin
      errors++;
      $display("reset_events: %s: STATUS sticky %h, OVERRUN_COUNT %0d, expected %h and %0d", what,
               status & STICKY_MASK, overruns, sticky, count);
    end else
      $display("reset_events: %s: STATUS sticky %h, OVERRUN_COUNT %0d", what, sticky, count);
  endtask

  // Send one row on the chosen cameras, then leave them idle
  task automatic send_row(input bit left, input bit right, input bit first, input int pixels, input int period);
    for (int x = 0; x < period; x++) begin
      @(posedge clk_core_out);
      #0.5;
      cam_l_valid = left && x < pixels;
      cam_l_sol = left && x == 0;
      cam_l_sof = left && first && x == 0;
      cam_l_data = {4'b0001, 8'd100, 20'(64 * x + 32)};
      cam_r_valid = right && x < pixels;
      cam_r_sol = right && x == 0;
      cam_r_sof = right && first && x == 0;
      cam_r_data = {4'b0001, 8'd100, 20'(64 * x)};
    end
    @(posedge clk_core_out);
    #0.5;
    cam_l_valid = 1'b0;
    cam_r_valid = 1'b0;
  endtask

  // Make five overrun lines from lone short left rows, decided by a later frame of both cameras
  task automatic count_overruns();
    int target = lines_out + LONE_ROWS + 1;
    for (int row = 0; row < LONE_ROWS; row++)
      send_row(1'b1, 1'b0, row == 0, SHORT_PIXELS, SHORT_PERIOD);
    repeat (PAIR_GAP) @(posedge clk_core_out);
    send_row(1'b1, 1'b1, 1'b1, ROW_PIXELS, ROW_PIXELS);
    for (int wait_cycle = 0; wait_cycle < 20000 && lines_out < target; wait_cycle++)
      @(posedge clk_core_out);
    if (lines_out < target) begin
      $display("RESET_EVENTS FAIL: %0d of %0d lines left", lines_out - target + LONE_ROWS + 1, LONE_ROWS + 1);
      $finish;
    end
  endtask

  logic [3:0] round_bits [ROUNDS] = '{4'b0001, 4'b0010, 4'b0100, 4'b0011, 4'b0110, 4'b0101, 4'b1111, 4'b1001};
  bit skew_on = 1'b1;

  initial begin
    logic [31:0] data;
    void'($value$plusargs("skew=%d", skew_on));

    // Bring the block up: control reset, PLL lock, core reset, READY
    if (skew_on)
      $display("reset_events: bringing the block up, some receivers to be held out of each clear");
    else
      $display("reset_events: bringing the block up, every receiver to be cleared at once");
    #200.0;
    ctrl_rst_n = 1'b1;
    wait_status(0, "LOCK");
    repeat (4) @(posedge clk_core_out);
    core_rst_n = 1'b1;
    wait_status(READY, "READY");

    for (int round = 0; round < ROUNDS; round++) begin
      realtime lead;
      lead = 0.5 + 0.5 * round;

      // Count five overrun lines since the last core reset and clear OVERRUN and OVERRUN_COUNT
      reg_access(1'b1, ADDRESS_STATUS, 32'b1 << OVERRUN, data);
      reg_access(1'b1, ADDRESS_OVERRUN_COUNT, 32'b0, data);
      count_overruns();
      expect_status((32'b1 << OVERRUN) | (32'b1 << SHORT_ROW_L), LONE_ROWS, $sformatf("round %0d, five overrun lines", round));
      reg_access(1'b1, ADDRESS_STATUS, 32'b1 << OVERRUN, data);
      reg_access(1'b1, ADDRESS_OVERRUN_COUNT, 32'b0, data);
      expect_status(32'b1 << SHORT_ROW_L, 0, $sformatf("round %0d, cleared", round));

      // Assert the core reset lead ns before a clk_ctrl edge
      @(posedge ctrl_clk);
      #(CTRL_PERIOD - lead - 0.1);
      if (skew_on) begin
        skew_bits = round_bits[round];
        skew_length = lead + 1.1;
        ->skew_start;
      end
      #0.1;
      core_rst_n = 1'b0;
      if (skew_on)
        $display("reset_events: round %0d, core_rst_n low %0.1f ns before a clk_ctrl edge, Gray bits %b of every count held %0.1f ns",
                 round, lead, round_bits[round], lead + 1.0);
      else
        $display("reset_events: round %0d, core_rst_n low %0.1f ns before a clk_ctrl edge", round, lead);
      repeat (RESET_CYCLES) @(posedge ctrl_clk);
      #3.0;
      core_rst_n = 1'b1;
      wait_status(READY, "READY");
      expect_status(32'b1 << SHORT_ROW_L, 0, $sformatf("round %0d, after the core reset", round));
    end

    if (errors == 0)
      $display("RESET_EVENTS PASS: STATUS and OVERRUN_COUNT kept across %0d core resets", ROUNDS);
    else
      $display("RESET_EVENTS FAIL: %0d checks of STATUS and OVERRUN_COUNT failed", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $display("RESET_EVENTS FAIL: time-out");
    $finish;
  end

endmodule
