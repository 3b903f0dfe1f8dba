// Lane result queue

module stm_result_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last,
  input  logic        out_pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  logic                    even_valid;
  logic [31:0]             even_data;
  logic                    even_clk;
  logic                    accept;
  logic                    even_take;
  logic                    pair_write;
  logic [64:0]             entry [DEPTH];
  logic [DEPTH-1:0]        entry_clk;
  logic [64:0]             head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    full;

  // Take a result unless a completed pair would find the queue full
  assign full = count == COUNT_BITS'(DEPTH);
  assign in_ready = ~(even_valid & full);
  assign accept = in_valid & in_ready;
  assign even_take = accept & ~even_valid;
  assign pair_write = accept & even_valid;

  // Hold the even result of each pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_valid <= 1'b0;
    end else if (accept) begin
      even_valid <= ~even_valid;
    end
  end

  stm_clock_gate u_even_gate (
    .clk(clk),
    .enable(even_take),
    .scan_en(scan_en),
    .gated_clk(even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_data <= in_data;
  end

  // Store completed pairs, the even result in the low half
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    stm_clock_gate u_entry_gate (
      .clk(clk),
      .enable(pair_write & (write_pointer == POINTER_BITS'(index))),
      .scan_en(scan_en),
      .gated_clk(entry_clk[index])
    );

    logic [64:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= {in_last, in_data, even_data};
    end

    assign entry[index] = stored;
  end

  // Pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (pair_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (out_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(pair_write) - COUNT_BITS'(out_pop);
    end
  end

  // Present the oldest pair, which shows on the cycle after its write
  assign head = entry[read_pointer];
  assign out_valid = count != '0;
  assign out_data = head[63:0];
  assign out_last = head[64];

endmodule
