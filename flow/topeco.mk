# Functional ECO on the release 1.0 top

ECO_PATCH ?= eco/frame_naming.patch
ECO_SRC ?= build/eco/src
ECO_DIR ?= build/huangshan_stm_eco
ECO_SIGNOFF_DIR ?= build/signoff/huangshan_stm_eco
STDCELL_SLOW_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco-src synth-eco eco-top signoff-eco eco-checks

# Apply the patch to a copy of the frozen sources
# The copy holds the RTL, the bench, the model and the cases, which the patch changes together.
ECO_SOURCES := $(shell git ls-files rtl tb model tests 2>/dev/null)
$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_SOURCES) $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	@echo "eco-src: $(ECO_PATCH) applied in $(ECO_SRC)"
	touch $@
eco-src: $(ECO_SRC)/applied

# Synthesize the patched top as the release's top was synthesized
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
$(ECO_DIR)/1_synth.v: $(ECO_SRC)/applied $(LANE_RTL) $(PLL_SLOW_LIB) flow/synth.tcl flow/synth.mk
	@mkdir -p $(@D)
	@echo "synth-eco: yosys, log in $(@D)/1_synth.log"
	@SYNTH_TOP=huangshan_stm SYNTH_OUT=$(@D) SYNTH_FILES="$(ECO_RTL)" SYNTH_PARTITIONS=stm_lane SYNTH_PARTITION_FILES="$(LANE_RTL)" \
	SYNTH_MACRO_LIBS="$(STAGING_SLOW_LIB) $(BANK_SLOW_LIB) $(PLL_SLOW_LIB)" SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) SYNTH_ABC=$(SYNTH_ABC) \
	yosys -q -l $(@D)/1_synth.log -c flow/synth.tcl
	@grep -E "cells$$|Chip area" $(@D)/1_synth.stat.txt
synth-eco: $(ECO_DIR)/1_synth.v

# Compare the release's netlist with the patched one
# Logic that proves equal to a net of the release is taken from the release. The rest, with the sinks
# that it feeds, is the patch.
eco_json = JSON_MACRO_LIBS="$(STAGING_SLOW_LIB) $(PLL_SLOW_LIB) $(LANE_HANDOFF)/stm_lane_slow.lib" \
  JSON_NETLIST=$(1) JSON_OUT=$(2) yosys -q -c flow/netlist_json.tcl
$(ECO_DIR)/eco_diff.json: $(TOP_DIR)/1_synth.v $(ECO_DIR)/1_synth.v $(LANE_HANDOFF)/stm_lane_slow.lib flow/netlist_json.tcl \
  flow/netlist_diff.py
	$(call eco_json,$(TOP_DIR)/1_synth.v,$(ECO_DIR)/release_netlist.json)
	$(call eco_json,$(ECO_DIR)/1_synth.v,$(ECO_DIR)/patched_netlist.json)
	python3 flow/netlist_diff.py $(ECO_DIR)/release_netlist.json $(ECO_DIR)/patched_netlist.json --top huangshan_stm \
	  --liberty $(STDCELL_SLOW_LIB) --out $@

# Patch the release's final top, then extract, repair and finish as the release's top did
# The stage runs at a thread count of its own, which its routed result follows. Runs R to U ran at 8.
ECO_THREADS ?= 12
eco_env = $(top_backend_env) THREADS=$(ECO_THREADS) BUILD_DIR=$(ECO_DIR) NETLIST=$(ECO_DIR)/1_synth.v ECO_START=$(TOP_DIR)/8_final.odb \
  ECO_DIFF=$(ECO_DIR)/eco_diff.json ECO_CHAINS=$(TOP_DIR)/scan_chains.txt
