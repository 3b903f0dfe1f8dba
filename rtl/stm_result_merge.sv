// In-order result merge

module stm_result_merge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      result_valid,
  output logic [3:0]      result_ready,
  input  logic [3:0][31:0] result_data,
  input  logic [3:0]      result_last,
  input  logic            line_push,
  input  logic            line_overrun,
  input  logic            line_first,
  output logic            line_done,
  output logic            line_sent,
  output logic [63:0]     m_axis_tdata,
  output logic            m_axis_tvalid,
  output logic            m_axis_tlast,
  output logic            m_axis_tuser,
  input  logic            m_axis_tready
);

  import stm_pkg::*;

  localparam int LINE_DEPTH = 8;
  localparam int PAIR_DEPTH = 8;
  localparam logic [8:0] LAST_BEAT = 9'(ROW_PIXELS / 2 - 1);

  logic [1:0]       line_entry [LINE_DEPTH];
  logic [2:0]       line_write_pointer;
  logic [2:0]       line_read_pointer;
  logic [3:0]       line_count;
  logic             line_valid;
  logic             head_overrun;
  logic             head_first;

  logic [3:0]       pair_valid;
  logic [3:0][63:0] pair_data;
  logic [3:0]       pair_last;
  logic [3:0]       pair_pop;

  logic [8:0]       beat;
  logic [1:0]       lane;
  logic             beat_ready;
  logic             out_load;
  logic             take;
  logic             line_end;
  logic             data_clk;
  logic [63:0]      beat_data;

  // Queue the decided lines in order
  always_ff @(posedge clk) begin
    if (line_push) begin
      line_entry[line_write_pointer] <= {line_first, line_overrun};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_write_pointer <= 3'd0;
      line_read_pointer <= 3'd0;
      line_count <= 4'd0;
    end else begin
      if (line_push) begin
        line_write_pointer <= line_write_pointer + 3'd1;
      end
      if (line_end) begin
        line_read_pointer <= line_read_pointer + 3'd1;
      end
      line_count <= line_count + {3'd0, line_push} - {3'd0, line_end};
    end
  end

  assign line_valid = line_count != 4'd0;
  assign head_overrun = line_entry[line_read_pointer][0];
  assign head_first = line_entry[line_read_pointer][1];

  // Pair each lane's results
  for (genvar index = 0; index < LANES; index++) begin : g_lane
    stm_result_fifo #(
      .DEPTH(PAIR_DEPTH)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(result_valid[index]),
      .in_ready(result_ready[index]),
      .in_data(result_data[index]),
      .in_last(result_last[index]),
      .out_valid(pair_valid[index]),
      .out_data(pair_data[index]),
      .out_last(pair_last[index]),
      .out_pop(pair_pop[index])
    );

    assign pair_pop[index] = take & ~head_overrun & (lane == 2'(index));
  end

  // Take the next beat from the line's lane in turn, or make an overrun beat
  assign beat_ready = line_valid & (head_overrun | pair_valid[lane]);
  assign out_load = ~m_axis_tvalid | m_axis_tready;
  assign take = out_load & beat_ready;
  assign line_end = take & (beat == LAST_BEAT);
  assign beat_data = head_overrun ? {OVERRUN_RESULT, OVERRUN_RESULT} : pair_data[lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 9'd0;
      lane <= 2'd0;
      line_done <= 1'b0;
      line_sent <= 1'b0;
    end else begin
      line_done <= line_end & ~head_overrun;
      line_sent <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
      if (line_end) begin
        beat <= 9'd0;
        lane <= 2'd0;
      end else if (take) begin
        beat <= beat + 9'd1;
        if (!head_overrun && pair_last[lane]) begin
          lane <= lane + 2'd1;
        end
      end
    end
  end

  // Output register at the east edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else if (out_load) begin
      m_axis_tvalid <= beat_ready;
      m_axis_tlast <= beat == LAST_BEAT;
      m_axis_tuser <= beat_ready & head_first & (beat == 9'd0);
    end
  end

  stm_clock_gate u_data_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= 64'd0;
    end else begin
      m_axis_tdata <= beat_data;
    end
  end

endmodule
