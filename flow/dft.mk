# Scan stitching and the scan shift simulation

# Make reads this file before pnr.mk, so the folders get the same defaults here, and the
# prerequisites that use pnr.mk's functions are expanded a second time, once every file is read
LANE_DIR ?= build/stm_lane
TOP_DIR ?= build/huangshan_stm

.PHONY: stitch-lane stitch-top scan-shift scan-shift-final
.SECONDEXPANSION:

# Stitch the chains of each placed level
$(LANE_DIR)/5_stitch.odb: $(LANE_DIR)/5_place.odb $$(call stamps,flow/lane/stitch.tcl flow/scan_stitch.tcl) \
  $$(lane_common)
	$(call run_stage,$(lane_env),flow/lane/stitch.tcl)
$(TOP_DIR)/5_stitch.odb: $(TOP_DIR)/5_place.odb $$(call stamps,flow/top/stitch.tcl flow/top/blocks.tcl flow/scan_stitch.tcl) \
  $$(top_common)
	$(call run_stage,$(top_env),flow/top/stitch.tcl)

stitch-lane: $(LANE_DIR)/5_stitch.odb
stitch-top: $(TOP_DIR)/5_stitch.odb

# Shift patterns through every chain of the lane and of the flat design
scan-shift: $(LANE_DIR)/5_stitch.odb $(TOP_DIR)/5_stitch.odb
	LANE_DIR=$(LANE_DIR) TOP_DIR=$(TOP_DIR) THREADS=$(THREADS) sh scripts/scan_shift.sh

# Shift the same patterns through the final netlists
scan-shift-final: $(LANE_DIR)/8_final.v $(TOP_DIR)/8_final.v
	LANE_DIR=$(LANE_DIR) TOP_DIR=$(TOP_DIR) THREADS=$(THREADS) OUT=build/scan_shift_final \
	  LANE_VERILOG=$(LANE_DIR)/8_final.v TOP_VERILOG=$(TOP_DIR)/8_final.v sh scripts/scan_shift.sh