eco_common = $(call stamps,flow/top/eco_common.tcl) $(top_backend_common)
# The patch is placed in one session, placed again by timing in two more, and repaired on its global
# routes in the next ones, a step each, since only a session's first estimate reads the routes of
# every net in full.
$(ECO_DIR)/9_patch_place.odb: $(TOP_DIR)/8_final.odb $(ECO_DIR)/eco_diff.json \
  $(call stamps,flow/top/eco_patch.tcl flow/top/eco_patch_timing.tcl flow/top/eco_patch_repair.tcl) $(eco_common)
	$(call run_stage,$(eco_env),flow/top/eco_patch.tcl,9_patch_legal)
	$(call run_stage,$(eco_env) PLACE_STEP=plan,flow/top/eco_patch_timing.tcl,9_patch_timing_plan)
	$(call run_stage,$(eco_env) PLACE_STEP=apply,flow/top/eco_patch_timing.tcl,9_patch_timing_apply)
	@for step in design timing check; do \
	  echo "== 9_patch_repair $$step $$(date +%T)"; \
	  $(eco_env) PATCH_STEP=$$step $(OPENROAD) -no_init -exit -log $(ECO_DIR)/logs/9_patch_repair_$$step.log \
	    flow/top/eco_patch_repair.tcl || exit 1; \
	done
$(ECO_DIR)/scan_chains.txt: $(ECO_DIR)/9_patch_place.odb

# Route in rounds of a session each, until no marker is left
# The repair pass on the release build kept one marker against a supply from its sixth round to its
# tenth, and its eleventh, with the nets round that marker free, cleared it.
# Arguments: the rounds' stage name, the input database, the output database, and the file of cell
# places that the first round routes the changes against.
eco_rounds = rm -f $(ECO_DIR)/$(3).odb; \
  for round in 1 2 3 4 5 6 7 8 9 10 11 12; do \
    echo "== $(1) round $$round $$(date +%T)"; \
    $(eco_env) ROUTE_STAGE=$(1) ROUTE_INPUT=$(2) ROUTE_OUTPUT=$(3) ROUTE_PLACES=$(ECO_DIR)/reports/$(4) \
      ROUTE_ROUND=$$round $(OPENROAD) -no_init -exit -log $(ECO_DIR)/logs/$(1)_$$round.log flow/top/eco_route.tcl \
      || exit 1; \
    test -f $(ECO_DIR)/$(3).odb && break; \
  done; \
  test -f $(ECO_DIR)/$(3).odb || { echo "ECO: $(1) left markers after twelve rounds"; exit 1; }
eco_route_scripts = $(call stamps,flow/top/eco_route.tcl flow/top/eco_fill.tcl flow/detail_route.tcl)
$(ECO_DIR)/9_patch.odb: $(ECO_DIR)/9_patch_place.odb $(eco_route_scripts) $(eco_common)
	@$(call eco_rounds,9_patch_route,9_patch_place,9_patch_routed,9_patch_start_cells.txt)
	$(call run_stage,$(eco_env) FILL_INPUT=9_patch_routed FILL_OUTPUT=9_patch,flow/top/eco_fill.tcl,9_patch)
$(ECO_DIR)/9_patch.spef: $(ECO_DIR)/9_patch.odb $(eco_extract)
	$(call run_stage,$(eco_env) EXTRACT_INPUT=9_patch,flow/extract.tcl,9_patch_extract)

# Repair on the extracted wires, route in rounds, then repair antennas and route again, up to three
# times, and fill
# Arguments: the pass's stage name and its input, a routed and extracted database.
define eco_pass
$(call run_stage,$(eco_env) REPAIR_INPUT=$(2) REPAIR_STAGE=$(1),flow/top/eco_repair.tcl,$(1)_place)
$(call eco_pass_route,$(1))
endef
# Arguments: the pass's stage name, whose placed database and places the pass has written.
define eco_pass_route
@$(call eco_rounds,$(1)_route,$(1)_place,$(1)_routed,$(1)_places.txt)
@rm -f $(ECO_DIR)/reports/$(1)_routed_antenna_clean.txt; \
for antenna in 1 2 3; do \
  echo "== $(1) antenna round $$antenna $$(date +%T)"; \
  $(eco_env) ANTENNA_INPUT=$(1)_routed ANTENNA_STAGE=$(1)_antenna $(OPENROAD) -no_init -exit \
    -log $(ECO_DIR)/logs/$(1)_antenna_step_$$antenna.log flow/top/eco_antenna.tcl || exit 1; \
  test -f $(ECO_DIR)/reports/$(1)_routed_antenna_clean.txt && break; \
  $(call eco_rounds,$(1)_antenna,$(1)_antenna,$(1)_routed,$(1)_antenna_places.txt); \
