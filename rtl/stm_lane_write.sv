// Lane right-row write

module stm_lane_write (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            accept,
  input  logic [10:0]     address,
  input  logic [31:0]     data,
  input  logic            last,

  output logic            write_request,
  output logic [7:0]      write_address,
  output logic [3:0][63:0] write_data,

  output logic [1:0][9:0] row_final,
  output logic [1:0]      row_present
);

  logic [7:0][31:0] pixel;

  // Assemble the eight pixels of a block
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        slot_enable;
    logic        slot_clk;
    logic [31:0] slot_pixel;

    assign slot_enable = accept && address[2:0] == 3'(slot);

    stm_clock_gate u_gate (
      .clk(clk),
      .enable(slot_enable),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_pixel <= data;
    end

    assign pixel[slot] = slot_pixel;
  end

  // Pair the pixels of each bank word
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign write_data[bank] = {pixel[2 * bank + 1], pixel[2 * bank]};
  end

  // Write a full block, or the partial block that ends a row, in the next cycle.
  // Slots past the row's end keep older pixels, which the row length masks off.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
    end else begin
      write_request <= accept && (address[2:0] == 3'd7 || last);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_address <= {address[10], address[9:3]};
    end
  end

  // Record the last pixel index of each half
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic row_end;

    assign row_end = accept && last && address[10] == 1'(half);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_present[half] <= 1'b0;
        row_final[half] <= 10'd0;
      end else if (row_end) begin
        row_present[half] <= 1'b1;
        row_final[half] <= address[9:0];
      end
    end
  end

endmodule
