// Left-row staging

module stm_left_staging (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pixel_valid,
  input  logic        pixel_last,
  input  logic [9:0]  pixel_index,
  input  logic [31:0] pixel_data,
  input  logic        row_store,
  input  logic [1:0]  row_slot,
  output logic        row_written,
  output logic [1:0]  written_slot,
  output logic [10:0] written_length,
  input  logic        issue_valid,
  output logic        issue_ready,
  input  logic [1:0]  issue_slot,
  input  logic [8:0]  issue_word,
  input  logic        issue_zero_low,
  input  logic        issue_zero_high,
  input  logic [7:0]  issue_group,
  input  logic        issue_half,
  input  logic        issue_last,
  output logic        feed_valid,
  input  logic        feed_ready,
  output logic [63:0] feed_data,
  output logic [7:0]  feed_group,
  output logic        feed_half,
  output logic        feed_last
);

  localparam int SLOTS = 4;
  localparam int FEED_DEPTH = 4;
  localparam int FEED_WIDTH = 74;

  logic        stage_valid;
  logic        stage_last;
  logic [9:0]  stage_index;
  logic [31:0] stage_data;
  logic        stage_store;
  logic        even_load;
  logic        even_clk;
  logic [31:0] even_data;

  logic        write_valid;
  logic        write_last;
  logic [1:0]  write_slot;
  logic [8:0]  write_word;
  logic [63:0] write_data;

  logic        issue_fire;
  logic [63:0] read_data [SLOTS];
  logic [63:0] capture [SLOTS];

  logic        read_valid;
  logic        read_zero_low;
  logic        read_zero_high;
  logic [1:0]  read_slot;
  logic [7:0]  read_group;
  logic        read_half;
  logic        read_last;
  logic        hold_valid;
  logic        hold_zero_low;
  logic        hold_zero_high;
  logic [1:0]  hold_slot;
  logic [7:0]  hold_group;
  logic        hold_half;
  logic        hold_last;
  logic [63:0] hold_word;

  logic [FEED_WIDTH-1:0] feed_entry [FEED_DEPTH];
  logic [FEED_WIDTH-1:0] feed_in;
  logic [FEED_WIDTH-1:0] feed_head;
  logic [FEED_DEPTH-1:0] entry_clk;
  logic [1:0]  feed_write_pointer;
  logic [1:0]  feed_read_pointer;
  logic [2:0]  feed_count;
  logic        feed_pop;
  logic [2:0]  feed_reserved;

  // Stage the left row stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_last <= pixel_last;
    stage_index <= pixel_index;
    stage_data <= pixel_data;
  end

  assign stage_store = stage_valid & row_store;

  // Keep the even pixel until its odd partner arrives
  assign even_load = stage_store & ~stage_index[0];

  stm_clock_gate u_even_gate (
    .clk(clk),
    .enable(even_load),
    .scan_en(scan_en),
    .gated_clk(even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_data <= stage_data;
  end

  // Write a word at each odd pixel and at the row's last pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stage_store & (stage_index[0] | stage_last);
    end
  end

  always_ff @(posedge clk) begin
    write_last <= stage_last;
    write_slot <= row_slot;
    write_word <= stage_index[9:1];
    write_data <= stage_index[0] ? {stage_data, even_data} : {32'd0, stage_data};
    written_length <= 11'(stage_index) + 11'd1;
  end

  assign row_written = write_valid & write_last;
  assign written_slot = write_slot;

  // Reserve a feed entry for every read in flight
  assign feed_reserved = feed_count + {2'd0, read_valid} + {2'd0, hold_valid};
  assign issue_ready = feed_reserved < 3'(FEED_DEPTH);
  assign issue_fire = issue_valid & issue_ready;

  // Staging memories, never written and read in the same cycle
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic select_write;
    logic select_read;

    assign select_write = write_valid & (write_slot == 2'(slot));
    assign select_read = issue_fire & (issue_slot == 2'(slot));

    stm_sram_512x64 u_staging (
      .clk(clk),
      .enable(select_write | select_read),
      .write(select_write),
      .address(select_write ? write_word : issue_word),
      .write_data(write_data),
      .read_data(read_data[slot])
    );

    // Capture every output bit beside the macro
    always_ff @(posedge clk) begin
      capture[slot] <= read_data[slot];
    end
  end

  // Follow each read through the memory and its capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      read_valid <= issue_fire;
      hold_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= issue_slot;
    read_zero_low <= issue_zero_low;
    read_zero_high <= issue_zero_high;
    read_group <= issue_group;
    read_half <= issue_half;
    read_last <= issue_last;
    hold_slot <= read_slot;
    hold_zero_low <= read_zero_low;
    hold_zero_high <= read_zero_high;
    hold_group <= read_group;
    hold_half <= read_half;
    hold_last <= read_last;
  end

  // Select the captured word and clear pixels beyond the row
  assign hold_word = capture[hold_slot];
  assign feed_in = {
    hold_last,
    hold_half,
    hold_group,
    hold_zero_high ? 32'd0 : hold_word[63:32],
    hold_zero_low ? 32'd0 : hold_word[31:0]
  };

  // Feed queue toward the lane links
  for (genvar entry = 0; entry < FEED_DEPTH; entry++) begin : g_entry
    stm_clock_gate u_entry_gate (
      .clk(clk),
      .enable(hold_valid & (feed_write_pointer == 2'(entry))),
      .scan_en(scan_en),
      .gated_clk(entry_clk[entry])
    );

    logic [FEED_WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[entry]) begin
      stored <= feed_in;
    end

    assign feed_entry[entry] = stored;
  end

  assign feed_pop = feed_valid & feed_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_write_pointer <= 2'd0;
      feed_read_pointer <= 2'd0;
      feed_count <= 3'd0;
    end else begin
      if (hold_valid) begin
        feed_write_pointer <= feed_write_pointer + 2'd1;
      end
      if (feed_pop) begin
        feed_read_pointer <= feed_read_pointer + 2'd1;
      end
      feed_count <= feed_count + {2'd0, hold_valid} - {2'd0, feed_pop};
    end
  end

  assign feed_head = feed_entry[feed_read_pointer];
  assign feed_valid = feed_count != 3'd0;
  assign feed_data = feed_head[63:0];
  assign feed_group = feed_head[71:64];
  assign feed_half = feed_head[72];
  assign feed_last = feed_head[73];

endmodule
