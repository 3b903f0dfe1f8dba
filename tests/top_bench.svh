// Top-level ports, instance and register access for the own test benches

  logic ref_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic cam_l_valid = 1'b0;
  logic cam_l_sol = 1'b0;
  logic cam_l_sof = 1'b0;
  logic [31:0] cam_l_data = 32'b0;
  logic cam_r_valid = 1'b0;
  logic cam_r_sol = 1'b0;
  logic cam_r_sof = 1'b0;
  logic [31:0] cam_r_data = 32'b0;
  logic m_axis_tready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_wr = 1'b0;
  logic [7:0] reg_addr = 8'b0;
  logic [31:0] reg_wdata = 32'b0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire clk_core_out;
  wire [3:0] scan_out;

  huangshan_stm dut (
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
    .ref_clk(ref_clk),
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n),
    .core_rst_n(core_rst_n),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out)
  );

  // Make one four-phase register access
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge ctrl_clk);
    #1.0;
    reg_req = 1'b1;
    reg_wr = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge ctrl_clk);
      #1.0;
    end while (!reg_ack);
    read_data = reg_rdata;
    reg_req = 1'b0;
    do begin
      @(posedge ctrl_clk);
      #1.0;
    end while (reg_ack);
  endtask
