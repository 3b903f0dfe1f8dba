// Row sequencer miter for the mutant whose right_resumed is never reset

module right_resumed_miter (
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
  input  logic        row_written,
  input  logic [1:0]  written_slot,
  input  logic [10:0] written_length,
  input  logic        issue_ready,
  input  logic [9:0]  loaded_offset,
  input  logic [7:0]  loaded_t1,
  input  logic [7:0]  loaded_t2,
  input  logic        line_done,
  input  logic        line_sent
);

  localparam int OUTPUT_BITS = 1 + 2 + 1 + 2 + 9 + 1 + 1 + 8 + 1 + 1 + 1 + 11 + 32 + 1 + 10 + 8 + 8
                               + 1 + 1 + 1 + 1 + 1;

  logic [OUTPUT_BITS-1:0] design_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  // Drive the design and its mutant from the same inputs
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic        left_store;
    logic [1:0]  left_slot;
    logic        issue_valid;
    logic [1:0]  issue_slot;
    logic [8:0]  issue_word;
    logic        issue_zero_low;
    logic        issue_zero_high;
    logic [7:0]  issue_group;
    logic        issue_half;
    logic        issue_last;
    logic        write_valid;
    logic [10:0] write_address;
    logic [31:0] write_data;
    logic        write_last;
    logic [9:0]  cfg_offset;
    logic [7:0]  cfg_t1;
    logic [7:0]  cfg_t2;
    logic        line_push;
    logic        line_overrun;
    logic        line_first;
    logic        overrun_event;
    logic        dropped_event;
    logic [OUTPUT_BITS-1:0] outputs;

    if (copy == 0) begin : g_design
      stm_row_sequencer u_sequencer (.*);
    end else begin : g_mutant
      stm_row_sequencer_mutant u_sequencer (.*);
    end

    assign outputs = {left_store, left_slot, issue_valid, issue_slot, issue_word, issue_zero_low,
                      issue_zero_high, issue_group, issue_half, issue_last, write_valid, write_address,
                      write_data, write_last, cfg_offset, cfg_t1, cfg_t2, line_push, line_overrun,
                      line_first, overrun_event, dropped_event};
  end

  assign design_outputs = g_copy[0].outputs;
  assign mutant_outputs = g_copy[1].outputs;

  // Hold every other register equal in both copies, which makes the comparison inductive
  always_comb begin
    assert (g_copy[0].g_design.u_sequencer.slot_length[3] == g_copy[1].g_mutant.u_sequencer.slot_length[3]);
    assert (g_copy[0].g_design.u_sequencer.slot_length[2] == g_copy[1].g_mutant.u_sequencer.slot_length[2]);
    assert (g_copy[0].g_design.u_sequencer.slot_length[1] == g_copy[1].g_mutant.u_sequencer.slot_length[1]);
    assert (g_copy[0].g_design.u_sequencer.slot_length[0] == g_copy[1].g_mutant.u_sequencer.slot_length[0]);
    assert (g_copy[0].g_design.u_sequencer.cfg_offset == g_copy[1].g_mutant.u_sequencer.cfg_offset);
    assert (g_copy[0].g_design.u_sequencer.cfg_t1 == g_copy[1].g_mutant.u_sequencer.cfg_t1);
    assert (g_copy[0].g_design.u_sequencer.cfg_t2 == g_copy[1].g_mutant.u_sequencer.cfg_t2);
    assert (g_copy[0].g_design.u_sequencer.decided_name == g_copy[1].g_mutant.u_sequencer.decided_name);
    assert (g_copy[0].g_design.u_sequencer.decided_valid == g_copy[1].g_mutant.u_sequencer.decided_valid);
    assert (g_copy[0].g_design.u_sequencer.dropped_event == g_copy[1].g_mutant.u_sequencer.dropped_event);
    assert (g_copy[0].g_design.u_sequencer.dropping == g_copy[1].g_mutant.u_sequencer.dropping);
    assert (g_copy[0].g_design.u_sequencer.feed_active == g_copy[1].g_mutant.u_sequencer.feed_active);
    assert (g_copy[0].g_design.u_sequencer.feed_group == g_copy[1].g_mutant.u_sequencer.feed_group);
    assert (g_copy[0].g_design.u_sequencer.feed_group_beat == g_copy[1].g_mutant.u_sequencer.feed_group_beat);
    assert (g_copy[0].g_design.u_sequencer.feed_half == g_copy[1].g_mutant.u_sequencer.feed_half);
    assert (g_copy[0].g_design.u_sequencer.feed_length == g_copy[1].g_mutant.u_sequencer.feed_length);
    assert (g_copy[0].g_design.u_sequencer.feed_slot == g_copy[1].g_mutant.u_sequencer.feed_slot);
    assert (g_copy[0].g_design.u_sequencer.feed_word == g_copy[1].g_mutant.u_sequencer.feed_word);
    assert (g_copy[0].g_design.u_sequencer.flight_count == g_copy[1].g_mutant.u_sequencer.flight_count);
    assert (g_copy[0].g_design.u_sequencer.flight_half == g_copy[1].g_mutant.u_sequencer.flight_half);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[0].name == g_copy[1].g_mutant.u_sequencer.g_left_entry[0].name);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[0].slot == g_copy[1].g_mutant.u_sequencer.g_left_entry[0].slot);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[1].name == g_copy[1].g_mutant.u_sequencer.g_left_entry[1].name);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[1].slot == g_copy[1].g_mutant.u_sequencer.g_left_entry[1].slot);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[2].name == g_copy[1].g_mutant.u_sequencer.g_left_entry[2].name);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[2].slot == g_copy[1].g_mutant.u_sequencer.g_left_entry[2].slot);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[3].name == g_copy[1].g_mutant.u_sequencer.g_left_entry[3].name);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[3].slot == g_copy[1].g_mutant.u_sequencer.g_left_entry[3].slot);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[4].name == g_copy[1].g_mutant.u_sequencer.g_left_entry[4].name);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[4].slot == g_copy[1].g_mutant.u_sequencer.g_left_entry[4].slot);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[5].name == g_copy[1].g_mutant.u_sequencer.g_left_entry[5].name);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[5].slot == g_copy[1].g_mutant.u_sequencer.g_left_entry[5].slot);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[6].name == g_copy[1].g_mutant.u_sequencer.g_left_entry[6].name);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[6].slot == g_copy[1].g_mutant.u_sequencer.g_left_entry[6].slot);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[7].name == g_copy[1].g_mutant.u_sequencer.g_left_entry[7].name);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[7].slot == g_copy[1].g_mutant.u_sequencer.g_left_entry[7].slot);
    assert (g_copy[0].g_design.u_sequencer.g_right_entry[0].name == g_copy[1].g_mutant.u_sequencer.g_right_entry[0].name);
    assert (g_copy[0].g_design.u_sequencer.g_right_entry[1].name == g_copy[1].g_mutant.u_sequencer.g_right_entry[1].name);
    assert (g_copy[0].g_design.u_sequencer.g_right_entry[2].name == g_copy[1].g_mutant.u_sequencer.g_right_entry[2].name);
    assert (g_copy[0].g_design.u_sequencer.g_right_entry[3].name == g_copy[1].g_mutant.u_sequencer.g_right_entry[3].name);
    assert (g_copy[0].g_design.u_sequencer.g_right_entry[4].name == g_copy[1].g_mutant.u_sequencer.g_right_entry[4].name);
    assert (g_copy[0].g_design.u_sequencer.g_right_entry[5].name == g_copy[1].g_mutant.u_sequencer.g_right_entry[5].name);
    assert (g_copy[0].g_design.u_sequencer.g_right_entry[6].name == g_copy[1].g_mutant.u_sequencer.g_right_entry[6].name);
    assert (g_copy[0].g_design.u_sequencer.g_right_entry[7].name == g_copy[1].g_mutant.u_sequencer.g_right_entry[7].name);
    assert (g_copy[0].g_design.u_sequencer.half_busy == g_copy[1].g_mutant.u_sequencer.half_busy);
    assert (g_copy[0].g_design.u_sequencer.left_count == g_copy[1].g_mutant.u_sequencer.left_count);
    assert (g_copy[0].g_design.u_sequencer.left_head == g_copy[1].g_mutant.u_sequencer.left_head);
    assert (g_copy[0].g_design.u_sequencer.left_queue_complete == g_copy[1].g_mutant.u_sequencer.left_queue_complete);
    assert (g_copy[0].g_design.u_sequencer.left_queue_paired == g_copy[1].g_mutant.u_sequencer.left_queue_paired);
    assert (g_copy[0].g_design.u_sequencer.left_queue_stored == g_copy[1].g_mutant.u_sequencer.left_queue_stored);
    assert (g_copy[0].g_design.u_sequencer.left_queue_valid == g_copy[1].g_mutant.u_sequencer.left_queue_valid);
    assert (g_copy[0].g_design.u_sequencer.left_resumed == g_copy[1].g_mutant.u_sequencer.left_resumed);
    assert (g_copy[0].g_design.u_sequencer.left_slot == g_copy[1].g_mutant.u_sequencer.left_slot);
    assert (g_copy[0].g_design.u_sequencer.left_store == g_copy[1].g_mutant.u_sequencer.left_store);
    assert (g_copy[0].g_design.u_sequencer.left_tail == g_copy[1].g_mutant.u_sequencer.left_tail);
    assert (g_copy[0].g_design.u_sequencer.line_first == g_copy[1].g_mutant.u_sequencer.line_first);
    assert (g_copy[0].g_design.u_sequencer.line_overrun == g_copy[1].g_mutant.u_sequencer.line_overrun);
    assert (g_copy[0].g_design.u_sequencer.line_push == g_copy[1].g_mutant.u_sequencer.line_push);
    assert (g_copy[0].g_design.u_sequencer.overrun_event == g_copy[1].g_mutant.u_sequencer.overrun_event);
    assert (g_copy[0].g_design.u_sequencer.owed == g_copy[1].g_mutant.u_sequencer.owed);
    assert (g_copy[0].g_design.u_sequencer.resume_open == g_copy[1].g_mutant.u_sequencer.resume_open);
    assert (g_copy[0].g_design.u_sequencer.right_count == g_copy[1].g_mutant.u_sequencer.right_count);
    assert (g_copy[0].g_design.u_sequencer.right_half == g_copy[1].g_mutant.u_sequencer.right_half);
    assert (g_copy[0].g_design.u_sequencer.right_head == g_copy[1].g_mutant.u_sequencer.right_head);
    assert (g_copy[0].g_design.u_sequencer.right_queue_complete == g_copy[1].g_mutant.u_sequencer.right_queue_complete);
    assert (g_copy[0].g_design.u_sequencer.right_queue_half == g_copy[1].g_mutant.u_sequencer.right_queue_half);
    assert (g_copy[0].g_design.u_sequencer.right_queue_paired == g_copy[1].g_mutant.u_sequencer.right_queue_paired);
    assert (g_copy[0].g_design.u_sequencer.right_queue_stored == g_copy[1].g_mutant.u_sequencer.right_queue_stored);
    assert (g_copy[0].g_design.u_sequencer.right_queue_valid == g_copy[1].g_mutant.u_sequencer.right_queue_valid);
    assert (g_copy[0].g_design.u_sequencer.right_store == g_copy[1].g_mutant.u_sequencer.right_store);
    assert (g_copy[0].g_design.u_sequencer.right_tail == g_copy[1].g_mutant.u_sequencer.right_tail);
    assert (g_copy[0].g_design.u_sequencer.searched_frame == g_copy[1].g_mutant.u_sequencer.searched_frame);
    assert (g_copy[0].g_design.u_sequencer.searched_valid == g_copy[1].g_mutant.u_sequencer.searched_valid);
    assert (g_copy[0].g_design.u_sequencer.slot_busy == g_copy[1].g_mutant.u_sequencer.slot_busy);
    assert (g_copy[0].g_design.u_sequencer.stage_data == g_copy[1].g_mutant.u_sequencer.stage_data);
    assert (g_copy[0].g_design.u_sequencer.stage_index == g_copy[1].g_mutant.u_sequencer.stage_index);
    assert (g_copy[0].g_design.u_sequencer.stage_last == g_copy[1].g_mutant.u_sequencer.stage_last);
    assert (g_copy[0].g_design.u_sequencer.stage_valid == g_copy[1].g_mutant.u_sequencer.stage_valid);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[0].u_gate.u_cell.enable_latched == g_copy[1].g_mutant.u_sequencer.g_left_entry[0].u_gate.u_cell.enable_latched);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[1].u_gate.u_cell.enable_latched == g_copy[1].g_mutant.u_sequencer.g_left_entry[1].u_gate.u_cell.enable_latched);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[2].u_gate.u_cell.enable_latched == g_copy[1].g_mutant.u_sequencer.g_left_entry[2].u_gate.u_cell.enable_latched);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[3].u_gate.u_cell.enable_latched == g_copy[1].g_mutant.u_sequencer.g_left_entry[3].u_gate.u_cell.enable_latched);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[4].u_gate.u_cell.enable_latched == g_copy[1].g_mutant.u_sequencer.g_left_entry[4].u_gate.u_cell.enable_latched);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[5].u_gate.u_cell.enable_latched == g_copy[1].g_mutant.u_sequencer.g_left_entry[5].u_gate.u_cell.enable_latched);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[6].u_gate.u_cell.enable_latched == g_copy[1].g_mutant.u_sequencer.g_left_entry[6].u_gate.u_cell.enable_latched);
    assert (g_copy[0].g_design.u_sequencer.g_left_entry[7].u_gate.u_cell.enable_latched == g_copy[1].g_mutant.u_sequencer.g_left_entry[7].u_gate.u_cell.enable_latched);
    assert (g_copy[0].g_design.u_sequencer.g_right_entry[0].u_gate.u_cell.enable_latched == g_copy[1].g_mutant.u_sequencer.g_right_entry[0].u_gate.u_cell.enable_latched);
    assert (g_copy[0].g_design.u_sequencer.g_right_entry[1].u_gate.u_cell.enable_latched == g_copy[1].g_mutant.u_sequencer.g_right_entry[1].u_gate.u_cell.enable_latched);
    assert (g_copy[0].g_design.u_sequencer.g_right_entry[2].u_gate.u_cell.enable_latched == g_copy[1].g_mutant.u_sequencer.g_right_entry[2].u_gate.u_cell.enable_latched);
    assert (g_copy[0].g_design.u_sequencer.g_right_entry[3].u_gate.u_cell.enable_latched == g_copy[1].g_mutant.u_sequencer.g_right_entry[3].u_gate.u_cell.enable_latched);
    assert (g_copy[0].g_design.u_sequencer.g_right_entry[4].u_gate.u_cell.enable_latched == g_copy[1].g_mutant.u_sequencer.g_right_entry[4].u_gate.u_cell.enable_latched);
    assert (g_copy[0].g_design.u_sequencer.g_right_entry[5].u_gate.u_cell.enable_latched == g_copy[1].g_mutant.u_sequencer.g_right_entry[5].u_gate.u_cell.enable_latched);
    assert (g_copy[0].g_design.u_sequencer.g_right_entry[6].u_gate.u_cell.enable_latched == g_copy[1].g_mutant.u_sequencer.g_right_entry[6].u_gate.u_cell.enable_latched);
    assert (g_copy[0].g_design.u_sequencer.g_right_entry[7].u_gate.u_cell.enable_latched == g_copy[1].g_mutant.u_sequencer.g_right_entry[7].u_gate.u_cell.enable_latched);
  end

  // Let right_resumed differ only while no drop is in progress, where nothing reads it
  always_comb begin
    assert (!g_copy[0].g_design.u_sequencer.dropping
            || g_copy[0].g_design.u_sequencer.right_resumed == g_copy[1].g_mutant.u_sequencer.right_resumed);
  end

  // Compare every output at every step
  always_comb begin
    assert (design_outputs == mutant_outputs);
  end

endmodule
