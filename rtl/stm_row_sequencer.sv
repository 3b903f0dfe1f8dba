// Row sequencer

module stm_row_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        left_valid,
  input  logic        left_first,
  input  logic        left_sof,
  input  logic        left_opened,
  input  logic [19:0] left_name,
  input  logic        right_valid,
  input  logic        right_first,
  input  logic        right_last,
  input  logic        right_sof,
  input  logic        right_opened,
  input  logic [9:0]  right_index,
  input  logic [31:0] right_data,
  input  logic [19:0] right_name,
  output logic        left_store,
  output logic [1:0]  left_slot,
  input  logic        row_written,
  input  logic [1:0]  written_slot,
  input  logic [10:0] written_length,
  output logic        issue_valid,
  input  logic        issue_ready,
  output logic [1:0]  issue_slot,
  output logic [8:0]  issue_word,
  output logic        issue_zero_low,
  output logic        issue_zero_high,
  output logic [7:0]  issue_group,
  output logic        issue_half,
  output logic        issue_last,
  output logic        write_valid,
  output logic [10:0] write_address,
  output logic [31:0] write_data,
  output logic        write_last,
  input  logic [9:0]  loaded_offset,
  input  logic [7:0]  loaded_t1,
  input  logic [7:0]  loaded_t2,
  output logic [9:0]  cfg_offset,
  output logic [7:0]  cfg_t1,
  output logic [7:0]  cfg_t2,
  output logic        line_push,
  output logic        line_overrun,
  output logic        line_first,
  input  logic        line_done,
  input  logic        line_sent,
  output logic        overrun_event,
  output logic        dropped_event
);

  import stm_pkg::*;

  localparam int QUEUE = 8;
  localparam int OWED_LIMIT = 8;
  localparam logic [8:0] LAST_WORD = 9'(ROW_PIXELS / 2 - 1);
  localparam logic [7:0] LAST_GROUP_BEAT = 8'(GROUP_BEATS - 1);

  // Order line names by frame, then by line, with frames compared modulo 256
  function automatic logic name_older(input logic [19:0] first, input logic [19:0] second);
    logic [7:0] frame_gap;
    frame_gap = second[19:12] - first[19:12];
    if (frame_gap == 8'd0) begin
      return first[11:0] < second[11:0];
    end
    return ~frame_gap[7];
  endfunction

  // Row queues, one entry per undecided row of each camera
  logic [19:0]      left_queue_name [QUEUE];
  logic [1:0]       left_queue_slot [QUEUE];
  logic [QUEUE-1:0] left_queue_valid;
  logic [QUEUE-1:0] left_queue_stored;
  logic [QUEUE-1:0] left_queue_complete;
  logic [QUEUE-1:0] left_queue_paired;
  logic [2:0]       left_head;
  logic [2:0]       left_tail;

  logic [19:0]      right_queue_name [QUEUE];
  logic [QUEUE-1:0] right_queue_half;
  logic [QUEUE-1:0] right_queue_valid;
  logic [QUEUE-1:0] right_queue_stored;
  logic [QUEUE-1:0] right_queue_complete;
  logic [QUEUE-1:0] right_queue_paired;
  logic [2:0]       right_head;
  logic [2:0]       right_tail;

  // Storage
  logic [3:0]       slot_busy;
  logic [10:0]      slot_length [4];
  logic [1:0]       half_busy;
  logic [1:0]       left_count;
  logic             right_count;
  logic             right_store;
  logic             right_half;

  // Right-row write stage
  logic             stage_valid;
  logic             stage_last;
  logic [9:0]       stage_index;
  logic [31:0]      stage_data;

  // Line order and owed lines
  logic             decided_valid;
  logic [19:0]      decided_name;
  logic [3:0]       owed;
  logic             dropping;
  logic             resume_open;
  logic             left_resumed;
  logic             right_resumed;

  // Search
  logic             feed_active;
  logic [1:0]       feed_slot;
  logic             feed_half;
  logic [10:0]      feed_length;
  logic [8:0]       feed_word;
  logic [7:0]       feed_group;
  logic [7:0]       feed_group_beat;
  logic             feed_end;
  logic [1:0]       flight_count;
  logic [1:0]       flight_half;
  logic             searched_valid;
  logic [7:0]       searched_frame;

  // Decision
  logic             left_start;
  logic             right_start;
  logic [19:0]      left_head_name;
  logic [19:0]      right_head_name;
  logic             left_head_valid;
  logic             right_head_valid;
  logic             left_head_stored;
  logic             right_head_stored;
  logic             left_head_complete;
  logic             right_head_complete;
  logic [1:0]       left_head_slot;
  logic             right_head_half;
  logic             heads_paired;
  logic             left_older;
  logic             right_older;
  logic             frame_change;
  logic             search_allowed;
  logic             decide;
  logic             decide_search;
  logic             pop_left;
  logic             pop_right;
  logic [19:0]      decide_name;

  // Row starts
  logic             left_stale;
  logic             right_stale;
  logic             left_partner;
  logic             right_partner;
  logic             left_accept;
  logic             right_accept;
  logic             left_drop;
  logic             right_drop;
  logic             left_new;
  logic             right_new;
  logic             dropping_next;
  logic             resume_open_next;
  logic             left_resumed_next;
  logic             right_resumed_next;
  logic [3:0]       owed_after_left;
  logic [QUEUE-1:0] left_hits;
  logic [QUEUE-1:0] right_hits;
  logic             names_equal;
  logic [QUEUE-1:0] left_holder;
  logic [QUEUE-1:0] right_holder;
  logic             left_holder_partnered;
  logic             right_holder_partnered;
  logic             left_slot_free;
  logic             right_half_free;
  logic             left_evict;
  logic             right_evict;
  logic             left_stores;
  logic             right_stores;

  // Name the queue heads
  assign left_head_valid = left_queue_valid[left_head];
  assign left_head_name = left_queue_name[left_head];
  assign left_head_stored = left_queue_stored[left_head];
  assign left_head_complete = left_queue_complete[left_head];
  assign left_head_slot = left_queue_slot[left_head];
  assign right_head_valid = right_queue_valid[right_head];
  assign right_head_name = right_queue_name[right_head];
  assign right_head_stored = right_queue_stored[right_head];
  assign right_head_complete = right_queue_complete[right_head];
  assign right_head_half = right_queue_half[right_head];

  // Decide the oldest line, one cycle later when a row starts
  assign left_start = left_valid & left_first;
  assign right_start = right_valid & right_first;
  assign heads_paired = left_head_valid & right_head_valid & (left_head_name == right_head_name);
  assign left_older = left_head_valid & (~right_head_valid | name_older(left_head_name, right_head_name));
  assign right_older = right_head_valid & (~left_head_valid | name_older(right_head_name, left_head_name));

  // Adopt a new configuration only at a frame's first search, with the lanes empty
  assign frame_change = ~searched_valid | (left_head_name[19:12] != searched_frame);
  assign search_allowed = ~feed_active & (~frame_change | (flight_count == 2'd0));

  always_comb begin
    decide = 1'b0;
    decide_search = 1'b0;
    pop_left = 1'b0;
    pop_right = 1'b0;
    decide_name = left_head_name;
    if (!left_start && !right_start) begin
      if (heads_paired) begin
        if (!left_head_stored || !right_head_stored) begin
          decide = 1'b1;
        end else if (left_head_complete && right_head_complete && search_allowed) begin
          decide = 1'b1;
          decide_search = 1'b1;
        end
        pop_left = decide;
        pop_right = decide;
      end else if (left_older) begin
        decide = right_head_valid | ~left_head_stored;
        pop_left = decide;
      end else if (right_older) begin
        decide = left_head_valid | ~right_head_stored;
        pop_right = decide;
        decide_name = right_head_name;
      end
    end
  end

  // Find each starting row's partner in the other camera's queue
  always_comb begin
    for (int entry = 0; entry < QUEUE; entry++) begin
      left_hits[entry] = right_queue_valid[entry] & (right_queue_name[entry] == left_name);
      right_hits[entry] = left_queue_valid[entry] & (left_queue_name[entry] == right_name);
    end
  end

  assign left_partner = |left_hits;
  assign right_partner = |right_hits;
  assign names_equal = left_name == right_name;

  // Ignore a row whose line has already been decided
  assign left_stale = decided_valid & ~name_older(decided_name, left_name);
  assign right_stale = decided_valid & ~name_older(decided_name, right_name);

  // Classify each starting row, the left one first
  always_comb begin
    dropping_next = dropping;
    resume_open_next = resume_open;
    left_resumed_next = left_resumed;
    right_resumed_next = right_resumed;
    left_accept = 1'b0;
    left_drop = 1'b0;
    right_accept = 1'b0;
    right_drop = 1'b0;
    left_new = 1'b0;
    right_new = 1'b0;

    // Left row
    if (left_start && !left_stale) begin
      left_new = ~left_partner;
      if (dropping_next && !left_resumed_next) begin
        if (left_sof && left_opened && !resume_open_next && owed < 4'(OWED_LIMIT)) begin
          resume_open_next = 1'b1;
          left_resumed_next = 1'b1;
          left_accept = 1'b1;
        end else if (left_sof && resume_open_next) begin
          left_resumed_next = 1'b1;
          left_accept = 1'b1;
        end else begin
          left_accept = left_partner;
        end
      end else if (left_new && owed >= 4'(OWED_LIMIT)) begin
        dropping_next = 1'b1;
        resume_open_next = 1'b0;
        left_resumed_next = 1'b0;
        right_resumed_next = 1'b0;
      end else begin
        left_accept = 1'b1;
      end
      left_drop = ~left_accept;
    end

    owed_after_left = owed + 4'(left_accept & left_new);

    // Right row, which pairs with a left row starting in the same cycle
    if (right_start && !right_stale) begin
      right_new = ~right_partner & ~(left_accept & names_equal);
      if (dropping_next && !right_resumed_next) begin
        if (right_sof && right_opened && !resume_open_next && owed_after_left < 4'(OWED_LIMIT)) begin
          resume_open_next = 1'b1;
          right_resumed_next = 1'b1;
          right_accept = 1'b1;
        end else if (right_sof && resume_open_next) begin
          right_resumed_next = 1'b1;
          right_accept = 1'b1;
        end else begin
          right_accept = ~right_new;
        end
      end else if (right_new && owed_after_left >= 4'(OWED_LIMIT)) begin
        dropping_next = 1'b1;
        resume_open_next = 1'b0;
        left_resumed_next = 1'b0;
        right_resumed_next = 1'b0;
      end else begin
        right_accept = 1'b1;
      end
      right_drop = ~right_accept;
    end

    // End the drop once both cameras have resumed
    if (left_resumed_next && right_resumed_next) begin
      dropping_next = 1'b0;
    end
  end

  // Find the row that holds the starting row's storage
  always_comb begin
    for (int entry = 0; entry < QUEUE; entry++) begin
      left_holder[entry] = left_queue_valid[entry] & left_queue_stored[entry] & (left_queue_slot[entry] == left_count);
      right_holder[entry] = right_queue_valid[entry] & right_queue_stored[entry] & (right_queue_half[entry] == right_count);
    end
  end

  // A holder whose partner row has not started gives up its storage
  assign left_holder_partnered = |(left_holder & (left_queue_paired | (right_hits & {QUEUE{right_start}})));
  assign right_holder_partnered = |(right_holder & (right_queue_paired | (left_hits & {QUEUE{left_start}})));

  assign left_slot_free = ~slot_busy[left_count];
  assign right_half_free = ~half_busy[right_count];
  assign left_evict = left_accept & ~left_slot_free & (|left_holder) & ~left_holder_partnered;
  assign right_evict = right_accept & ~right_half_free & (|right_holder) & ~right_holder_partnered;
  assign left_stores = left_accept & (left_slot_free | left_evict);
  assign right_stores = right_accept & (right_half_free | right_evict);

  // Left queue, each entry's name clocked only when it is written
  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_left_entry
    logic        entry_clk;
    logic [19:0] name;
    logic [1:0]  slot;

    stm_clock_gate u_gate (
      .clk(clk),
      .enable(left_accept & (left_tail == 3'(entry))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      name <= left_name;
      slot <= left_count;
    end

    assign left_queue_name[entry] = name;
    assign left_queue_slot[entry] = slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_queue_valid <= '0;
      left_queue_stored <= '0;
      left_queue_complete <= '0;
      left_queue_paired <= '0;
      left_head <= 3'd0;
      left_tail <= 3'd0;
    end else begin
      for (int entry = 0; entry < QUEUE; entry++) begin
        if (left_evict && left_holder[entry]) begin
          left_queue_stored[entry] <= 1'b0;
        end
        if (row_written && left_queue_stored[entry] && left_queue_slot[entry] == written_slot) begin
          left_queue_complete[entry] <= 1'b1;
        end
        if (right_accept && right_hits[entry]) begin
          left_queue_paired[entry] <= 1'b1;
        end
      end
      if (pop_left) begin
        left_queue_valid[left_head] <= 1'b0;
        left_head <= left_head + 3'd1;
      end
      if (left_accept) begin
        left_queue_valid[left_tail] <= 1'b1;
        left_queue_stored[left_tail] <= left_stores;
        left_queue_complete[left_tail] <= 1'b0;
        left_queue_paired[left_tail] <= left_partner | (right_accept & names_equal);
        left_tail <= left_tail + 3'd1;
      end
    end
  end

  // Right queue
  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_right_entry
    logic        entry_clk;
    logic [19:0] name;

    stm_clock_gate u_gate (
      .clk(clk),
      .enable(right_accept & (right_tail == 3'(entry))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      name <= right_name;
    end

    assign right_queue_name[entry] = name;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      right_queue_valid <= '0;
      right_queue_stored <= '0;
      right_queue_complete <= '0;
      right_queue_paired <= '0;
      right_queue_half <= '0;
      right_head <= 3'd0;
      right_tail <= 3'd0;
    end else begin
      for (int entry = 0; entry < QUEUE; entry++) begin
        if (right_evict && right_holder[entry]) begin
          right_queue_stored[entry] <= 1'b0;
        end
        if (write_valid && write_last && right_queue_stored[entry] && right_queue_half[entry] == right_half) begin
          right_queue_complete[entry] <= 1'b1;
        end
        if (left_accept && left_hits[entry]) begin
          right_queue_paired[entry] <= 1'b1;
        end
      end
      if (pop_right) begin
        right_queue_valid[right_head] <= 1'b0;
        right_head <= right_head + 3'd1;
      end
      if (right_accept) begin
        right_queue_valid[right_tail] <= 1'b1;
        right_queue_stored[right_tail] <= right_stores;
        right_queue_complete[right_tail] <= 1'b0;
        right_queue_paired[right_tail] <= right_partner | (left_accept & names_equal);
        right_queue_half[right_tail] <= right_count;
        right_tail <= right_tail + 3'd1;
      end
    end
  end

  // Track storage use, where an allocation wins over a release in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= 4'd0;
      half_busy <= 2'd0;
      left_count <= 2'd0;
      right_count <= 1'b0;
      left_store <= 1'b0;
      left_slot <= 2'd0;
      right_store <= 1'b0;
      right_half <= 1'b0;
    end else begin
      if (decide && !decide_search && pop_left && left_head_stored) begin
        slot_busy[left_head_slot] <= 1'b0;
      end
      if (feed_end) begin
        slot_busy[feed_slot] <= 1'b0;
      end
      if (decide && !decide_search && pop_right && right_head_stored) begin
        half_busy[right_head_half] <= 1'b0;
      end
      if (line_done) begin
        half_busy[flight_half[0]] <= 1'b0;
      end
      if (left_start) begin
        left_count <= left_count + 2'd1;
        left_store <= left_stores;
        left_slot <= left_count;
        if (left_stores) begin
          slot_busy[left_count] <= 1'b1;
        end
      end
      if (right_start) begin
        right_count <= ~right_count;
        right_store <= right_stores;
        right_half <= right_count;
        if (right_stores) begin
          half_busy[right_count] <= 1'b1;
        end
      end
    end
  end

  // Record each stored left row's length
  always_ff @(posedge clk) begin
    if (row_written) begin
      slot_length[written_slot] <= written_length;
    end
  end

  // Stage right pixels toward the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= right_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_last <= right_last;
    stage_index <= right_index;
    stage_data <= right_data;
  end

  assign write_valid = stage_valid & right_store;
  assign write_address = {right_half, stage_index};
  assign write_data = stage_data;
  assign write_last = stage_last;

  // Line order, owed lines and drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_valid <= 1'b0;
      decided_name <= 20'd0;
      owed <= 4'd0;
      dropping <= 1'b0;
      resume_open <= 1'b0;
      left_resumed <= 1'b0;
      right_resumed <= 1'b0;
      line_push <= 1'b0;
      line_overrun <= 1'b0;
      line_first <= 1'b0;
      overrun_event <= 1'b0;
      dropped_event <= 1'b0;
    end else begin
      if (decide) begin
        decided_valid <= 1'b1;
        decided_name <= decide_name;
      end
      owed <= owed_after_left + 4'(right_accept & right_new) - 4'(line_sent);
      dropping <= dropping_next;
      resume_open <= resume_open_next;
      left_resumed <= left_resumed_next;
      right_resumed <= right_resumed_next;
      line_push <= decide;
      line_overrun <= ~decide_search;
      line_first <= decide_name[11:0] == 12'd0;
      overrun_event <= decide & ~decide_search;
      dropped_event <= left_drop | right_drop;
    end
  end

  // Feed the searched line's groups to the lanes in turn
  assign issue_valid = feed_active;
  assign issue_slot = feed_slot;
  assign issue_word = feed_word;
  assign issue_group = feed_group;
  assign issue_half = feed_half;
  assign issue_last = (feed_group_beat == LAST_GROUP_BEAT) | (feed_word == LAST_WORD);
  assign issue_zero_low = {1'b0, feed_word, 1'b0} >= feed_length;
  assign issue_zero_high = {1'b0, feed_word, 1'b1} >= feed_length;
  assign feed_end = feed_active & issue_ready & (feed_word == LAST_WORD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_active <= 1'b0;
      feed_slot <= 2'd0;
      feed_half <= 1'b0;
      feed_length <= 11'd0;
      feed_word <= 9'd0;
      feed_group <= 8'd0;
      feed_group_beat <= 8'd0;
      searched_valid <= 1'b0;
      searched_frame <= 8'd0;
      cfg_offset <= 10'd0;
      cfg_t1 <= 8'h04;
      cfg_t2 <= 8'h10;
    end else begin
      if (decide_search) begin
        feed_active <= 1'b1;
        feed_slot <= left_head_slot;
        feed_half <= right_head_half;
        feed_length <= slot_length[left_head_slot];
        feed_word <= 9'd0;
        feed_group <= 8'd0;
        feed_group_beat <= 8'd0;
        searched_valid <= 1'b1;
        searched_frame <= left_head_name[19:12];
        if (frame_change) begin
          cfg_offset <= loaded_offset;
          cfg_t1 <= loaded_t1;
          cfg_t2 <= loaded_t2;
        end
      end else if (feed_active && issue_ready) begin
        feed_word <= feed_word + 9'd1;
        if (issue_last) begin
          feed_group <= feed_group + 8'd1;
          feed_group_beat <= 8'd0;
        end else begin
          feed_group_beat <= feed_group_beat + 8'd1;
        end
        if (feed_end) begin
          feed_active <= 1'b0;
        end
      end
    end
  end

  // Right halves of the searched lines still in the lanes, oldest first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_count <= 2'd0;
      flight_half <= 2'd0;
    end else begin
      if (line_done) begin
        flight_half[0] <= flight_half[1];
      end
      if (decide_search) begin
        if (flight_count == 2'd0 || (flight_count == 2'd1 && line_done)) begin
          flight_half[0] <= right_head_half;
        end else begin
          flight_half[1] <= right_head_half;
        end
      end
      flight_count <= flight_count + 2'(decide_search) - 2'(line_done);
    end
  end

endmodule
