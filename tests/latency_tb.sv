// Group latency testbench

`timescale 1ns / 1ps

module latency_tb;

  import stm_pkg::*;

  localparam int LIMIT_DEFAULT = 16;
  localparam int LANE_GROUPS = (LINE_GROUPS + LANES - 1) / LANES;
  localparam int LINE_BEATS = ROW_PIXELS / 2;
  localparam int GROUP_PAIRS = GROUP_SIZE / 2;
  localparam logic [7:0] ADDRESS_STATUS = 8'h05;

  // Drive the top level
  `include "top_bench.svh"

  // Run the reference and control clocks
  always #17.36115 ref_clk = ~ref_clk;
  always #10.0 ctrl_clk = ~ctrl_clk;

  // Count core clock edges
  int cycle = 0;
  always @(posedge clk_core_out) begin
    cycle <= cycle + 1;
  end

  // Record each lane's last bank reads
  // A read is a cycle in which the search unit enables the banks; the group's last read is the
  // one at its lowest block, which the search unit holds in block_low.
  int last_read [LANES][$];

  function automatic void note_lane(int lane, bit read_enable, logic [7:0] read_address, logic [6:0] block_low);
    if (read_enable && read_address[6:0] == block_low)
      last_read[lane].push_back(cycle);
  endfunction

  always @(posedge clk_core_out) begin
    note_lane(0, dut.u_lane0.u_search.read_enable, dut.u_lane0.u_search.read_address, dut.u_lane0.u_search.block_low);
    note_lane(1, dut.u_lane1.u_search.read_enable, dut.u_lane1.u_search.read_address, dut.u_lane1.u_search.block_low);
    note_lane(2, dut.u_lane2.u_search.read_enable, dut.u_lane2.u_search.read_address, dut.u_lane2.u_search.block_low);
    note_lane(3, dut.u_lane3.u_search.read_enable, dut.u_lane3.u_search.read_address, dut.u_lane3.u_search.block_low);
  end

  // Check that edges are sampled before the registers take them
  // read_valid is read_enable one edge later, and m_axis_tvalid takes beat_ready when out_load is high;
  // seen at the same edge, every figure would be off by one.
  bit enable_before = 1'b0;
  int sampling_errors = 0;
  bit tvalid_next = 1'b0;

  always @(posedge clk_core_out) begin
    if (dut.u_lane0.u_search.read_valid != enable_before)
      sampling_errors++;
    enable_before = dut.u_lane0.u_search.read_enable;
    if (m_axis_tvalid != tvalid_next)
      sampling_errors++;
    tvalid_next = dut.u_result_merge.out_load ? dut.u_result_merge.beat_ready : m_axis_tvalid;
  end

  // Follow each group's first result pair from the head of its lane's queue in the merge to its load
  // The merge pops one pair per beat, so a lane's pair count tells which group is at the head. From the
  // cycle the first pair is there until its load, each cycle the merge loads an earlier group's beat,
  // holds an earlier group's lane while that group's next pair has not arrived, or finds the output
  // register stalled is contention. Any other cycle stays in the uncontended latency.
  int pairs_popped [LANES] = '{default: 0};
  bit head_waiting [LANES] = '{default: 1'b0};
  int head_ready [LANES][$];
  int head_loaded [LANES][$];
  int head_contention [LANES][$];
  int loading_cycles [LANES] = '{default: 0};
  int arriving_cycles [LANES] = '{default: 0};
  int stalled_cycles [LANES] = '{default: 0};
  int other_cycles [LANES] = '{default: 0};
  int contention_now [LANES];
  int pair_errors = 0;

  always @(posedge clk_core_out) begin
    for (int lane = 0; lane < LANES; lane++) begin
      // Start the wait when the group's first pair reaches the head
      if (!head_waiting[lane] && dut.u_result_merge.pair_valid[lane] && pairs_popped[lane] % GROUP_PAIRS == 0) begin
        head_waiting[lane] = 1'b1;
        head_ready[lane].push_back(cycle);
        contention_now[lane] = 0;
      end

      // End it at the pop, or sort the cycle
      if (head_waiting[lane]) begin
        if (dut.u_result_merge.pair_pop[lane]) begin
          head_waiting[lane] = 1'b0;
          head_loaded[lane].push_back(cycle);
          head_contention[lane].push_back(contention_now[lane]);
        end else if (!dut.u_result_merge.out_load) begin
          stalled_cycles[lane]++;
          contention_now[lane]++;
        end else if (dut.u_result_merge.take) begin
          loading_cycles[lane]++;
          contention_now[lane]++;
        end else if (dut.u_result_merge.lane != 2'(lane)) begin
          arriving_cycles[lane]++;
          contention_now[lane]++;
        end else begin
          other_cycles[lane]++;
        end
      end

      // Count the popped pairs and check that every group's last pair closes it
      if (dut.u_result_merge.pair_pop[lane]) begin
        pairs_popped[lane]++;
        if (dut.u_result_merge.pair_last[lane] != (pairs_popped[lane] % GROUP_PAIRS == 0))
          pair_errors++;
      end
    end
  end

  // Record the cycle that loads each beat into the output register
  // With tready held high a beat is on the port for exactly one cycle, so the edge that transfers
  // it is one after the edge that loaded it.
  int beat_loaded [$];
  bit last_misplaced = 1'b0;

  always @(posedge clk_core_out) begin
    if (m_axis_tvalid && m_axis_tready) begin
      beat_loaded.push_back(cycle - 1);
      if (m_axis_tlast != (beat_loaded.size() == LINE_BEATS))
        last_misplaced = 1'b1;
    end
  end

  // Wait for a STATUS bit
  task automatic wait_status(input int bit_index, input string name);
    logic [31:0] status;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      reg_access(1'b0, ADDRESS_STATUS, 32'b0, status);
      if (status[bit_index]) begin
        $display("latency: STATUS.%s after %0d reads", name, attempt + 1);
        return;
      end
    end
    $display("LATENCY FAIL: STATUS.%s never set", name);
    $finish;
  endtask

  // Drive one pixel of both cameras after a core edge
  task automatic drive_pixel(input bit valid, input bit first, input logic [31:0] left,
                             input logic [31:0] right);
    @(posedge clk_core_out);
    #0.5;
    cam_l_valid = valid;
    cam_l_sol = first;
    cam_l_sof = first;
    cam_l_data = left;
    cam_r_valid = valid;
    cam_r_sol = first;
    cam_r_sof = first;
    cam_r_data = right;
  endtask

  int limit = LIMIT_DEFAULT;
  int worst = 0;
  int worst_group = 0;
  int worst_total = 0;
  int over = 0;
  int lane_worst [LANES];
  int lane_total [LANES];
  int lane_contention [LANES];
  int head_first [LANES];
  int head_last [LANES];

  initial begin
    int lane;
    int read_cycle;
    int beat;
    int total;
    int contention;
    int latency;
    int head_cycle;
    void'($value$plusargs("limit=%d", limit));

    // Bring the block up: control reset, PLL lock, core reset, READY
    $display("latency: resetting");
    #200.0;
    ctrl_rst_n = 1'b1;
    wait_status(0, "LOCK");
    repeat (4) @(posedge clk_core_out);
    core_rst_n = 1'b1;
    wait_status(1, "READY");

    // Send one line on both cameras, each left pixel between right pixels x and x + 1
    $display("latency: sending one line at cycle %0d", cycle);
    for (int x = 0; x < ROW_PIXELS; x++) begin
      drive_pixel(1'b1, x == 0, {4'b0001, 8'd100, 20'(64 * x + 32)}, {4'b0001, 8'd100, 20'(64 * x)});
    end
    drive_pixel(1'b0, 1'b0, 32'b0, 32'b0);

    // Wait for the whole line to leave
    for (int wait_cycle = 0; wait_cycle < 20000 && beat_loaded.size() < LINE_BEATS; wait_cycle++)
      @(posedge clk_core_out);
    repeat (4) @(posedge clk_core_out);
    $display("latency: %0d beats, last bank reads per lane %0d %0d %0d %0d", beat_loaded.size(),
             last_read[0].size(), last_read[1].size(), last_read[2].size(), last_read[3].size());
    if (beat_loaded.size() != LINE_BEATS) begin
      $display("LATENCY FAIL: %0d beats left, not %0d", beat_loaded.size(), LINE_BEATS);
      $finish;
    end
    if (sampling_errors > 0) begin
      $display("LATENCY FAIL: the bench samples the lane's read pipeline after the edge (%0d cycles)", sampling_errors);
      $finish;
    end
    if (last_misplaced) begin
      $display("LATENCY FAIL: m_axis_tlast not on beat %0d alone", LINE_BEATS - 1);
      $finish;
    end
    if (pair_errors > 0) begin
      $display("LATENCY FAIL: %0d pairs in the merge with pair_last not on every %0dth pair", pair_errors, GROUP_PAIRS);
      $finish;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (last_read[lane].size() != LANE_GROUPS) begin
        $display("LATENCY FAIL: lane %0d made %0d last bank reads, not %0d", lane, last_read[lane].size(),
                 LANE_GROUPS);
        $finish;
      end
      if (head_loaded[lane].size() != LANE_GROUPS) begin
        $display("LATENCY FAIL: lane %0d loaded %0d first pairs from the merge, not %0d", lane,
                 head_loaded[lane].size(), LANE_GROUPS);
        $finish;
      end
      if (other_cycles[lane] > 0) begin
        $display("LATENCY FAIL: lane %0d, a first pair waited %0d cycles with its lane selected and the output free",
                 lane, other_cycles[lane]);
        $finish;
      end
      lane_worst[lane] = 0;
      lane_total[lane] = 0;
      lane_contention[lane] = 0;
      head_first[lane] = 1 << 30;
      head_last[lane] = 0;
    end

    // Measure each group from its last bank read to the load of the beat with its first result, less contention
    for (int group = 0; group < LINE_GROUPS; group++) begin
      lane = group % LANES;
      read_cycle = last_read[lane][group / LANES];
      beat = group * GROUP_SIZE / 2;
      // Check that the pair the merge popped is the beat the port carried
      if (head_loaded[lane][group / LANES] != beat_loaded[beat]) begin
        $display("LATENCY FAIL: group %0d, first pair popped at %0d but beat %0d loaded at %0d", group,
                 head_loaded[lane][group / LANES], beat, beat_loaded[beat]);
        $finish;
      end
      total = beat_loaded[beat] - read_cycle;
      contention = head_contention[lane][group / LANES];
      latency = total - contention;
      head_cycle = head_ready[lane][group / LANES] - read_cycle;
      if (head_cycle < head_first[lane])
        head_first[lane] = head_cycle;
      if (head_cycle > head_last[lane])
        head_last[lane] = head_cycle;
      if (latency > lane_worst[lane])
        lane_worst[lane] = latency;
      if (total > lane_total[lane])
        lane_total[lane] = total;
      if (contention > lane_contention[lane])
        lane_contention[lane] = contention;
      if (total > worst_total)
        worst_total = total;
      if (latency > worst) begin
        worst = latency;
        worst_group = group;
      end
      if (latency > limit) begin
        over++;
        if (over <= 5)
          $display("latency: group %0d on lane %0d, read at %0d, beat %0d at %0d, %0d contention: %0d cycles, over %0d",
                   group, lane, read_cycle, beat, beat_loaded[beat], contention, latency, limit);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("latency: lane %0d, %0d groups, uncontended at most %0d, total at most %0d, contention at most %0d cycles",
               lane, LANE_GROUPS, lane_worst[lane], lane_total[lane], lane_contention[lane]);
      $display("latency: lane %0d, read to merge head %0d to %0d; contention cycles loading %0d, arriving %0d, stalled %0d",
               lane, head_first[lane], head_last[lane], loading_cycles[lane], arriving_cycles[lane], stalled_cycles[lane]);
    end
    $display("FIGURE group_latency_cycles %0d", worst);
    $display("FIGURE group_latency_contended_cycles %0d", worst_total);
    if (over > 0)
      $display("LATENCY FAIL: %0d groups over %0d cycles without contention, worst %0d (group %0d)", over, limit, worst,
               worst_group);
    else
      $display("LATENCY PASS: worst %0d cycles without contention (group %0d), %0d with it, limit %0d", worst,
               worst_group, worst_total, limit);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #3ms;
    $display("LATENCY FAIL: time-out");
    $finish;
  end

endmodule
