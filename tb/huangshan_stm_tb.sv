// Matcher top-level testbench

module huangshan_stm_tb;

  // Line and stream geometry
  localparam int ROW = 1024;
  localparam int BEATS = 512;
  localparam int LINE_CYCLES = 1152;
  localparam int OWED_LIMIT = 8;
  localparam logic [63:0] OVERRUN_BEAT = 64'h4000_0000_4000_0000;

  // Time the right camera's pause and the stream hold in the run of rows without storage
  localparam int UNSTORED_PAUSE = 8000;
  localparam int UNSTORED_STALL_START = 4260;
  localparam int UNSTORED_STALL_END = 15530;

  // Case table sizes
  localparam int MAX_CASE_ROWS = 64;
  localparam int MAX_CASE_LINES = 64;
  localparam int MAX_SETS = 8;
  localparam int TABLE_FIELDS = 8;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_PLL_CFG = 8'h02;
  localparam logic [7:0] ADDR_WINDOW = 8'h03;
  localparam logic [7:0] ADDR_GRADE = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h06;
  localparam logic [31:0] ID_VALUE = 32'h5354_4D31;
  localparam logic [31:0] GRADE_RESET = 32'h0000_1004;

  // Status bits
  localparam int LOCK = 0;
  localparam int READY = 1;
  localparam int SHORT_ROW_L = 2;
  localparam int LONG_ROW_L = 3;
  localparam int SHORT_ROW_R = 4;
  localparam int LONG_ROW_R = 5;
  localparam int OVERRUN = 6;
  localparam int DROPPED = 7;
  localparam int CFG_REJECTED = 8;
  localparam logic [31:0] STICKY_MASK = 32'h0000_01FC;

  // Case sets written by the case generator
  localparam int SET_DEFAULT = 0;
  localparam int SET_FAR = 1;
  localparam int SET_WORKLOAD = 2;
  localparam int SET_NEAR_WIDE = 3;
  localparam int SET_NEAR_EVEN = 4;
  localparam int SET_SHORT_LEFT = 5;
  localparam int SET_SHORT_RIGHT = 6;
  localparam int SET_NEAR_DEFAULT = 7;

  // Line kinds and states
  localparam int MUST_SEARCH = 0;
  localparam int MAY_OVERRUN = 1;
  localparam int MUST_OVERRUN = 2;
  localparam int PLANNED = 0;
  localparam int OPEN = 1;
  localparam int DROPPED_LINE = 2;
  localparam int IGNORED = 3;
  localparam int FLUSHED = 4;
  localparam int DONE = 5;
  localparam int MAX_LINES = 4096;

  // Ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Clocks and ports
  real ref_period_ns = 34.7223;
  logic ref_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = 4'b0;
  wire [3:0] scan_out;
  wire clk_core_out;

  logic cam_l_valid = 1'b0;
  logic cam_l_sol = 1'b0;
  logic cam_l_sof = 1'b0;
  logic [31:0] cam_l_data = 32'b0;
  logic cam_r_valid = 1'b0;
  logic cam_r_sol = 1'b0;
  logic cam_r_sof = 1'b0;
  logic [31:0] cam_r_data = 32'b0;

  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  logic m_axis_tready = 1'b1;

  logic reg_req = 1'b0;
  logic reg_wr = 1'b0;
  logic [7:0] reg_addr = 8'b0;
  logic [31:0] reg_wdata = 32'b0;
  wire reg_ack;
  wire [31:0] reg_rdata;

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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Generate the clocks
  // Sign-off passes the period of its level's first clock: the reference clock in the top's runs,
  // the core clock in the lane's (+clock=core), which the PLL makes from a reference four times slower.
  initial begin
    real given_period_ns;
    if ($value$plusargs("period_ns=%f", given_period_ns)) begin
      ref_period_ns = $test$plusargs("clock=core") ? 4.0 * given_period_ns : given_period_ns;
    end
    forever begin
      #(ref_period_ns / 2.0) ref_clk = 1'b1;
      #(ref_period_ns / 2.0) ref_clk = 1'b0;
    end
  end

  always #10.0 ctrl_clk = ~ctrl_clk;
  always #20.0 scan_clk = ~scan_clk;

  // Case tables

  logic [31:0] case_table [0:2 + MAX_CASE_LINES * TABLE_FIELDS - 1];
  logic [31:0] left_words [0:MAX_CASE_ROWS * ROW - 1];
  logic [31:0] right_words [0:MAX_CASE_ROWS * ROW - 1];
  logic [31:0] expected_words [0:MAX_CASE_LINES * ROW - 1];
  int case_lines = 0;
  int case_rows = 0;
  int set_size [MAX_SETS];
  int set_member [MAX_SETS][MAX_CASE_LINES];
  int set_turn [MAX_SETS];

  function automatic int case_field(int entry, int field);
    return int'(case_table[2 + entry * TABLE_FIELDS + field]);
  endfunction

  function automatic int case_set(int entry);
    return case_field(entry, 0);
  endfunction

  function automatic int case_left_row(int entry);
    return case_field(entry, 1);
  endfunction

  function automatic int case_right_row(int entry);
    return case_field(entry, 2);
  endfunction

  function automatic int set_offset(int set);
    return case_field(set_member[set][0], 5);
  endfunction

  function automatic int set_t1(int set);
    return case_field(set_member[set][0], 6);
  endfunction

  function automatic int set_t2(int set);
    return case_field(set_member[set][0], 7);
  endfunction

  function automatic logic [31:0] set_grade_word(int set);
    return {16'b0, set_t2(set)[7:0], set_t1(set)[7:0]};
  endfunction

  // Load the cases
  task automatic load_cases();
    $readmemh("tests/cases/lines.hex", case_table);
    $readmemh("tests/cases/left.hex", left_words);
    $readmemh("tests/cases/right.hex", right_words);
    $readmemh("tests/cases/expected.hex", expected_words);
    case_lines = int'(case_table[0]);
    case_rows = int'(case_table[1]);
    if (case_lines < 1 || case_lines > MAX_CASE_LINES || case_rows < 1 || case_rows > MAX_CASE_ROWS)
      fail($sformatf("case tables unreadable: %0d lines, %0d rows", case_lines, case_rows));
    for (int set = 0; set < MAX_SETS; set++) begin
      set_size[set] = 0;
      set_turn[set] = 0;
    end
    for (int entry = 0; entry < case_lines; entry++) begin
      int set = case_set(entry);
      if (set < 0 || set >= MAX_SETS)
        fail($sformatf("case line %0d has set %0d", entry, set));
      else begin
        set_member[set][set_size[set]] = entry;
        set_size[set]++;
      end
    end
    for (int set = 0; set < MAX_SETS; set++)
      if (set_size[set] == 0)
        fail($sformatf("case set %0d is empty", set));
    $display("[bench] loaded %0d case lines over %0d rows", case_lines, case_rows);
  endtask

  // Take the next line of a set in turn
  function automatic int pick_case(int set);
    int entry = set_member[set][set_turn[set] % set_size[set]];
    set_turn[set]++;
    return entry;
  endfunction

  // Reporting

  int errors = 0;
  int printed_errors = 0;
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;

  function automatic void fail(string message);
    errors++;
    if (printed_errors < 60) begin
      $display("BENCH FAIL [%0.1f ns] %s", $realtime, message);
      printed_errors++;
    end
    if (errors >= 2000) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // Draw a number from the bench's own generator
  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_below(int limit);
    int unsigned bound = limit;
    return int'(draw() % bound);
  endfunction

  // Line records and camera rows

  typedef struct {
    longint start;
    int line;
    int source;
    int pixels;
    int span;
    bit sof;
    bit sol;
  } row_job_t;

  int line_case [MAX_LINES];
  int line_kind [MAX_LINES];
  int line_state [MAX_LINES];
  bit line_first [MAX_LINES];
  int line_frame [MAX_LINES];
  int line_number [MAX_LINES];
  int line_rows [MAX_LINES];
  int lines_planned = 0;
  int frames_planned = 0;

  row_job_t camera_queue [2][$];
  bit camera_active [2];
  row_job_t camera_job [2];
  int camera_index [2];
  int camera_cycles_left [2];
  longint camera_free [2];
  bit camera_armed [2];
  bit camera_waiting_sof [2];
  bit idle_noise = 1'b0;
  bit sof_alone = 1'b0;

  int expect_queue [$];
  int owed = 0;
  bit dropping = 1'b0;
  longint owed_changed = 0;
  int lines_dropped = 0;

  // Add a line record
  function automatic int new_line(int entry, int kind, bit first, int frame, int number);
    int line = lines_planned;
    if (line >= MAX_LINES) begin
      fail("bench: too many lines planned");
      return 0;
    end
    line_case[line] = entry;
    line_kind[line] = kind;
    line_state[line] = PLANNED;
    line_first[line] = first;
    line_frame[line] = frame;
    line_number[line] = number;
    line_rows[line] = 0;
    lines_planned++;
    return line;
  endfunction

  // Queue a row on a camera
  function automatic void queue_row(int camera, longint start, int line, int source,
                                    int pixels, bit sof, bit sol, int span);
    row_job_t job;
    job.start = start;
    job.line = line;
    job.source = source;
    job.pixels = pixels;
    job.span = span < pixels ? pixels : span;
    job.sof = sof;
    job.sol = sol | sof;
    camera_queue[camera].push_back(job);
    if (start + LINE_CYCLES > camera_free[camera])
      camera_free[camera] = start + LINE_CYCLES;
  endfunction

  // Find the start of a frame that both cameras can meet
  function automatic longint frame_start(int right_delay, int margin);
    longint start = cycle + margin;
    if (camera_free[0] > start)
      start = camera_free[0];
    if (camera_free[1] - right_delay > start)
      start = camera_free[1] - right_delay;
    if (start + right_delay < cycle + margin)
      start = cycle + margin - right_delay;
    return start;
  endfunction

  // Plan a frame of full rows
  function automatic longint plan_frame(int set, int height, int right_delay, int kind, int span,
                                        int margin);
    longint start = frame_start(right_delay, margin);
    int frame = frames_planned;
    frames_planned++;
    check_set_registers(set);
    for (int number = 0; number < height; number++) begin
      int entry = pick_case(set);
      int line = new_line(entry, kind, number == 0, frame, number);
      longint left_start = start + longint'(number) * LINE_CYCLES;
      queue_row(0, left_start, line, case_left_row(entry), ROW, number == 0, 1'b1, span);
      queue_row(1, left_start + right_delay, line, case_right_row(entry), ROW, number == 0, 1'b1,
                span);
    end
    $display("[bench] frame %0d planned: set %0d, %0d lines from cycle %0d, right row %0d cycles after left",
             frame, set, height, start, right_delay);
    return start;
  endfunction

  // Drop the rows that the cameras have not sent yet
  function automatic void cancel_rows();
    for (int camera = 0; camera < 2; camera++) begin
      camera_queue[camera].delete();
      camera_active[camera] = 1'b0;
      camera_free[camera] = cycle;
    end
  endfunction

  // Register shadow and status expectation

  logic [31:0] shadow_control = 32'b0;
  logic [31:0] shadow_pll_cfg = 32'b0;
  logic [31:0] shadow_window = 32'b0;
  logic [31:0] shadow_grade = GRADE_RESET;
  logic [31:0] expect_sticky = 32'b0;
  int expect_count = 0;
  int overruns_seen = 0;

  function automatic void check_set_registers(int set);
    if (shadow_window != 32'(set_offset(set)) || shadow_grade != set_grade_word(set))
      fail($sformatf("bench: set %0d planned while WINDOW %0d, GRADE %h", set, shadow_window,
                     shadow_grade));
  endfunction

  function automatic void shadow_reset();
    shadow_control = 32'b0;
    shadow_pll_cfg = 32'b0;
    shadow_window = 32'b0;
    shadow_grade = GRADE_RESET;
    expect_sticky = 32'b0;
    expect_count = 0;
  endfunction

  // Cameras, ready and the result monitor

  longint cycle = 0;
  realtime core_edge_time = 0.0;
  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  longint relax_until = 0;

  bit seen_valid = 1'b0;
  logic [63:0] seen_data = 64'b0;
  bit seen_last = 1'b0;
  bit seen_user = 1'b0;
  bit driven_ready = 1'b1;
  bit stability_on = 1'b0;
  bit core_held = 1'b0;

  int monitor_beat = 0;
  int monitor_line = -1;
  bit monitor_overrun = 1'b0;
  longint monitor_first_cycle = 0;
  bit monitor_stalled = 1'b0;
  int monitor_line_errors = 0;
  int lines_checked = 0;
  int lines_searched = 0;
  int lines_overrun = 0;
  int unexpected_lines = 0;
  bit rate_on = 1'b0;
  int rate_lines = 0;
  longint rate_min_cycles = 0;
  longint rate_sum_cycles = 0;

  always begin : core_domain
    @(posedge clk_core_out);
    core_edge_time = $realtime;
    #1.0;
    cycle++;
    monitor_step();
    drive_ready();
    for (int camera = 0; camera < 2; camera++)
      camera_step(camera);
  end

  // Open a line when its first row is taken
  function automatic void open_line(int line);
    if (dropping && line_first[line] && owed < OWED_LIMIT) begin
      if (cycle - owed_changed < 32)
        fail($sformatf("bench: frame %0d starts %0d cycles after the owed count fell", line_frame[line],
                       cycle - owed_changed));
      dropping = 1'b0;
      $display("[bench] cycle %0d: resuming with frame %0d", cycle, line_frame[line]);
    end
    if (!dropping && owed >= OWED_LIMIT) begin
      dropping = 1'b1;
      expect_sticky[DROPPED] = 1'b1;
      $display("[bench] cycle %0d: %0d lines owed, dropping from frame %0d line %0d", cycle, owed,
               line_frame[line], line_number[line]);
    end
    if (dropping) begin
      line_state[line] = DROPPED_LINE;
      lines_dropped++;
      return;
    end
    if (line_kind[line] == MUST_SEARCH && cycle < relax_until)
      line_kind[line] = MAY_OVERRUN;
    line_state[line] = OPEN;
    owed++;
    owed_changed = cycle;
    queue_in_order(line);
  endfunction

  // Expect a line in order of frame and line number, since a camera's row may open its line
  // before the other camera has finished the lines of an earlier frame
  function automatic void queue_in_order(int line);
    int place = expect_queue.size();
    while (place > 0 && (line_frame[expect_queue[place - 1]] > line_frame[line]
                         || (line_frame[expect_queue[place - 1]] == line_frame[line]
                             && line_number[expect_queue[place - 1]] > line_number[line])))
      place--;
    expect_queue.insert(place, line);
  endfunction

  // Decide whether the block takes a row
  function automatic void row_start(int camera, row_job_t job);
    bit taken;
    if (!job.sol)
      return;
    if (job.sof && camera_armed[camera])
      camera_waiting_sof[camera] = 1'b0;
    taken = camera_armed[camera] && !camera_waiting_sof[camera] && !core_held;
    if (job.line < 0)
      return;
    line_rows[job.line]++;
    if (!taken) begin
      if (line_state[job.line] == OPEN || line_state[job.line] == DROPPED_LINE)
        fail($sformatf("bench: frame %0d line %0d has one row taken and one ignored",
                       line_frame[job.line], line_number[job.line]));
      else if (line_state[job.line] == PLANNED)
        line_state[job.line] = IGNORED;
      return;
    end
    case (line_state[job.line])
      PLANNED: open_line(job.line);
      IGNORED:
        fail($sformatf("bench: frame %0d line %0d has one row ignored and one taken",
                       line_frame[job.line], line_number[job.line]));
      default: ;
    endcase
  endfunction

  // Drive one camera for a cycle
  function automatic void camera_step(int camera);
    logic valid;
    logic sol;
    logic sof;
    logic [31:0] data;
    valid = 1'b0;
    sol = idle_noise ? draw_below(7) == 0 : 1'b0;
    sof = idle_noise ? draw_below(11) == 0 : 1'b0;
    data = idle_noise ? draw() : 32'b0;

    // Start a row
    if (!camera_active[camera] && camera_queue[camera].size() > 0
        && camera_queue[camera][0].start <= cycle) begin
      camera_job[camera] = camera_queue[camera].pop_front();
      camera_active[camera] = 1'b1;
      camera_index[camera] = 0;
      camera_cycles_left[camera] = camera_job[camera].span;
      row_start(camera, camera_job[camera]);
    end

    // Send a pixel unless this cycle is a gap
    if (camera_active[camera]) begin
      int remaining = camera_job[camera].pixels - camera_index[camera];
      bit gap = camera_index[camera] > 0 && camera_cycles_left[camera] > remaining
                && draw_below(camera_cycles_left[camera]) < camera_cycles_left[camera] - remaining;
      camera_cycles_left[camera]--;
      if (!gap) begin
        valid = 1'b1;
        sol = camera_index[camera] == 0 && camera_job[camera].sol && !(sof_alone && camera_job[camera].sof);
        sof = camera_index[camera] == 0 && camera_job[camera].sof;
        data = pixel_word(camera, camera_job[camera], camera_index[camera]);
        camera_index[camera]++;
        if (camera_index[camera] >= camera_job[camera].pixels)
          camera_active[camera] = 1'b0;
      end
    end
    drive_camera(camera, valid, sol, sof, data);
  endfunction

  // Read a pixel of a row, past the row's end from the next row
  function automatic logic [31:0] pixel_word(int camera, row_job_t job, int index);
    int row = job.source;
    if (index >= ROW) begin
      row = (row + 1) % case_rows;
      index = index % ROW;
    end
    if (row < 0)
      return 32'b0;
    return camera == 0 ? left_words[row * ROW + index] : right_words[row * ROW + index];
  endfunction

  function automatic void drive_camera(int camera, logic valid, logic sol, logic sof, logic [31:0] data);
    if (camera == 0) begin
      cam_l_valid = valid;
      cam_l_sol = sol;
      cam_l_sof = sof;
      cam_l_data = data;
    end else begin
      cam_r_valid = valid;
      cam_r_sol = sol;
      cam_r_sof = sof;
      cam_r_data = data;
    end
  endfunction

  // Start a row at once, between clock edges
  function automatic void camera_start_now(int camera, row_job_t job);
    camera_job[camera] = job;
    camera_active[camera] = 1'b1;
    camera_index[camera] = 1;
    camera_cycles_left[camera] = job.span - 1;
    row_start(camera, job);
    drive_camera(camera, 1'b1, job.sol && !(sof_alone && job.sof), job.sof, pixel_word(camera, job, 0));
    if (cycle + LINE_CYCLES > camera_free[camera])
      camera_free[camera] = cycle + LINE_CYCLES;
  endfunction

  // Drive m_axis_tready
  function automatic void drive_ready();
    bit ready;
    case (ready_mode)
      READY_RANDOM: ready = draw_below(100) < ready_percent;
      READY_LOW: ready = 1'b0;
      default: ready = 1'b1;
    endcase
    if (!ready)
      relax_lines();
    m_axis_tready = ready;
    driven_ready = ready;
  endfunction

  // Release the search guarantee while the stream is held up
  function automatic void relax_lines();
    relax_until = cycle + 6 * LINE_CYCLES;
    foreach (expect_queue[index])
      if (line_kind[expect_queue[index]] == MUST_SEARCH)
        line_kind[expect_queue[index]] = MAY_OVERRUN;
    monitor_stalled = 1'b1;
  endfunction

  // Check the stream at each core edge
  function automatic void monitor_step();
    if (seen_valid && driven_ready && !core_held)
      take_beat(seen_data, seen_last, seen_user);
    else if (seen_valid && stability_on) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before its beat was taken");
      else if (m_axis_tdata != seen_data || m_axis_tlast != seen_last || m_axis_tuser != seen_user)
        fail($sformatf("beat changed before it was taken: %h to %h", seen_data, m_axis_tdata));
    end
    if (core_held && m_axis_tvalid)
      fail("m_axis_tvalid high while the core is in reset");
    seen_valid = m_axis_tvalid;
    seen_data = m_axis_tdata;
    seen_last = m_axis_tlast;
    seen_user = m_axis_tuser;
  endfunction

  // Check one transferred beat
  function automatic void take_beat(logic [63:0] data, bit last, bit user);
    logic [63:0] expected;
    bit first_line;

    // Begin a line
    if (monitor_beat == 0) begin
      monitor_first_cycle = cycle;
      monitor_line_errors = 0;
      monitor_stalled = !driven_ready;
      if (expect_queue.size() == 0) begin
        monitor_line = -1;
        unexpected_lines++;
        fail($sformatf("cycle %0d: a line leaves that no camera row asked for (beat %h)", cycle, data));
      end else begin
        monitor_line = expect_queue.pop_front();
        monitor_overrun = data == OVERRUN_BEAT;
        if (monitor_overrun && line_kind[monitor_line] == MUST_SEARCH)
          fail($sformatf("frame %0d line %0d left as an overrun line within the skew limits",
                         line_frame[monitor_line], line_number[monitor_line]));
        if (!monitor_overrun && line_kind[monitor_line] == MUST_OVERRUN)
          fail($sformatf("frame %0d line %0d left searched, an overrun line was due",
                         line_frame[monitor_line], line_number[monitor_line]));
      end
    end

    // Compare the beat
    first_line = monitor_line >= 0 && line_first[monitor_line];
    if (user != (monitor_beat == 0 && first_line))
      fail($sformatf("tuser %0d on beat %0d of %s", user, monitor_beat, line_label(monitor_line)));
    if (last != (monitor_beat == BEATS - 1))
      fail($sformatf("tlast %0d on beat %0d of %s", last, monitor_beat, line_label(monitor_line)));
    if (monitor_line >= 0) begin
      if (monitor_overrun)
        expected = OVERRUN_BEAT;
      else
        expected = {expected_words[line_case[monitor_line] * ROW + 2 * monitor_beat + 1],
                    expected_words[line_case[monitor_line] * ROW + 2 * monitor_beat]};
      if (data != expected) begin
        if (monitor_line_errors < 3)
          fail($sformatf("%s beat %0d: pixels %0d and %0d are %h %h, expected %h %h",
                         line_label(monitor_line), monitor_beat, 2 * monitor_beat, 2 * monitor_beat + 1,
                         data[31:0], data[63:32], expected[31:0], expected[63:32]));
        else
          errors++;
        monitor_line_errors++;
      end
    end

    // End a line on tlast or after 512 beats
    monitor_beat++;
    if (last || monitor_beat == BEATS)
      end_line();
  endfunction

  function automatic void end_line();
    longint span = cycle - monitor_first_cycle + 1;
    if (monitor_beat != BEATS)
      fail($sformatf("%s ended after %0d beats", line_label(monitor_line), monitor_beat));
    if (monitor_line >= 0) begin
      line_state[monitor_line] = DONE;
      lines_checked++;
      owed--;
      owed_changed = cycle;
      if (monitor_overrun) begin
        lines_overrun++;
        overruns_seen++;
        expect_sticky[OVERRUN] = 1'b1;
        if (expect_count < 65535)
          expect_count++;
      end else begin
        lines_searched++;

        // Count the search rate over lines that nothing held up
        if (rate_on && !monitor_stalled && line_kind[monitor_line] == MUST_SEARCH) begin
          if (rate_lines == 0 || span > rate_min_cycles)
            rate_min_cycles = span;
          rate_sum_cycles += span;
          rate_lines++;
        end
      end
    end
    monitor_beat = 0;
    monitor_line = -1;
    monitor_stalled = 1'b0;
  endfunction

  function automatic string line_label(int line);
    if (line < 0)
      return "an unexpected line";
    return $sformatf("frame %0d line %0d", line_frame[line], line_number[line]);
  endfunction

  // Forget every line in flight after a core reset
  function automatic void core_flush();
    foreach (expect_queue[index])
      line_state[expect_queue[index]] = FLUSHED;
    for (int line = 0; line < lines_planned; line++)
      if (line_state[line] == PLANNED || line_state[line] == OPEN)
        line_state[line] = FLUSHED;
    expect_queue.delete();
    owed = 0;
    dropping = 1'b0;
    relax_until = cycle;
    monitor_beat = 0;
    monitor_line = -1;
    stability_on = 1'b0;
    seen_valid = 1'b0;
    for (int camera = 0; camera < 2; camera++) begin
      camera_armed[camera] = 1'b0;
      camera_waiting_sof[camera] = 1'b1;
    end
  endfunction

  // Register port

  int ctrl_since_release = 0;
  bit ctrl_checks_on = 1'b0;
  int register_accesses = 0;

  always begin : control_domain
    @(posedge ctrl_clk);
    #1.0;
    if (!ctrl_rst_n)
      ctrl_since_release = 0;
    else
      ctrl_since_release++;
    if (!ctrl_rst_n && reg_ack)
      fail("reg_ack high while ctrl_rst_n is low");
    if (ctrl_checks_on && ctrl_rst_n && ctrl_since_release > 4 && !reg_ack && reg_rdata != 32'b0)
      fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
  end

  // Count the cycles that the answer limit covers
  function automatic bit answer_cycle();
    return ctrl_rst_n && ctrl_since_release >= 4;
  endfunction

  // Make one four-phase access
  // Wait for an edge of the control domain's clock, which is scan_clk in test mode
  task automatic control_edge();
    if (test_mode)
      @(posedge scan_clk);
    else
      @(posedge ctrl_clk);
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit raise_now = 1'b0);
    int waited = 0;
    int cycles = 0;
    int hold;
    if (!raise_now) begin
      control_edge();
      #1.0;
    end
    reg_req = 1'b1;
    reg_wr = write;
    reg_addr = address;
    reg_wdata = data;

    // Wait for the acknowledge
    while (1) begin
      control_edge();
      #1.0;
      cycles++;
      if (reg_ack && ctrl_rst_n)
        break;
      if (answer_cycle())
        waited++;
      if (waited > 4 || cycles > 2000) begin
        fail($sformatf("no reg_ack within four clk_ctrl cycles for %s of address %h",
                       write ? "a write" : "a read", address));
        break;
      end
    end
    read_data = reg_rdata;

    // Hold the request a little, and check that the answer holds
    hold = draw_below(3);
    for (int count = 0; count < hold; count++) begin
      control_edge();
      #1.0;
      if (ctrl_rst_n && (!reg_ack || (!write && reg_rdata != read_data)))
        fail($sformatf("reg_ack or reg_rdata changed while reg_req was held, address %h", address));
    end
    reg_req = 1'b0;

    // Wait for the acknowledge to fall
    waited = 0;
    cycles = 0;
    while (1) begin
      control_edge();
      #1.0;
      cycles++;
      if (!reg_ack)
        break;
      if (answer_cycle())
        waited++;
      if (waited > 4 || cycles > 2000) begin
        fail($sformatf("reg_ack stayed high after reg_req fell, address %h", address));
        break;
      end
    end
    register_accesses++;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
    note_write(address, data);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'b0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: address %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Follow a write in the shadow registers
  function automatic void note_write(logic [7:0] address, logic [31:0] data);
    case (address)
      ADDR_CONTROL: shadow_control = data & 32'h3;
      ADDR_PLL_CFG:
        if (shadow_control[1])
          shadow_pll_cfg = data & 32'hFF;
        else
          expect_sticky[CFG_REJECTED] = 1'b1;
      ADDR_WINDOW: shadow_window = data[9:0] > 10'd896 ? 32'd896 : {22'b0, data[9:0]};
      ADDR_GRADE: shadow_grade = data & 32'hFFFF;
      ADDR_STATUS: expect_sticky &= ~(data & STICKY_MASK);
      ADDR_OVERRUN_COUNT: expect_count = 0;
      default: ;
    endcase
  endfunction

  // Read STATUS until a bit reaches a value
  task automatic wait_status(input int bit_index, input bit value, input int limit, input string what);
    logic [31:0] data;
    for (int count = 0; count < limit; count++) begin
      reg_read(ADDR_STATUS, data);
      if (data[bit_index] == value)
        return;
    end
    fail($sformatf("%s: STATUS bit %0d did not reach %0d", what, bit_index, value));
  endtask

  // Compare STATUS and OVERRUN_COUNT with what the stream showed
  task automatic check_status(input string what);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if ((data & STICKY_MASK) != expect_sticky)
      fail($sformatf("%s: STATUS sticky bits %h, expected %h", what, data & STICKY_MASK, expect_sticky));
    if (data & ~32'h1FF)
      fail($sformatf("%s: STATUS unused bits set, %h", what, data));
    reg_read(ADDR_OVERRUN_COUNT, data);
    if (data != 32'(expect_count))
      fail($sformatf("%s: OVERRUN_COUNT %0d, expected %0d", what, data, expect_count));
    $display("[bench] %s: STATUS sticky %h, OVERRUN_COUNT %0d", what, expect_sticky, expect_count);
  endtask

  // Take the status after a core reset that cut overrun lines short
  task automatic adopt_status(input string what);
    logic [31:0] data;
    logic [31:0] count;
    reg_read(ADDR_STATUS, data);
    reg_read(ADDR_OVERRUN_COUNT, count);
    if ((data & expect_sticky) != expect_sticky || ((data & STICKY_MASK) & ~expect_sticky & ~(32'b1 << OVERRUN)))
      fail($sformatf("%s: STATUS sticky bits %h, expected %h and at most OVERRUN more", what,
                     data & STICKY_MASK, expect_sticky));
    if (count < 32'(expect_count))
      fail($sformatf("%s: OVERRUN_COUNT %0d fell below %0d", what, count, expect_count));
    expect_sticky = data & STICKY_MASK;
    expect_count = int'(count);
    $display("[bench] %s: STATUS sticky %h, OVERRUN_COUNT %0d", what, expect_sticky, expect_count);
  endtask

  // Clear every sticky bit and the count
  task automatic clear_status();
    reg_write(ADDR_STATUS, STICKY_MASK);
    reg_write(ADDR_OVERRUN_COUNT, 32'b0);
  endtask

  // Waits and bring-up

  task automatic wait_core(input longint cycles);
    longint target = cycle + cycles;
    while (cycle < target)
      @(posedge clk_core_out);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(posedge clk_core_out);
  endtask

  task automatic wait_ctrl(input int cycles);
    repeat (cycles) @(posedge ctrl_clk);
    #1.0;
  endtask

  // Keep asynchronous steps clear of core clock edges
  task automatic clear_of_core_edge();
    realtime since = $realtime - core_edge_time;
    realtime period = ref_period_ns / 4.0;
    if ((since > 0.7 && since < 1.3) || (since > period - 0.3 && since < period + 1.3))
      #0.6;
  endtask

  // Wait for every planned row and owed line
  task automatic drain(input string what);
    longint limit = cycle + 40 * LINE_CYCLES;
    for (int camera = 0; camera < 2; camera++)
      if (camera_free[camera] + 4 * LINE_CYCLES > limit)
        limit = camera_free[camera] + 4 * LINE_CYCLES;
    while (cycle < limit && (camera_queue[0].size() > 0 || camera_queue[1].size() > 0
                             || camera_active[0] || camera_active[1] || expect_queue.size() > 0
                             || monitor_beat != 0))
      @(posedge clk_core_out);
    if (expect_queue.size() > 0 || monitor_beat != 0)
      fail($sformatf("%s: %0d lines still owed at cycle %0d", what, expect_queue.size(), cycle));
    else
      $display("[bench] cycle %0d: %s drained, %0d lines checked (%0d searched, %0d overrun, %0d dropped)",
               cycle, what, lines_checked, lines_searched, lines_overrun, lines_dropped);
    wait_core(16);
  endtask

  // Accept camera rows once READY shows
  task automatic arm_after_ready(input string what);
    wait_status(READY, 1'b1, 400, what);
    for (int camera = 0; camera < 2; camera++) begin
      camera_armed[camera] = 1'b1;
      camera_waiting_sof[camera] = 1'b1;
    end
    core_held = 1'b0;
    stability_on = 1'b1;
    $display("[bench] cycle %0d: %s, READY", cycle, what);
  endtask

  // Reset both domains and bring the block up
  task automatic bring_up();
    logic [31:0] data;
    ctrl_checks_on = 1'b0;
    core_held = 1'b1;
    ctrl_rst_n = 1'b0;
    core_rst_n = 1'b0;
    core_flush();
    shadow_reset();
    wait_ctrl(10);
    ctrl_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ctrl_checks_on = 1'b1;

    // Wait for lock, read the identifier and wait for READY
    wait_status(LOCK, 1'b1, 400, "bring-up");
    reg_read(ADDR_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("ID reads %h", data));
    arm_after_ready("bring-up");
  endtask

  // Write a case set's configuration
  task automatic configure(input int set);
    reg_write(ADDR_WINDOW, 32'(set_offset(set)));
    reg_write(ADDR_GRADE, set_grade_word(set));
    $display("[bench] configured set %0d: offset %0d, T1 %0d, T2 %0d", set, set_offset(set),
             set_t1(set), set_t2(set));
  endtask

  // Leave 2 us between a configuration write and the next frame
  localparam int CONFIG_MARGIN = 300;

  // Runs

  // Stream full frames at the camera rate
  task automatic run_workload();
    int frames = 3;
    int height = 8;
    bring_up();
    configure(SET_WORKLOAD);
    rate_on = 1'b1;
    for (int frame = 0; frame < frames; frame++)
      void'(plan_frame(SET_WORKLOAD, height, 0, MUST_SEARCH, ROW, CONFIG_MARGIN));
    drain("workload");
    check_status("workload");
  endtask

  // Assert each reset alone in mid-traffic
  task automatic run_resets();
    logic [31:0] data;
    longint start;
    bring_up();
    configure(SET_WORKLOAD);
    void'(plan_frame(SET_WORKLOAD, 3, 0, MUST_SEARCH, ROW, CONFIG_MARGIN));
    start = plan_frame(SET_WORKLOAD, 4, 0, MUST_SEARCH, ROW, 0);

    // Reset the core in the middle of a line with beats leaving
    wait_until(start + 2 * LINE_CYCLES + 300);
    clear_of_core_edge();
    $display("[bench] cycle %0d: core_rst_n low", cycle);
    core_rst_n = 1'b0;
    core_held = 1'b1;
    core_flush();
    cancel_rows();
    wait_ctrl(9);
    clear_of_core_edge();
    core_rst_n = 1'b1;
    start_ignored_frame(SET_WORKLOAD, 3);
    reg_access(1'b0, ADDR_WINDOW, 32'b0, data, 1'b1);
    if (data != shadow_window)
      fail($sformatf("WINDOW reads %h after core_rst_n, expected %h", data, shadow_window));
    arm_after_ready("after core_rst_n");
    check_status("after core_rst_n");
    void'(plan_frame(SET_WORKLOAD, 3, 0, MUST_SEARCH, ROW, 0));
    start = plan_frame(SET_WORKLOAD, 3, 0, MUST_SEARCH, ROW, 0);

    // Hold the core in reset through CONTROL.SOFT_RESET
    wait_until(start + LINE_CYCLES + 700);
    $display("[bench] cycle %0d: SOFT_RESET set", cycle);
    reg_write(ADDR_CONTROL, 32'h1);
    wait_status(READY, 1'b0, 20, "SOFT_RESET");
    core_held = 1'b1;
    core_flush();
    cancel_rows();
    wait_ctrl(8);
    reg_write(ADDR_CONTROL, 32'h0);
    clear_of_core_edge();
    start_ignored_frame(SET_WORKLOAD, 3);
    reg_access(1'b0, ADDR_GRADE, 32'b0, data, 1'b1);
    if (data != shadow_grade)
      fail($sformatf("GRADE reads %h after SOFT_RESET, expected %h", data, shadow_grade));
    arm_after_ready("after SOFT_RESET");
    void'(plan_frame(SET_WORKLOAD, 3, 0, MUST_SEARCH, ROW, 0));
    start = plan_frame(SET_WORKLOAD, 3, 0, MUST_SEARCH, ROW, 0);

    // Reset the control domain, which stops the core clock
    wait_until(start + LINE_CYCLES + 500);
    @(posedge ctrl_clk);
    #1.0;
    $display("[bench] cycle %0d: ctrl_rst_n low", cycle);
    ctrl_rst_n = 1'b0;
    core_held = 1'b1;
    core_flush();
    cancel_rows();
    shadow_reset();
    wait_ctrl(9);
    clear_of_core_edge();
    ctrl_rst_n = 1'b1;
    start_ignored_frame(SET_DEFAULT, 3);
    reg_access(1'b0, ADDR_GRADE, 32'b0, data, 1'b1);
    if (data != GRADE_RESET)
      fail($sformatf("GRADE reads %h after ctrl_rst_n, expected its reset value", data));
    wait_status(LOCK, 1'b1, 400, "after ctrl_rst_n");
    arm_after_ready("after ctrl_rst_n");
    check_status("after ctrl_rst_n");
    void'(plan_frame(SET_DEFAULT, 3, 0, MUST_SEARCH, ROW, 0));
    drain("after ctrl_rst_n");

    // Reset the core between left sol 2 and right sol 1, the left camera 1.5 lines ahead
    start = plan_frame(SET_DEFAULT, 4, LINE_CYCLES * 3 / 2, MUST_SEARCH, ROW, 0);
    wait_until(start + 2 * LINE_CYCLES + 40);
    clear_of_core_edge();
    $display("[bench] cycle %0d: core_rst_n low under camera skew", cycle);
    core_rst_n = 1'b0;
    core_held = 1'b1;
    core_flush();
    wait_ctrl(9);
    clear_of_core_edge();
    core_rst_n = 1'b1;
    wait_ready_timed($realtime, "core_rst_n under camera skew");
    arm_after_ready("after core_rst_n under camera skew");
    void'(plan_frame(SET_DEFAULT, 3, LINE_CYCLES * 3 / 2, MUST_SEARCH, ROW, 0));
    void'(plan_frame(SET_DEFAULT, 2, 0, MUST_SEARCH, ROW, 0));
    drain("resets");
    check_status("resets");

    // Reset the core, let the right camera lead the frame after it, whose line names repeat
    // those of the frame before the reset, and send one more frame once every line has left
    $display("[bench] cycle %0d: core_rst_n pulse before a frame that the right camera leads", cycle);
    core_reset_pulse("before a frame that the right camera leads");
    void'(plan_frame(SET_DEFAULT, 3, -300, MUST_SEARCH, ROW, 0));
    drain("right camera leading after a reset");
    void'(plan_frame(SET_DEFAULT, 2, 0, MUST_SEARCH, ROW, 0));
    drain("frame after the right camera led");
    check_status("right camera leading after a reset");
    run_test_mode_reset();
  endtask

  // Pulse core_rst_n in test mode, where every internal reset follows its port, for less than a
  // scan_clk period in mid-search, and check that the block then searches as after any reset
  task automatic run_test_mode_reset();
    logic [31:0] data;
    longint start;

    // Enter test mode with both domains in reset
    $display("[bench] cycle %0d: test mode with scan_en low", cycle);
    ctrl_checks_on = 1'b0;
    core_held = 1'b1;
    ctrl_rst_n = 1'b0;
    core_rst_n = 1'b0;
    core_flush();
    cancel_rows();
    shadow_reset();
    wait_ctrl(4);
    test_mode = 1'b1;
    repeat (4) @(posedge scan_clk);
    #5.0;
    ctrl_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ctrl_checks_on = 1'b1;

    // Read the identifier and wait for READY, which needs no lock in test mode
    reg_read(ADDR_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("ID reads %h in test mode", data));
    arm_after_ready("test mode bring-up");

    // Pulse core_rst_n between two core edges at four points of a line's search, and search the
    // frame after each pulse, which a read left in flight would spoil
    for (int pulse = 0; pulse < 4; pulse++) begin
      start = plan_frame(SET_DEFAULT, 1, 0, MUST_SEARCH, ROW, 0);
      wait_until(start + ROW + 40 + 100 * pulse);
      @(posedge clk_core_out);
      #10.0;
      $display("[bench] cycle %0d: core_rst_n low for 5 ns in test mode, in mid-search", cycle);
      core_rst_n = 1'b0;
      core_held = 1'b1;
      core_flush();
      cancel_rows();
      #5.0;
      core_rst_n = 1'b1;
      arm_after_ready("after a core_rst_n pulse in test mode");
    end
    void'(plan_frame(SET_DEFAULT, 2, 0, MUST_SEARCH, ROW, 0));
    drain("test mode");
    check_status("test mode");
  endtask

  // Check that READY follows a core reset's release in time
  task automatic wait_ready_timed(input realtime released, input string what);
    logic [31:0] data;
    realtime limit = 40 * ref_period_ns / 4.0 + 8 * 20.0 + 220.0;
    for (int count = 0; count < 400; count++) begin
      reg_read(ADDR_STATUS, data);
      if (data[READY]) begin
        $display("[bench] %s: READY read %0.0f ns after the release", what, $realtime - released);
        if ($realtime - released > limit)
          fail($sformatf("%s: READY read %0.0f ns after the release, limit %0.0f ns", what,
                         $realtime - released, limit));
        return;
      end
    end
    fail($sformatf("%s: READY never set", what));
  endtask

  // Send a frame whose first pixel comes in the first cycle after a reset
  task automatic start_ignored_frame(input int set, input int height);
    row_job_t job;
    int frame = frames_planned;
    frames_planned++;
    for (int number = 0; number < height; number++) begin
      int entry = pick_case(set);
      int line = new_line(entry, MUST_SEARCH, number == 0, frame, number);
      for (int camera = 0; camera < 2; camera++) begin
        job.start = cycle + longint'(number) * LINE_CYCLES;
        job.line = line;
        job.source = camera == 0 ? case_left_row(entry) : case_right_row(entry);
        job.pixels = ROW;
        job.span = ROW;
        job.sof = number == 0;
        job.sol = 1'b1;
        if (number == 0)
          camera_start_now(camera, job);
        else
          queue_row(camera, job.start, line, job.source, ROW, 1'b0, 1'b1, ROW);
      end
    end
    $display("[bench] cycle %0d: frame %0d starts in the first cycle after the reset", cycle, frame);
  endtask

  // Assert resets at their minimum length across the transfers between clocks
  task automatic run_reset_min();
    logic [31:0] data;
    int kinds = 3;
    int steps = 8;
    bring_up();
    configure(SET_NEAR_DEFAULT);

    // Cover one half of each 20 ns step per seed, so two seeds cover every core cycle
    for (int step = 0; step < kinds * steps; step++) begin
      int kind = step % kinds;
      real delay_ns = (step / kinds) * 20.0 + (seed % 2 == 0 ? 10.0 : 0.0) + draw_below(10000) / 1000.0;
      logic [31:0] window = shadow_window == 0 ? 32'd40 : 32'd0;
      bit ctrl_reset = kind != 1;
      bit core_reset = kind != 0;
      string which = kind == 0 ? "ctrl_rst_n" : kind == 1 ? "core_rst_n" : "ctrl_rst_n and core_rst_n";

      // Reach a random state with traffic in flight
      ready_mode = READY_RANDOM;
      ready_percent = 60 + draw_below(41);
      void'(plan_frame(shadow_window == 0 ? SET_DEFAULT : SET_NEAR_DEFAULT, 2, draw_below(1200) - 400,
                       MUST_SEARCH, ROW, 0));
      wait_core(draw_below(2 * LINE_CYCLES));

      // Write the window and assert the resets a set time after the request
      fork
        reg_write(ADDR_WINDOW, window);
        begin
          @(posedge ctrl_clk);
          #(delay_ns);
          clear_of_core_edge();
          $display("[bench] cycle %0d: %s low for 8 clk_ctrl cycles, %0.1f ns into the window write",
                   cycle, which, delay_ns);
          if (ctrl_reset)
            ctrl_rst_n = 1'b0;
          if (core_reset)
            core_rst_n = 1'b0;
          core_held = 1'b1;
          core_flush();
          cancel_rows();
          #160.0;
          if (ctrl_reset)
            ctrl_rst_n = 1'b1;
          if (core_reset)
            core_rst_n = 1'b1;
        end
      join
      if (ctrl_reset) begin
        shadow_reset();
        note_write(ADDR_WINDOW, window);
      end

      // Read the configuration back and search one line with it
      ready_mode = READY_HIGH;
      wait_status(LOCK, 1'b1, 400, "reset_min");
      reg_read(ADDR_WINDOW, data);
      if (data != 32'd0 && data != 32'd40)
        fail($sformatf("WINDOW reads %h after a reset during its write", data));
      shadow_window = data;
      reg_read(ADDR_GRADE, data);
      if (data != GRADE_RESET)
        fail($sformatf("GRADE reads %h, expected its reset value", data));
      arm_after_ready("reset_min");

      // Expect a cleared status after a control reset, else start again from a cleared one
      if (ctrl_reset)
        check_status("after ctrl_rst_n");
      clear_status();
      void'(plan_frame(shadow_window == 0 ? SET_DEFAULT : SET_NEAR_DEFAULT, 1, 0, MUST_SEARCH, ROW,
                       CONFIG_MARGIN));
      drain("reset_min step");
      check_status("reset_min step");
    end
  endtask

  // Check reset values, masks and the PLL rules
  task automatic run_registers();
    logic [31:0] data;
    logic [7:0] unused_addresses [6] = '{8'h07, 8'h08, 8'h10, 8'h7F, 8'h80, 8'hFF};
    longint cycles_before;
    bring_up();

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, "reset value");
    reg_expect(ADDR_CONTROL, 32'h0, "reset value");
    reg_expect(ADDR_PLL_CFG, 32'h0, "reset value");
    reg_expect(ADDR_WINDOW, 32'h0, "reset value");
    reg_expect(ADDR_GRADE, GRADE_RESET, "reset value");
    reg_expect(ADDR_STATUS, 32'h3, "reset value");
    reg_expect(ADDR_OVERRUN_COUNT, 32'h0, "reset value");
    foreach (unused_addresses[index]) begin
      reg_write(unused_addresses[index], 32'hFFFF_FFFF);
      reg_expect(unused_addresses[index], 32'h0, "unused address");
    end

    // Read-only and masked fields
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_GRADE, 32'hFFFF_FFFF);
    reg_expect(ADDR_GRADE, 32'h0000_FFFF, "GRADE mask");
    reg_write(ADDR_GRADE, 32'h1234_0000);
    reg_expect(ADDR_GRADE, 32'h0, "GRADE mask");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFC);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL mask");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h3, "STATUS after writing ones");

    // Window offset saturation
    reg_write(ADDR_WINDOW, 32'd895);
    reg_expect(ADDR_WINDOW, 32'd895, "WINDOW 895");
    reg_write(ADDR_WINDOW, 32'd896);
    reg_expect(ADDR_WINDOW, 32'd896, "WINDOW 896");
    reg_write(ADDR_WINDOW, 32'd897);
    reg_expect(ADDR_WINDOW, 32'd896, "WINDOW 897");
    reg_write(ADDR_WINDOW, 32'h0000_03FF);
    reg_expect(ADDR_WINDOW, 32'd896, "WINDOW 1023");
    reg_write(ADDR_WINDOW, 32'hFFFF_FC05);
    reg_expect(ADDR_WINDOW, 32'd5, "WINDOW bits above 9");

    // Reject a PLL_CFG write while the PLL runs
    reg_write(ADDR_PLL_CFG, 32'h0000_00A5);
    reg_expect(ADDR_PLL_CFG, 32'h0, "PLL_CFG while the PLL runs");
    reg_expect(ADDR_STATUS, 32'h0000_0103, "CFG_REJECTED");
    reg_write(ADDR_STATUS, 32'h0000_0004);
    reg_expect(ADDR_STATUS, 32'h0000_0103, "STATUS after clearing another bit");
    reg_write(ADDR_STATUS, 32'h0000_0100);
    reg_expect(ADDR_STATUS, 32'h0000_0003, "STATUS after clearing CFG_REJECTED");

    // Stop the PLL and change its configuration
    $display("[bench] cycle %0d: PLL_RESET set", cycle);
    reg_write(ADDR_CONTROL, 32'h2);
    core_held = 1'b1;
    core_flush();
    wait_status(LOCK, 1'b0, 40, "PLL_RESET");
    reg_expect(ADDR_CONTROL, 32'h2, "CONTROL with PLL_RESET");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS with PLL_RESET");
    cycles_before = cycle;
    wait_ctrl(100);
    if (cycle != cycles_before)
      fail($sformatf("clk_core_out ran %0d cycles while the PLL was in reset", cycle - cycles_before));
    reg_write(ADDR_PLL_CFG, 32'hFFFF_FF5A);
    reg_expect(ADDR_PLL_CFG, 32'h0000_005A, "PLL_CFG while the PLL is in reset");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after an accepted PLL_CFG write");
    reg_write(ADDR_CONTROL, 32'h0);
    wait_status(LOCK, 1'b1, 400, "PLL_RESET cleared");
    arm_after_ready("PLL_RESET cleared");
    cycles_before = cycle;
    wait_ctrl(100);
    if (cycle - cycles_before < 200)
      fail($sformatf("clk_core_out ran only %0d cycles in 2 us after lock", cycle - cycles_before));

    // Hold the core in reset through SOFT_RESET
    reg_write(ADDR_CONTROL, 32'h1);
    core_held = 1'b1;
    core_flush();
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL with SOFT_RESET");
    wait_status(READY, 1'b0, 20, "SOFT_RESET");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS with SOFT_RESET");
    reg_write(ADDR_CONTROL, 32'h0);
    arm_after_ready("SOFT_RESET cleared");

    // Search a frame after the PLL change
    configure(SET_FAR);
    void'(plan_frame(SET_FAR, 2, 0, MUST_SEARCH, ROW, CONFIG_MARGIN));
    drain("after the PLL change");

    // Clear the overrun count with any write
    void'(plan_lost_sol_frame(SET_FAR, 2, 1));
    void'(plan_frame(SET_FAR, 1, 0, MUST_SEARCH, ROW, 0));
    drain("lost sol");
    check_status("overrun");
    reg_write(ADDR_OVERRUN_COUNT, 32'h1234_5678);
    reg_expect(ADDR_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT after a write");
    clear_status();
    check_status("registers");
  endtask

  // Plan a frame whose camera loses the sol of its last line, so that line has one row
  function automatic longint plan_lost_sol_frame(int set, int height, int losing_camera);
    longint start = frame_start(0, 0);
    int frame = frames_planned;
    frames_planned++;
    check_set_registers(set);
    for (int number = 0; number < height; number++) begin
      int entry = pick_case(set);
      bit last = number == height - 1;
      int line = new_line(last ? -1 : entry, last ? MUST_OVERRUN : MUST_SEARCH, number == 0, frame,
                          number);
      longint row_start_cycle = start + longint'(number) * LINE_CYCLES;
      queue_row(0, row_start_cycle, last && losing_camera == 0 ? -1 : line, case_left_row(entry), ROW,
                number == 0, !(last && losing_camera == 0), ROW);
      queue_row(1, row_start_cycle, last && losing_camera == 1 ? -1 : line, case_right_row(entry), ROW,
                number == 0, !(last && losing_camera == 1), ROW);
    end
    expect_sticky[losing_camera == 0 ? LONG_ROW_L : LONG_ROW_R] = 1'b1;
    $display("[bench] frame %0d planned: set %0d, %0d lines, the %s camera loses its last sol",
             frame, set, height, losing_camera == 0 ? "left" : "right");
    return start;
  endfunction

  // Hold the cameras at each skew limit
  task automatic run_skew();
    bring_up();
    configure(SET_WORKLOAD);
    void'(plan_frame(SET_WORKLOAD, 6, 2 * LINE_CYCLES, MUST_SEARCH, ROW, CONFIG_MARGIN));
    void'(plan_frame(SET_WORKLOAD, 6, -400, MUST_SEARCH, ROW, 0));
    void'(plan_frame(SET_WORKLOAD, 3, 2 * LINE_CYCLES, MUST_SEARCH, 1100, 0));
    void'(plan_frame(SET_WORKLOAD, 3, -400, MUST_SEARCH, 1100, 0));
    drain("skew");
    check_status("skew");
  endtask

  // Go beyond the skew limits and break rows
  task automatic run_beyond_skew();
    longint start;
    int overruns_before;
    bring_up();
    configure(SET_WORKLOAD);

    // Let the right camera margin by more than a line
    overruns_before = overruns_seen;
    void'(plan_frame(SET_WORKLOAD, 5, -1300, MAY_OVERRUN, ROW, CONFIG_MARGIN));
    void'(plan_frame(SET_WORKLOAD, 3, 0, MUST_SEARCH, ROW, 0));
    drain("right camera 1,300 cycles ahead");
    if (overruns_seen == overruns_before)
      fail("no overrun line with the right camera 1,300 cycles ahead");
    check_status("right camera ahead");
    clear_status();

    // Pause the right camera so the left leads by more than three lines
    overruns_before = overruns_seen;
    void'(plan_paused_frame(SET_WORKLOAD, 9, 3600));
    void'(plan_frame(SET_WORKLOAD, 3, 0, MUST_SEARCH, ROW, 0));
    drain("left camera 3,600 cycles ahead");
    if (overruns_seen == overruns_before)
      fail("no overrun line with the left camera 3,600 cycles ahead");
    check_status("left camera ahead");
    clear_status();

    // Keep each camera's rows waiting until their storage is needed again
    overruns_before = overruns_seen;
    void'(plan_paused_frame(SET_WORKLOAD, 7, 5000));
    void'(plan_frame(SET_WORKLOAD, 5, -2500, MAY_OVERRUN, ROW, 0));
    void'(plan_frame(SET_WORKLOAD, 2, 0, MUST_SEARCH, ROW, 0));
    drain("rows waiting beyond their storage");
    if (overruns_seen - overruns_before < 2)
      fail("fewer than two overrun lines with rows waiting beyond their storage");
    check_status("rows waiting beyond their storage");
    clear_status();

    // Lose a sol on each camera
    void'(plan_lost_sol_frame(SET_WORKLOAD, 4, 1));
    void'(plan_frame(SET_WORKLOAD, 2, 0, MUST_SEARCH, ROW, 0));
    void'(plan_lost_sol_frame(SET_WORKLOAD, 3, 0));
    void'(plan_frame(SET_WORKLOAD, 2, 0, MUST_SEARCH, ROW, 0));
    drain("lost sol");
    check_status("lost sol");
    clear_status();

    // Send short and long rows on each camera, and time their status bits
    start = plan_broken_rows_frame();
    void'(plan_frame(SET_WORKLOAD, 3, 0, MUST_SEARCH, ROW, 0));
    status_after(start + 2 * LINE_CYCLES, SHORT_ROW_L, "short left row");
    status_after(start + 3 * LINE_CYCLES, SHORT_ROW_R, "short right row");
    status_after(start + 3 * LINE_CYCLES + ROW, LONG_ROW_L, "long left row");
    status_after(start + 4 * LINE_CYCLES + ROW, LONG_ROW_R, "long right row");
    drain("short and long rows");
    check_status("short and long rows");
    clear_status();

    // Send a frame of short left rows, as from a narrower sensor
    void'(plan_short_frame(8));
    void'(plan_frame(SET_WORKLOAD, 1, 0, MUST_SEARCH, ROW, 0));
    drain("short left rows");
    check_status("short left rows");
    clear_status();

    // Reset the core alone after ten short left rows, and check that STATUS keeps its cleared bits
    $display("[bench] cycle %0d: core_rst_n pulse after ten short left rows", cycle);
    core_reset_pulse("after ten short left rows");

    // Send a right sof too late to join the left camera's frame
    void'(plan_unpaired_frame(SET_WORKLOAD, 3, 3600));
    void'(plan_frame(SET_WORKLOAD, 2, 0, MUST_SEARCH, ROW, 0));
    drain("unpaired frame");
    check_status("unpaired frame");

    // Reset the control domain after the status events and search again
    @(posedge ctrl_clk);
    #1.0;
    $display("[bench] cycle %0d: ctrl_rst_n low after %0d overrun lines", cycle, overruns_seen);
    ctrl_rst_n = 1'b0;
    core_held = 1'b1;
    core_flush();
    cancel_rows();
    shadow_reset();
    wait_ctrl(9);
    ctrl_rst_n = 1'b1;
    wait_status(LOCK, 1'b1, 400, "after ctrl_rst_n");
    arm_after_ready("after ctrl_rst_n");
    check_status("after ctrl_rst_n");
    void'(plan_frame(SET_DEFAULT, 2, 0, MUST_SEARCH, ROW, CONFIG_MARGIN));
    drain("beyond_skew");
    check_status("beyond_skew");
  endtask

  // Plan a left frame that no right sof joins, then a frame that the late right sof joins
  function automatic longint plan_unpaired_frame(int set, int height, int late);
    longint start = frame_start(0, 0);
    int frame = frames_planned;
    frames_planned += 2;
    check_set_registers(set);
    for (int number = 0; number < height; number++) begin
      int entry = pick_case(set);
      int line = new_line(-1, MUST_OVERRUN, number == 0, frame, number);
      queue_row(0, start + longint'(number) * LINE_CYCLES, line, case_left_row(entry), ROW, number == 0,
                1'b1, ROW);
    end
    for (int number = 0; number < height; number++) begin
      int entry = pick_case(set);
      int line = new_line(entry, MUST_SEARCH, number == 0, frame + 1, number);
      longint left_start = start + longint'(height + number) * LINE_CYCLES;
      queue_row(0, left_start, line, case_left_row(entry), ROW, number == 0, 1'b1, ROW);
      queue_row(1, start + late + longint'(number) * LINE_CYCLES, line, case_right_row(entry), ROW,
                number == 0, 1'b1, ROW);
    end
    $display("[bench] frames %0d and %0d planned: the right sof comes %0d cycles after the left one",
             frame, frame + 1, late);
    return start;
  endfunction

  // Check that a status bit is clear before its event and set eight clk_ctrl cycles after it
  task automatic status_after(input longint event_cycle, input int bit_index, input string what);
    logic [31:0] data;
    wait_until(event_cycle - 200);
    reg_read(ADDR_STATUS, data);
    if (data[bit_index])
      fail($sformatf("%s: STATUS bit %0d set before the event", what, bit_index));
    wait_until(event_cycle + 4);
    wait_ctrl(8);
    reg_read(ADDR_STATUS, data);
    if (!data[bit_index])
      fail($sformatf("%s: STATUS bit %0d not set eight clk_ctrl cycles after the event", what, bit_index));
  endtask

  // Plan a frame whose right camera stops for a while after its first row
  function automatic longint plan_paused_frame(int set, int height, int pause);
    longint start = frame_start(0, 0);
    int frame = frames_planned;
    frames_planned++;
    check_set_registers(set);
    for (int number = 0; number < height; number++) begin
      int entry = pick_case(set);
      int line = new_line(entry, number == 0 ? MUST_SEARCH : MAY_OVERRUN, number == 0, frame, number);
      longint left_start = start + longint'(number) * LINE_CYCLES;
      queue_row(0, left_start, line, case_left_row(entry), ROW, number == 0, 1'b1, ROW);
      queue_row(1, left_start + (number == 0 ? 0 : pause), line, case_right_row(entry), ROW,
                number == 0, 1'b1, ROW);
    end
    $display("[bench] frame %0d planned: %0d lines, the right camera stops %0d cycles after its first row",
             frame, height, pause);
    return start;
  endfunction

  // Plan a frame whose left rows are all short
  function automatic longint plan_short_frame(int height);
    longint start = frame_start(0, 0);
    int frame = frames_planned;
    int entry = set_member[SET_SHORT_LEFT][0];
    frames_planned++;
    check_set_registers(SET_WORKLOAD);
    for (int number = 0; number < height; number++) begin
      int line = new_line(entry, MUST_SEARCH, number == 0, frame, number);
      longint row_start_cycle = start + longint'(number) * LINE_CYCLES;
      queue_row(0, row_start_cycle, line, case_left_row(entry), case_field(entry, 3), number == 0, 1'b1,
                case_field(entry, 3));
      queue_row(1, row_start_cycle, line, case_right_row(entry), ROW, number == 0, 1'b1, ROW);
    end
    expect_sticky[SHORT_ROW_L] = 1'b1;
    $display("[bench] frame %0d planned: %0d short left rows", frame, height);
    return start;
  endfunction

  // Plan a frame with a short and a long row on each camera
  function automatic longint plan_broken_rows_frame();
    longint start = frame_start(0, 0);
    int frame = frames_planned;
    frames_planned++;
    check_set_registers(SET_WORKLOAD);
    for (int number = 0; number < 6; number++) begin
      int entry;
      int left_pixels = ROW;
      int right_pixels = ROW;
      int line;
      longint row_start_cycle = start + longint'(number) * LINE_CYCLES;
      case (number)
        1: begin
          entry = set_member[SET_SHORT_LEFT][0];
          left_pixels = case_field(entry, 3);
        end
        2: begin
          entry = set_member[SET_SHORT_RIGHT][0];
          right_pixels = case_field(entry, 4);
        end
        3: begin
          entry = pick_case(SET_WORKLOAD);
          left_pixels = ROW + 76;
        end
        4: begin
          entry = pick_case(SET_WORKLOAD);
          right_pixels = ROW + 76;
        end
        5: begin
          entry = set_member[SET_SHORT_LEFT][0];
          left_pixels = case_field(entry, 3);
        end
        default: entry = pick_case(SET_WORKLOAD);
      endcase
      line = new_line(entry, MUST_SEARCH, number == 0, frame, number);
      queue_row(0, row_start_cycle, line, case_left_row(entry), left_pixels, number == 0, 1'b1, left_pixels);
      queue_row(1, row_start_cycle, line, case_right_row(entry), right_pixels, number == 0, 1'b1,
                right_pixels);
    end
    expect_sticky[SHORT_ROW_L] = 1'b1;
    expect_sticky[SHORT_ROW_R] = 1'b1;
    expect_sticky[LONG_ROW_L] = 1'b1;
    expect_sticky[LONG_ROW_R] = 1'b1;
    $display("[bench] frame %0d planned: short and long rows on each camera, the last row short", frame);
    return start;
  endfunction

  // Stall the stream until lines are dropped
  task automatic run_stall();
    longint start;
    longint straddle_start;
    bring_up();
    configure(SET_WORKLOAD);

    // Random ready
    ready_mode = READY_RANDOM;
    ready_percent = 55;
    start = plan_frame(SET_WORKLOAD, 4, 0, MUST_SEARCH, ROW, CONFIG_MARGIN);
    wait_until(start + 4 * LINE_CYCLES);

    // Hold ready low across more than eight lines, the right camera 300 cycles ahead
    ready_mode = READY_HIGH;
    start = plan_frame(SET_WORKLOAD, 16, -300, MUST_SEARCH, ROW, 0);
    wait_until(start + LINE_CYCLES + 200);
    $display("[bench] cycle %0d: m_axis_tready held low", cycle);
    ready_mode = READY_LOW;
    wait_until(start + 10 * LINE_CYCLES + 300);
    ready_mode = READY_HIGH;
    $display("[bench] cycle %0d: m_axis_tready high again", cycle);
    void'(plan_frame(SET_WORKLOAD, 3, -300, MUST_SEARCH, ROW, 0));
    void'(plan_frame(SET_WORKLOAD, 4, 0, MUST_SEARCH, ROW, 0));
    drain("stall");
    if (lines_dropped == 0)
      fail("no line was dropped after the long stall");
    check_status("stall");

    // Let the owed count fall below eight between the two cameras' sof of a frame, which
    // then starts on one camera only, so that the drop ends at the frame after it
    start = plan_frame(SET_WORKLOAD, 12, 1000, MUST_SEARCH, ROW, 0);
    wait_until(start + 200);
    $display("[bench] cycle %0d: m_axis_tready held low, left camera 1,000 cycles ahead", cycle);
    ready_mode = READY_LOW;
    straddle_start = plan_frame(SET_WORKLOAD, 3, 1000, MUST_SEARCH, ROW, 0);
    void'(plan_frame(SET_WORKLOAD, 3, 1000, MUST_SEARCH, ROW, 0));
    wait_until(straddle_start - 300);
    ready_mode = READY_HIGH;
    $display("[bench] cycle %0d: m_axis_tready high again", cycle);
    wait_until(straddle_start + 1000);
    if (owed_changed <= straddle_start || owed_changed >= straddle_start + 1000)
      fail($sformatf("bench: the owed count changed at cycle %0d, outside the frame's two sof (%0d)",
                     owed_changed, straddle_start));
    drain("drop across a frame start");
    check_status("drop across a frame start");

    // Stall again and reset the core while lines are being dropped
    start = plan_frame(SET_WORKLOAD, 12, 0, MUST_SEARCH, ROW, 0);
    wait_until(start + 200);
    ready_mode = READY_LOW;
    wait_until(start + 10 * LINE_CYCLES + 500);
    if (!dropping)
      fail("no line was being dropped before the core reset");
    clear_of_core_edge();
    $display("[bench] cycle %0d: core_rst_n low while lines are dropped", cycle);
    core_rst_n = 1'b0;
    core_held = 1'b1;
    core_flush();
    wait_ctrl(9);
    ready_mode = READY_HIGH;
    core_rst_n = 1'b1;
    arm_after_ready("after core_rst_n while dropping");
    adopt_status("after core_rst_n while dropping");
    void'(plan_frame(SET_WORKLOAD, 3, 0, MUST_SEARCH, ROW, 0));
    drain("stall and reset");
    check_status("stall and reset");

    // Start the left queue afresh, so that its entries are numbered from the first row below
    core_reset_pulse("before rows without storage");
    run_unstored_rows();
  endtask

  // Keep a left row without storage waiting in queue entry 2 while the staging slot that it asked
  // for is still read for an earlier line, then send the left row that takes that slot next. A row
  // without storage must never take the slot from the line being searched, whose results would then
  // mix two left rows.
  task automatic run_unstored_rows();
    longint start = frame_start(0, CONFIG_MARGIN);
    int frame = frames_planned;
    int searched_entry = 0;
    frames_planned += 3;
    check_set_registers(SET_WORKLOAD);

    // Send six left rows in frame A, and only the first three right rows before frame B
    for (int number = 0; number < 6; number++) begin
      int entry = pick_case(SET_WORKLOAD);
      int line = new_line(entry, MAY_OVERRUN, number == 0, frame, number);
      queue_row(0, start + longint'(number) * LINE_CYCLES, line, case_left_row(entry), ROW, number == 0,
                1'b1, ROW);
      if (number < 3)
        queue_row(1, start + longint'(number) * LINE_CYCLES, line, case_right_row(entry), ROW,
                  number == 0, 1'b1, ROW);
    end

    // Let the right camera open frame B and stop after its line 0, so that the left camera leads
    // from line 1. Line 0 is searched from staging slot 2, and line 4 finds that slot still read.
    for (int number = 0; number < 8; number++) begin
      int entry = pick_case(SET_WORKLOAD);
      int line = new_line(entry, MAY_OVERRUN, number == 0, frame + 1, number);
      if (number == 0)
        searched_entry = entry;
      queue_row(0, start + longint'(6 + number) * LINE_CYCLES, line, case_left_row(entry), ROW,
                number == 0, 1'b1, ROW);
      queue_row(1, start + longint'(3 + number) * LINE_CYCLES + 300 + (number == 0 ? 0 : UNSTORED_PAUSE),
                line, case_right_row(entry), ROW, number == 0, 1'b1, ROW);
    end

    // Start frame C, whose first left row is the fourth after line 4 of frame B and asks for slot 2
    for (int number = 0; number < 2; number++) begin
      int entry = pick_case(SET_WORKLOAD);
      int line;
      if (entry == searched_entry)
        entry = pick_case(SET_WORKLOAD);
      line = new_line(entry, MAY_OVERRUN, number == 0, frame + 2, number);
      queue_row(0, start + longint'(14 + number) * LINE_CYCLES, line, case_left_row(entry), ROW,
                number == 0, 1'b1, ROW);
      queue_row(1, start + longint'(14 + number) * LINE_CYCLES + UNSTORED_PAUSE, line,
                case_right_row(entry), ROW, number == 0, 1'b1, ROW);
    end
    $display("[bench] frames %0d to %0d planned: the left camera leads frame %0d by seven lines",
             frame, frame + 2, frame + 1);

    // Hold the stream, so that the search of frame B's line 0 waits behind three overrun lines
    wait_until(start + UNSTORED_STALL_START);
    $display("[bench] cycle %0d: m_axis_tready held low", cycle);
    ready_mode = READY_LOW;
    wait_until(start + UNSTORED_STALL_END);
    ready_mode = READY_HIGH;
    $display("[bench] cycle %0d: m_axis_tready high again", cycle);
    drain("rows without storage");
    check_status("rows without storage");
  endtask

  // Search at the smallest and largest window offsets
  task automatic run_offsets();
    logic [31:0] data;
    longint start;
    bring_up();
    configure(SET_DEFAULT);
    start = plan_frame(SET_DEFAULT, 6, 0, MUST_SEARCH, ROW, CONFIG_MARGIN);

    // Write the largest offset during the frame, for the next one
    wait_until(start + 5 * LINE_CYCLES);
    reg_write(ADDR_WINDOW, 32'h3FF);
    reg_read(ADDR_WINDOW, data);
    if (data != 32'd896)
      fail($sformatf("WINDOW reads %0d after writing 1023", data));
    reg_write(ADDR_GRADE, set_grade_word(SET_FAR));
    void'(plan_frame(SET_FAR, 4, 0, MUST_SEARCH, ROW, CONFIG_MARGIN));
    drain("offset 896");
    configure(SET_DEFAULT);
    void'(plan_frame(SET_DEFAULT, 2, -100, MUST_SEARCH, ROW, CONFIG_MARGIN));
    drain("offsets");
    check_status("offsets");
  endtask

  // Reset the core after odd and even numbers of configuration writes
  task automatic run_config_reset();
    logic [31:0] held;
    bring_up();
    configure(SET_WORKLOAD);
    void'(plan_frame(SET_WORKLOAD, 2, 0, MUST_SEARCH, ROW, CONFIG_MARGIN));
    drain("baseline");

    // Leave a sticky status to keep across the resets
    void'(plan_lost_sol_frame(SET_WORKLOAD, 2, 1));
    void'(plan_frame(SET_WORKLOAD, 1, 0, MUST_SEARCH, ROW, 0));
    drain("lost sol");
    check_status("before the core resets");

    // One more write, then core_rst_n
    reg_write(ADDR_WINDOW, 32'd40);
    core_reset_pulse("after an odd number of writes");
    void'(plan_frame(SET_NEAR_EVEN, 2, 0, MUST_SEARCH, ROW, CONFIG_MARGIN));
    drain("odd writes");

    // One more write, then core_rst_n
    reg_write(ADDR_GRADE, set_grade_word(SET_NEAR_WIDE));
    core_reset_pulse("after an even number of writes");
    void'(plan_frame(SET_NEAR_WIDE, 2, 0, MUST_SEARCH, ROW, CONFIG_MARGIN));
    drain("even writes");

    // One more write, then SOFT_RESET
    reg_write(ADDR_GRADE, set_grade_word(SET_NEAR_EVEN));
    reg_write(ADDR_CONTROL, 32'h1);
    wait_status(READY, 1'b0, 20, "SOFT_RESET");
    core_held = 1'b1;
    core_flush();
    wait_ctrl(8);
    reg_write(ADDR_CONTROL, 32'h0);
    arm_after_ready("after SOFT_RESET");
    check_status("after SOFT_RESET");
    void'(plan_frame(SET_NEAR_EVEN, 2, 0, MUST_SEARCH, ROW, CONFIG_MARGIN));
    drain("config_reset");
    check_status("config_reset");
  endtask

  // Pulse core_rst_n between frames and check that the status stays
  task automatic core_reset_pulse(input string what);
    wait_ctrl(2);
    core_rst_n = 1'b0;
    core_held = 1'b1;
    core_flush();
    wait_ctrl(8);
    core_rst_n = 1'b1;
    arm_after_ready(what);
    check_status(what);
  endtask

  // Stream frames whose heights are not multiples of four
  task automatic run_frames();
    int heights [6] = '{5, 6, 7, 1, 2, 3};
    int spans [6] = '{LINE_CYCLES, 1140, 1100, ROW, ROW, LINE_CYCLES};
    bring_up();
    configure(SET_WORKLOAD);

    // Drive random sol, sof and data while valid is low, and sof without sol
    idle_noise = 1'b1;
    sof_alone = 1'b1;
    foreach (heights[index])
      void'(plan_frame(SET_WORKLOAD, heights[index], index % 2 == 0 ? 17 : -9, MUST_SEARCH,
                       spans[index], index == 0 ? CONFIG_MARGIN : 0));
    drain("frames");
    check_status("frames");
  endtask

  // Main sequence and watchdog

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    // Seed the bench's generator and clear the camera state
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    for (int camera = 0; camera < 2; camera++) begin
      camera_active[camera] = 1'b0;
      camera_index[camera] = 0;
      camera_cycles_left[camera] = 0;
      camera_free[camera] = 0;
      camera_armed[camera] = 1'b0;
      camera_waiting_sof[camera] = 1'b1;
    end
    $display("[bench] test %s, seed %0d, ref_clk period %0.4f ns", test_name, seed, ref_period_ns);
    load_cases();
    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "reset_min": run_reset_min();
      "registers": run_registers();
      "skew": run_skew();
      "beyond_skew": run_beyond_skew();
      "stall": run_stall();
      "offsets": run_offsets();
      "config_reset": run_config_reset();
      "frames": run_frames();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Print the figures and the verdict
  task automatic finish_run();
    if (unexpected_lines > 0)
      fail($sformatf("%0d lines left that no camera row asked for", unexpected_lines));
    $display("[bench] %0d lines checked: %0d searched, %0d overrun, %0d dropped; %0d register accesses",
             lines_checked, lines_searched, lines_overrun, lines_dropped, register_accesses);

    // Report the slowest line, since the goal is a floor on every line
    if (rate_on) begin
      if (rate_lines == 0)
        fail("no line counted for the search rate");
      else begin
        $display("[bench] search rate over %0d lines: slowest line %0d cycles, mean %0d cycles",
                 rate_lines, rate_min_cycles, rate_sum_cycles / rate_lines);
        $display("FIGURE match_px_per_kcycle %0d", (ROW * 1000) / rate_min_cycles);
      end
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && lines_checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, %0d lines checked", errors, lines_checked);
    $finish;
  endtask

  initial begin : watchdog
    #(2_000_000.0);
    $display("BENCH FAIL watchdog at %0.1f ns, cycle %0d", $realtime, cycle);
    $finish;
  end

endmodule
