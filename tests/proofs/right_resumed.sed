# Mutant of the row sequencer without the reset of right_resumed
s/^module stm_row_sequencer (/module stm_row_sequencer_mutant (/
/^      right_resumed <= 1'b0;$/d
/^      right_resumed <= right_resumed_next;$/d
s|^  // Feed the searched line's groups to the lanes in turn$|  always_ff @(posedge clk) begin\n    right_resumed <= right_resumed_next;\n  end\n\n&|
