// Camera input

module stm_camera_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        cam_valid,
  input  logic        cam_sol,
  input  logic        cam_sof,
  input  logic [31:0] cam_data,
  input  logic        other_frame_event,
  input  logic [7:0]  other_frame,
  input  logic        other_opened,
  output logic        frame_event,
  output logic [7:0]  frame,
  output logic        opened,
  output logic        pixel_valid,
  output logic        pixel_first,
  output logic        pixel_last,
  output logic        pixel_sof,
  output logic        pixel_opened,
  output logic [9:0]  pixel_index,
  output logic [31:0] pixel_data,
  output logic [19:0] pixel_name,
  output logic        short_row,
  output logic        long_row
);

  import stm_pkg::*;

  // Frame pairing window, three line periods
  localparam logic [11:0] PAIR_WINDOW = 12'(3 * LINE_CYCLES);

  logic        input_valid;
  logic        input_sol;
  logic        input_sof;
  logic [31:0] input_data;

  logic        row_active;
  logic [10:0] row_count;
  logic        long_seen;
  logic [11:0] line;

  logic        arrive;
  logic        row_start;
  logic        row_extend;
  logic        row_overflow;
  logic        pixel_take;
  logic [9:0]  take_index;
  logic [11:0] next_line;

  logic [11:0] other_age;
  logic        other_seen;
  logic        other_recent;
  logic        frame_join;
  logic [7:0]  frame_gap;
  logic        other_later;
  logic [7:0]  latest_frame;
  logic [7:0]  next_frame;

  logic        pending_valid;
  logic        pending_first;
  logic        pending_sof;
  logic        pending_opened;
  logic [9:0]  pending_index;
  logic [31:0] pending_data;
  logic [19:0] pending_name;
  logic        pending_full_row;
  logic        emit;

  // Register the camera port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_sol <= 1'b0;
      input_sof <= 1'b0;
    end else begin
      input_valid <= cam_valid;
      input_sol <= cam_sol;
      input_sof <= cam_sof;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= cam_data;
  end

  // Classify the arriving pixel
  assign arrive = enable & input_valid;
  assign row_start = arrive & (input_sof | (input_sol & row_active));
  assign row_extend = arrive & ~row_start & row_active & (row_count != 11'(ROW_PIXELS));
  assign row_overflow = arrive & ~row_start & row_active & (row_count == 11'(ROW_PIXELS));
  assign pixel_take = row_start | row_extend;
  assign take_index = row_start ? 10'd0 : row_count[9:0];
  assign next_line = input_sof ? 12'd0 : line + 12'd1;

  // Track rows and lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row_count <= 11'd0;
      long_seen <= 1'b0;
      line <= 12'd0;
      short_row <= 1'b0;
      long_row <= 1'b0;
    end else begin
      short_row <= row_start & row_active & (row_count != 11'(ROW_PIXELS));
      long_row <= row_overflow & ~long_seen;
      if (!enable) begin
        row_active <= 1'b0;
      end else if (row_start) begin
        row_active <= 1'b1;
        row_count <= 11'd1;
        long_seen <= 1'b0;
        line <= next_line;
      end else begin
        if (row_extend) begin
          row_count <= row_count + 11'd1;
        end
        if (row_overflow) begin
          long_seen <= 1'b1;
        end
      end
    end
  end

  // Age of the other camera's last frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      other_age <= 12'hfff;
      other_seen <= 1'b0;
    end else if (other_frame_event) begin
      other_age <= 12'd2;
      other_seen <= 1'b1;
    end else if (other_age != 12'hfff) begin
      other_age <= other_age + 12'd1;
    end
  end

  // Join the other camera's new frame, or open the next one
  assign other_recent = other_frame_event | (other_seen & (other_age <= PAIR_WINDOW));
  assign frame_join = other_opened & other_recent & (frame != other_frame);
  assign frame_gap = other_frame - frame;
  assign other_later = (frame_gap != 8'd0) & ~frame_gap[7];
  assign latest_frame = other_later ? other_frame : frame;
  assign next_frame = frame_join ? other_frame : latest_frame + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_event <= 1'b0;
      frame <= 8'd0;
      opened <= 1'b0;
    end else begin
      frame_event <= row_start & input_sof;
      if (row_start && input_sof) begin
        frame <= next_frame;
        opened <= ~frame_join;
      end
    end
  end

  // Hold each pixel until the next one shows whether it ended its row
  assign pending_full_row = pending_index == 10'(ROW_PIXELS - 1);
  assign emit = pending_valid & (pending_full_row | pixel_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (pixel_take) begin
      pending_valid <= 1'b1;
    end else if (emit) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_take) begin
      pending_first <= row_start;
      pending_index <= take_index;
      pending_data <= input_data;
    end
    if (row_start) begin
      pending_sof <= input_sof;
      pending_opened <= input_sof & ~frame_join;
      pending_name <= {input_sof ? next_frame : frame, next_line};
    end
  end

  // Row stream output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= emit;
    end
  end

  // Load the fields every cycle, since pixel_valid qualifies them
  always_ff @(posedge clk) begin
    pixel_first <= pending_first;
    pixel_last <= pending_full_row | row_start;
    pixel_sof <= pending_sof;
    pixel_opened <= pending_opened;
    pixel_index <= pending_index;
    pixel_data <= pending_data;
    pixel_name <= pending_name;
  end

endmodule
