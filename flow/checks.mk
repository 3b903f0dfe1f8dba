# Own checks of the targets that sign-off does not measure

OPENROAD ?= openroad
PYTHON_EXE ?= python3
LANE_DIR ?= build/stm_lane
TOP_DIR ?= build/huangshan_stm

# Take a level's latest database, or name the final one so that a missing database fails
latest_db = $(firstword $(wildcard $(addprefix $(1)/,8_final.odb 7_route.odb 6_cts.odb 5_place.odb)) $(1)/8_final.odb)

PLL_DB ?= $(call latest_db,$(TOP_DIR))
TOPMETAL2_LAYOUT ?= $(firstword $(wildcard $(TOP_DIR)/6_final.gds) $(call latest_db,$(TOP_DIR)))
HOLD_DBS ?= $(call latest_db,$(LANE_DIR)) $(call latest_db,$(TOP_DIR))
LATENCY_LIMIT ?= 16

.PHONY: check-pll check-topmetal2 check-hold-buffers check-latency check-antenna check-own

# PLL halo, routing over the PLL and its analog supply
check-pll:
	CHECK_DB=$(PLL_DB) $(OPENROAD) -no_init -exit scripts/check_pll.tcl

# TopMetal2 spacing beside lines wider than 5 um
check-topmetal2:
	CHECK_LAYOUT=$(TOPMETAL2_LAYOUT) $(PYTHON_EXE) scripts/check_topmetal2.py

# Hold buffer area at each level
check-hold-buffers:
	@status=0; \
	for database in $(HOLD_DBS); do \
	  CHECK_DB=$$database $(OPENROAD) -no_init -exit scripts/check_hold_buffers.tcl || status=1; \
	done; \
	exit $$status

# Antennas in the top's layout, nets into the lanes included, with the stricter copy of the kit's deck
# It takes about half an hour, so check-own leaves it out and make signoff runs it.
check-antenna:
	LAYOUT=$(TOP_DIR)/6_final.gds sh scripts/check_antenna.sh

# Group latency on the RTL
check-latency:
	LIMIT=$(LATENCY_LIMIT) sh scripts/check_latency.sh

# Placed cells by class at each level and in the whole design
.PHONY: count-cells
count-cells:
	COUNT_DBS="$(LANE_DIR)/8_final.odb $(TOP_DIR)/8_final.odb" $(OPENROAD) -no_init -exit scripts/count_cells.tcl

# Run every own check, and report each one's verdict
check-own:
	@status=0; \
	for target in check-pll check-topmetal2 check-hold-buffers check-latency; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
