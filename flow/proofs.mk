# Equivalence proofs of the mutants that no input sequence tells apart from the design

SBY ?= sby
PROOF_DIR ?= build/proofs
PROOF_SRC ?= .

.PHONY: proofs proof-right-resumed proof-queue-expired

proofs: proof-right-resumed

# Mutant 97 of sign-off's draw: u_sequencer.right_resumed is never reset
# The sed script must remove both assignments from the reset block and add one plain flop, or the
# proof would compare the design with itself.
proof-right-resumed:
	@echo "proofs: right_resumed never reset, stm_row_sequencer"
	mkdir -p $(PROOF_DIR)
	sed -f $(PROOF_SRC)/tests/proofs/right_resumed.sed $(PROOF_SRC)/rtl/stm_row_sequencer.sv > $(PROOF_DIR)/stm_row_sequencer_mutant.sv
	test "$$(grep -c "^      right_resumed <= " $(PROOF_DIR)/stm_row_sequencer_mutant.sv)" = 0
	test "$$(grep -c "^    right_resumed <= right_resumed_next;" $(PROOF_DIR)/stm_row_sequencer_mutant.sv)" = 1
	sed "s|@ROOT@|$(abspath $(PROOF_SRC))|; s|@WORK@|$(abspath $(PROOF_DIR))|" $(PROOF_SRC)/tests/proofs/right_resumed.sby \
	  > $(PROOF_DIR)/right_resumed.sby
	$(SBY) -f $(PROOF_DIR)/right_resumed.sby
	@echo "proofs: right_resumed PASS"

# Registered expiry flags of the row sequencer's queues, against the newest frame
# Only the patched sequencer has these flags, so eco-proofs runs this proof and proofs does not.
proof-queue-expired:
	@echo "proofs: queue expiry flags, stm_row_sequencer"
	mkdir -p $(PROOF_DIR)
	sed "s|@ROOT@|$(abspath $(PROOF_SRC))|" $(PROOF_SRC)/tests/proofs/queue_expired.sby > $(PROOF_DIR)/queue_expired.sby
	$(SBY) -f $(PROOF_DIR)/queue_expired.sby
	@echo "proofs: queue expiry flags PASS"