done; \
test -f $(ECO_DIR)/reports/$(1)_routed_antenna_clean.txt || { echo "ECO: antennas remain"; exit 1; }
$(call run_stage,$(eco_env) FILL_INPUT=$(1)_routed FILL_OUTPUT=$(1),flow/top/eco_fill.tcl,$(1))
endef
eco_pass_scripts = $(call stamps,flow/top/eco_repair.tcl flow/top/eco_antenna.tcl flow/resize.tcl) \
  $(eco_route_scripts) $(eco_common)
eco_extract = $(call stamps,flow/extract.tcl flow/extraction.tcl flow/common.tcl)

# Repair the patch on its extracted wires
# A second repair pass on the repaired top's wires took an hour and left the worst setup slack where it
# was (run S, -0.483 to -0.501 ns; run Q, -0.079 to -0.068 ns), and is left out.
$(ECO_DIR)/9_repair.odb: $(ECO_DIR)/9_patch.spef $(eco_pass_scripts)
	$(call eco_pass,9_repair,9_patch)
$(ECO_DIR)/9_repair.spef: $(ECO_DIR)/9_repair.odb $(eco_extract)
	$(call run_stage,$(eco_env) EXTRACT_INPUT=9_repair,flow/extract.tcl,9_repair_extract)

# Resize and move the cells on the last setup paths of the repaired top, then route, repair antennas
# and fill as a pass does
# The plan reads the repaired top's extracted wires through every trial resize. A repair pass's own
# estimate read its changed nets 0.3 ns faster than they came out routed.
$(ECO_DIR)/9_close.odb: $(ECO_DIR)/9_repair.spef $(call stamps,flow/top/eco_close.tcl flow/top/eco_antenna.tcl flow/resize.tcl) \
  $(eco_route_scripts) $(eco_common)
	$(call run_stage,$(eco_env) CLOSE_STEP=plan CLOSE_INPUT=9_repair,flow/top/eco_close.tcl,9_close_plan)
	$(call run_stage,$(eco_env) CLOSE_STEP=apply CLOSE_INPUT=9_repair,flow/top/eco_close.tcl,9_close_place)
	$(call eco_pass_route,9_close)

# Give the kept nets their release wires back where the detailed check allows, in rounds of a session
# each
ECO_RESTORE_INPUT ?= 9_close
$(ECO_DIR)/9_restore.odb: $(ECO_DIR)/$(ECO_RESTORE_INPUT).odb $(call stamps,flow/top/eco_restore.tcl flow/common.tcl)
	@rm -f $@; \
	for round in 1 2 3 4 5 6 7 8 9 10 11 12; do \
	  echo "== 9_restore round $$round $$(date +%T)"; \
	  $(eco_env) RESTORE_INPUT=$(ECO_RESTORE_INPUT) RESTORE_OUTPUT=9_restore RESTORE_ROUND=$$round $(OPENROAD) -no_init -exit \
	    -log $(ECO_DIR)/logs/9_restore_$$round.log flow/top/eco_restore.tcl || exit 1; \
	  test -f $@ && break; \
	done; \
	test -f $@ || { echo "ECO: restored wires left markers after twelve rounds"; exit 1; }
$(ECO_DIR)/8_final.odb: $(ECO_DIR)/9_restore.odb $(call stamps,flow/top/final.tcl flow/extraction.tcl) $(top_backend_common)
	$(call run_stage,$(eco_env) FINAL_INPUT=9_restore,flow/top/final.tcl)
$(ECO_DIR)/8_final.def $(ECO_DIR)/8_final.spef $(ECO_DIR)/8_final.v: $(ECO_DIR)/8_final.odb
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/8_final.def $(ECO_DIR)/8_final.odb $(LANE_GDS_FILE) $(call stamps,flow/lane/gds.py)
	@echo "== 6_final.gds of the ECO"
	$(PYTHON_EXE) flow/lane/gds.py $< $@ --top huangshan_stm --tech $(TOP_PLATFORM)/sg13g2.lyt \
	  --lef $(TOP_LEFS) --gds $(TOP_GDS) $(LANE_GDS_FILE) --black-box stm_pll 2>&1 | tee $(ECO_DIR)/logs/6_final_gds.log; \
	  exit $${PIPESTATUS[0]}
eco-top: $(ECO_DIR)/6_final.gds $(ECO_DIR)/8_final.v $(ECO_DIR)/8_final.spef $(ECO_DIR)/scan_chains.txt

