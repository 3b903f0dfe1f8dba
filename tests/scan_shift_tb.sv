// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam real SHIFT_PERIOD_NS = 40.0;

  // Test ports, with every reset port held inactive
  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD_NS / 2) clock = ~clock;

`ifdef SCAN_LANE
  stm_lane dut (
    .clk(clock),
    .rst_n(1'b1),
    .rw_valid(1'b0),
    .rw_ready(),
    .rw_addr(11'b0),
    .rw_data(32'b0),
    .rw_last(1'b0),
    .lf_valid(1'b0),
    .lf_ready(),
    .lf_data(64'b0),
    .lf_group(8'b0),
    .lf_half(1'b0),
    .lf_last(1'b0),
    .res_valid(),
    .res_ready(1'b1),
    .res_data(),
    .res_last(),
    .cfg_offset(10'b0),
    .cfg_t1(8'b0),
    .cfg_t2(8'b0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  huangshan_stm dut (
    .cam_l_valid(1'b0),
    .cam_l_sol(1'b0),
    .cam_l_sof(1'b0),
    .cam_l_data(32'b0),
    .cam_r_valid(1'b0),
    .cam_r_sol(1'b0),
    .cam_r_sof(1'b0),
    .cam_r_data(32'b0),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tlast(),
    .m_axis_tuser(),
    .m_axis_tready(1'b1),
    .clk_core_out(),
    .reg_req(1'b0),
    .reg_wr(1'b0),
    .reg_addr(8'b0),
    .reg_wdata(32'b0),
    .reg_ack(),
    .reg_rdata(),
    .ref_clk(1'b0),
    .ctrl_clk(1'b0),
    .ctrl_rst_n(1'b1),
    .core_rst_n(1'b1),
    .scan_clk(clock),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int length [CHAINS];
  int longest;
  int seed;
  int errors [CHAINS];
  int total_errors;
  bit stream [CHAINS][$];

  // Shift one bit into every chain and check the bit that leaves each
  // The output is sampled before the next edge, so the bit shifted in at cycle t leaves at cycle
  // t + length.
  task automatic shift(input bit [CHAINS-1:0] bits);
    @(negedge clock);
    for (int k = 0; k < CHAINS; k++) begin
      int cycle;
      cycle = stream[k].size();
      if (cycle >= length[k] && scan_out[k] !== stream[k][cycle - length[k]]) begin
        if (errors[k] < 5) begin
          $display("scan_shift: chain %0d cycle %0d: got %b, expected %b", k, cycle, scan_out[k],
            stream[k][cycle - length[k]]);
        end
        errors[k]++;
      end
      stream[k].push_back(bits[k]);
    end
    scan_in = bits;
  endtask

  initial begin
    // Read the chain lengths
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $display("scan_shift: no +length%0d", k);
        $display("SCAN FAIL");
        $finish;
      end
      longest = length[k] > longest ? length[k] : longest;
      errors[k] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("scan_shift: chains of %0d, %0d, %0d and %0d cells, seed %0d", length[0], length[1],
      length[2], length[3], seed);

    // Fill every chain with 0, so that every reset synchronizer stage holds 0
    $display("scan_shift: zeros");
    repeat (longest) shift('0);

    // Walk a 1 through zeros, which also measures each chain's length
    $display("scan_shift: walking one");
    shift('1);
    repeat (longest) shift('0);

    // Walk a 0 through ones, leaving every stage at 1
    $display("scan_shift: walking zero");
    repeat (longest) shift('1);
    shift('0);
    repeat (longest) shift('1);

    // Shift random bits
    $display("scan_shift: random");
    void'($urandom(seed));
    repeat (2 * longest) shift(CHAINS'($urandom));

    // Flush the last bits out
    repeat (longest) shift('0);

    // Report
    total_errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan_shift: chain %0d: %0d bits checked, %0d lost", k,
        stream[k].size() - length[k], errors[k]);
      total_errors += errors[k];
    end
    if (total_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
