// Register file

module stm_regs #(
  parameter int EVENTS = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   link_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_wr,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  input  logic                   pll_lock,
  input  logic                   core_ready,
  input  logic [EVENTS-1:0][3:0] event_gray,
  input  logic                   acknowledge_toggle,
  output logic                   request_toggle,
  output logic [9:0]             held_offset,
  output logic [7:0]             held_t1,
  output logic [7:0]             held_t2,
  output logic                   soft_reset,
  output logic                   pll_reset,
  output logic [7:0]             pll_cfg
);

  import stm_pkg::*;

  localparam logic [31:0] IDENTIFIER = 32'h5354_4D31;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_PLL_CFG = 8'h02;
  localparam logic [7:0] ADDRESS_WINDOW = 8'h03;
  localparam logic [7:0] ADDRESS_GRADE = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h05;
  localparam logic [7:0] ADDRESS_OVERRUN_COUNT = 8'h06;
  localparam int STICKY_BITS = 7;

  logic        access;
  logic        write;
  logic [31:0] read_value;

  logic [9:0]  window_offset;
  logic [7:0]  grade_t1;
  logic [7:0]  grade_t2;
  logic [STICKY_BITS-1:0] sticky;
  logic [STICKY_BITS-1:0] sticky_set;
  logic [STICKY_BITS-1:0] sticky_clear;
  logic [15:0] overrun_count;
  logic [16:0] overrun_sum;
  logic        cfg_rejected_event;

  logic        lock_seen;
  logic        ready_seen;
  logic [EVENTS-1:0][3:0] gray_seen;
  logic [EVENTS-1:0][3:0] count_seen;
  logic [EVENTS-1:0][3:0] count_taken;
  logic [EVENTS-1:0][3:0] count_delta;

  logic        acknowledge_seen;
  logic        dirty;
  logic        copy;

  // Serve one access per request
  assign access = reg_req & ~reg_ack;
  assign write = access & reg_wr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (access) begin
      reg_ack <= 1'b1;
      reg_rdata <= reg_wr ? 32'd0 : read_value;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end
  end

  // Read multiplexer
  always_comb begin
    read_value = 32'd0;
    case (reg_addr)
      ADDRESS_ID: read_value = IDENTIFIER;
      ADDRESS_CONTROL: read_value = {30'd0, pll_reset, soft_reset};
      ADDRESS_PLL_CFG: read_value = {24'd0, pll_cfg};
      ADDRESS_WINDOW: read_value = {22'd0, window_offset};
      ADDRESS_GRADE: read_value = {16'd0, grade_t2, grade_t1};
      ADDRESS_STATUS: read_value = {23'd0, sticky, ready_seen, lock_seen};
      ADDRESS_OVERRUN_COUNT: read_value = {16'd0, overrun_count};
      default: read_value = 32'd0;
    endcase
  end

  // Control and configuration registers
  assign cfg_rejected_event = write & (reg_addr == ADDRESS_PLL_CFG) & ~pll_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
      pll_reset <= 1'b0;
      pll_cfg <= 8'd0;
      window_offset <= 10'd0;
      grade_t1 <= 8'h04;
      grade_t2 <= 8'h10;
    end else if (write) begin
      case (reg_addr)
        ADDRESS_CONTROL: begin
          soft_reset <= reg_wdata[0];
          pll_reset <= reg_wdata[1];
        end
        ADDRESS_PLL_CFG: begin
          if (pll_reset) begin
            pll_cfg <= reg_wdata[7:0];
          end
        end
        ADDRESS_WINDOW: begin
          window_offset <= (reg_wdata[9:0] > 10'(MAX_OFFSET)) ? 10'(MAX_OFFSET) : reg_wdata[9:0];
        end
        ADDRESS_GRADE: begin
          grade_t1 <= reg_wdata[7:0];
          grade_t2 <= reg_wdata[15:8];
        end
        default: begin
        end
      endcase
    end
  end

  // Synchronize lock and ready
  stm_sync u_lock_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(pll_lock),
    .sync_out(lock_seen)
  );

  stm_sync u_ready_sync (
    .clk(clk),
    .rst_n(link_rst_n),
    .async_in(core_ready),
    .sync_out(ready_seen)
  );

  // Receive the core's event counts, one synchronizer per Gray bit
  for (genvar index = 0; index < EVENTS; index++) begin : g_event
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
      stm_sync u_gray_sync (
        .clk(clk),
        .rst_n(link_rst_n),
        .async_in(event_gray[index][bit_index]),
        .sync_out(gray_seen[index][bit_index])
      );
    end

    // Convert to binary and take the difference from the last count
    assign count_seen[index][3] = gray_seen[index][3];
    assign count_seen[index][2] = count_seen[index][3] ^ gray_seen[index][2];
    assign count_seen[index][1] = count_seen[index][2] ^ gray_seen[index][1];
    assign count_seen[index][0] = count_seen[index][1] ^ gray_seen[index][0];
    assign count_delta[index] = count_seen[index] - count_taken[index];
    assign sticky_set[index] = count_delta[index] != 4'd0;
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      count_taken <= '0;
    end else begin
      count_taken <= count_seen;
    end
  end

  // Keep sticky status, where a set wins over a clear in the same cycle
  assign sticky_set[6] = cfg_rejected_event;
  assign sticky_clear = (write && reg_addr == ADDRESS_STATUS) ? reg_wdata[8:2] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // Count overrun lines up to 65,535, clearing on a write before this cycle's lines are added
  assign overrun_sum = {1'b0, (write && reg_addr == ADDRESS_OVERRUN_COUNT) ? 16'd0 : overrun_count}
                     + {13'd0, count_delta[4]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= 16'd0;
    end else begin
      overrun_count <= overrun_sum[16] ? 16'hffff : overrun_sum[15:0];
    end
  end

  // Hand the configuration to the core, one held set at a time
  stm_sync u_acknowledge_sync (
    .clk(clk),
    .rst_n(link_rst_n),
    .async_in(acknowledge_toggle),
    .sync_out(acknowledge_seen)
  );

  assign copy = dirty & (request_toggle == acknowledge_seen);

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      dirty <= 1'b1;
      request_toggle <= 1'b0;
      held_offset <= 10'd0;
      held_t1 <= 8'h04;
      held_t2 <= 8'h10;
    end else begin
      if (copy) begin
        request_toggle <= ~request_toggle;
        held_offset <= window_offset;
        held_t1 <= grade_t1;
        held_t2 <= grade_t2;
      end
      if (write && (reg_addr == ADDRESS_WINDOW || reg_addr == ADDRESS_GRADE)) begin
        dirty <= 1'b1;
      end else if (copy) begin
        dirty <= 1'b0;
      end
    end
  end

endmodule