# Count the ECO's cell changes against the release's top, and write the frozen part of its sign-off
# configuration from them
$(ECO_DIR)/reports/eco_cells.txt: $(ECO_DIR)/8_final.odb scripts/eco_cells.tcl
	ECO_START_CELLS=$(ECO_DIR)/reports/9_patch_start_cells.txt ECO_CELLS_REPORT=$@ ECO_DB=$< \
	  $(OPENROAD) -no_init -exit scripts/eco_cells.tcl
.PHONY: eco-frozen
eco-frozen: $(ECO_DIR)/reports/eco_cells.txt
	python3 scripts/eco_frozen.py $< --start $(TOP_DIR)/8_final.odb --out signoff/huangshan_stm_eco_frozen.toml

# Picture of the changed region round the row sequencer, for the run record
runs/huangshan_stm_eco.png: $(ECO_DIR)/reports/eco_cells.txt scripts/eco_png.py
	python3 scripts/eco_png.py $(ECO_DIR)/reports/eco_cells_boxes.txt $@ --area 1250 1050 1850 1450 --width 1200

# Sign the ECO's top off
signoff-eco: eco-top views-lane $(ECO_SRC)/applied
	signoff run signoff/huangshan_stm_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Run the project's own checks on the ECO's top and the patched RTL
# Each check runs, so that one failure does not hide the next.
ECO_CHECKS = eco-flat-timing eco-scan-shift eco-floorplan eco-flops eco-own eco-antenna eco-xcheck eco-proofs \
  eco-reset-events
eco_levels = TOP_DIR=$(ECO_DIR) FLAT_TOP_SIGNOFF=$(ECO_SIGNOFF_DIR) FLAT_DIR=build/flat_eco
.PHONY: $(ECO_CHECKS)
eco-checks:
	@status=0; \
	for check in $(ECO_CHECKS); do \
	  echo "== $$check $$(date +%T)"; \
	  $(MAKE) --no-print-directory $$check || { echo "eco-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status
eco-flat-timing:
	$(MAKE) --no-print-directory $(eco_levels) flat-timing
eco-scan-shift: $(ECO_DIR)/8_final.v $(LANE_DIR)/8_final.v
	LANE_DIR=$(LANE_DIR) TOP_DIR=$(ECO_DIR) THREADS=$(THREADS) OUT=build/scan_shift_eco \
	  LANE_VERILOG=$(LANE_DIR)/8_final.v TOP_VERILOG=$(ECO_DIR)/8_final.v sh scripts/scan_shift.sh
eco-floorplan: $(ECO_DIR)/8_final.odb
	$(top_env) CHECK_DB=$(ECO_DIR)/8_final.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	SUPPLY_CONFIG=signoff/huangshan_stm_eco.toml SUPPLY_DB=$(ECO_DIR)/8_final.odb $(OPENROAD) -no_init -exit \
	  scripts/check_supply_points.tcl
eco-flops: $(ECO_DIR)/reports/eco_cells.txt
	$(eco_env) CHECK_DB=$(ECO_DIR)/8_final.odb ECO_CELLS=$< $(OPENROAD) -no_init -exit scripts/check_eco_flops.tcl
eco-own: $(ECO_SRC)/applied
	@status=0; \
	for target in check-pll check-topmetal2 check-hold-buffers; do \
	  $(MAKE) --no-print-directory $(eco_levels) $$target || status=1; \
	done; \
	RTL_DIR=$(ECO_SRC)/rtl OUT=build/checks/latency_eco LIMIT=$(LATENCY_LIMIT) sh scripts/check_latency.sh || status=1; \
	exit $$status
eco-antenna: $(ECO_DIR)/6_final.gds
	LAYOUT=$(ECO_DIR)/6_final.gds OUT=build/checks/antenna_eco sh scripts/check_antenna.sh
eco-xcheck: $(ECO_SRC)/applied
	RTL_DIR=$(ECO_SRC)/rtl OUT=build/xcheck_eco sh scripts/xcheck.sh
eco-proofs: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory PROOF_SRC=$(ECO_SRC) PROOF_DIR=build/proofs_eco proofs proof-queue-expired

# Status events across core resets whose clear reaches the count receivers at different times
eco-reset-events: $(ECO_SRC)/applied
	RTL_DIR=$(ECO_SRC)/rtl OUT=build/checks/reset_events_eco THREADS=$(THREADS) sh scripts/check_reset_events.sh
