// Four-state reset check

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real REF_PERIOD_NS = 34.7223;

  // Clocks and ports
  reg ref_clk = 1'b0;
  reg ctrl_clk = 1'b0;
  reg scan_clk = 1'b0;
  reg ctrl_rst_n = 1'b1;
  reg core_rst_n = 1'b1;
  reg cam_l_valid = 1'b0;
  reg cam_l_sol = 1'b0;
  reg cam_l_sof = 1'b0;
  reg [31:0] cam_l_data = 32'b0;
  reg cam_r_valid = 1'b0;
  reg cam_r_sol = 1'b0;
  reg cam_r_sof = 1'b0;
  reg [31:0] cam_r_data = 32'b0;
  reg m_axis_tready = 1'b1;
  reg reg_req = 1'b0;
  reg reg_wr = 1'b0;
  reg [7:0] reg_addr = 8'b0;
  reg [31:0] reg_wdata = 32'b0;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire clk_core_out;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [3:0] scan_out;

  huangshan_stm dut (
    .ref_clk(ref_clk),
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n),
    .core_rst_n(core_rst_n),
    .cam_l_valid(cam_l_valid),
    .cam_l_sol(cam_l_sol),
    .cam_l_sof(cam_l_sof),
    .cam_l_data(cam_l_data),
    .cam_r_valid(cam_r_valid),
    .cam_r_sol(cam_r_sol),
    .cam_r_sof(cam_r_sof),
    .cam_r_data(cam_r_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .clk_core_out(clk_core_out),
    .reg_req(reg_req),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out)
  );

  always #(REF_PERIOD_NS / 2.0) ref_clk = ~ref_clk;
  always #10.0 ctrl_clk = ~ctrl_clk;
  always #20.0 scan_clk = ~scan_clk;

  integer unknowns = 0;
  reg checking = 1'b0;
  reg clock_checking = 1'b0;
  reg locked = 1'b0;

  // Report an unknown control output
  task report(input [8*24-1:0] name, input [3:0] value);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= 20)
        $display("XCHECK FAIL %0.1f ns: %0s is %b", $realtime, name, value);
    end
  endtask

  // Check the control outputs on every clk_ctrl edge
  always @(posedge ctrl_clk or negedge ctrl_clk) begin
    if (checking) begin
      if ($isunknown(reg_ack))
        report("reg_ack", {3'b0, reg_ack});
      if ($isunknown(m_axis_tvalid))
        report("m_axis_tvalid", {3'b0, m_axis_tvalid});
      if ($isunknown(m_axis_tlast))
        report("m_axis_tlast", {3'b0, m_axis_tlast});
      if ($isunknown(m_axis_tuser))
        report("m_axis_tuser", {3'b0, m_axis_tuser});
      if ($isunknown(scan_out))
        report("scan_out", scan_out);
      if (clock_checking && $isunknown(clk_core_out))
        report("clk_core_out", {3'b0, clk_core_out});
    end
  end

  // Check the stream outputs on every core edge
  always @(posedge clk_core_out) begin
    if (checking) begin
      if ($isunknown(m_axis_tvalid))
        report("m_axis_tvalid", {3'b0, m_axis_tvalid});
      if ($isunknown(m_axis_tlast))
        report("m_axis_tlast", {3'b0, m_axis_tlast});
      if ($isunknown(m_axis_tuser))
        report("m_axis_tuser", {3'b0, m_axis_tuser});
    end
  end

  // Make one register access
  task access(input write, input [7:0] address, input [31:0] data);
    begin
      @(posedge ctrl_clk);
      #1;
      reg_req = 1'b1;
      reg_wr = write;
      reg_addr = address;
      reg_wdata = data;
      wait (reg_ack === 1'b1);
      @(posedge ctrl_clk);
      #1;
      reg_req = 1'b0;
      if (!write && address == 8'h05 && reg_rdata[0] === 1'b1)
        locked = 1'b1;
      wait (reg_ack === 1'b0);
    end
  endtask

  // Stream a few short rows from both cameras
  task camera_rows(input integer rows, input integer pixels);
    integer row;
    integer pixel;
    begin
      for (row = 0; row < rows; row = row + 1) begin
        for (pixel = 0; pixel < pixels; pixel = pixel + 1) begin
          @(posedge clk_core_out);
          #1;
          cam_l_valid = 1'b1;
          cam_r_valid = 1'b1;
          cam_l_sol = pixel == 0;
          cam_r_sol = pixel == 0;
          cam_l_sof = pixel == 0 && row == 0;
          cam_r_sof = pixel == 0 && row == 0;
          cam_l_data = {4'h1, 8'd100, 20'd1000 + pixel[19:0]};
          cam_r_data = {4'h1, 8'd100, 20'd1003 + pixel[19:0]};
        end
        @(posedge clk_core_out);
        #1;
        cam_l_valid = 1'b0;
        cam_r_valid = 1'b0;
      end
    end
  endtask

  initial begin

    // Assert the resets with an edge, so that asynchronous resets see it
    #5.0;
    ctrl_rst_n = 1'b0;
    core_rst_n = 1'b0;
    $display("xcheck: resets low");
    #45.0;
    checking = 1'b1;
    repeat (10) @(posedge ctrl_clk);
    #1;
    ctrl_rst_n = 1'b1;
    core_rst_n = 1'b1;
    $display("xcheck: resets released at %0.1f ns", $realtime);

    // Wait for lock through the register port
    while (!locked)
      access(1'b0, 8'h05, 32'b0);
    clock_checking = 1'b1;
    $display("xcheck: locked at %0.1f ns", $realtime);

    // Write the configuration and send rows
    access(1'b1, 8'h03, 32'd4);
    access(1'b0, 8'h00, 32'b0);
    repeat (40) @(posedge clk_core_out);
    camera_rows(3, 1024);
    $display("xcheck: rows sent at %0.1f ns", $realtime);
    #8000.0;
    if (unknowns == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown control outputs", unknowns);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000.0;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
