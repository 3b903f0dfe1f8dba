# Floorplan, scan, power grid and placement of both levels

OPENROAD ?= openroad
PYTHON_EXE ?= python3
THREADS ?= 8
STAMPS ?= build/stamps

LANE_DIR ?= build/stm_lane
LANE_NETLIST ?= $(LANE_DIR)/1_synth.v
LANE_SDC ?= constraints/stm_lane_flow.sdc
TOP_DIR ?= build/huangshan_stm
TOP_NETLIST ?= $(TOP_DIR)/1_synth.v
TOP_SDC ?= constraints/huangshan_stm_flow.sdc
PLL_LEF ?= pll/stm_pll.lef
PLL_LIB_SLOW ?= $(wildcard pll/stm_pll_slow*.lib)
PLL_LIB_FAST ?= $(wildcard pll/stm_pll_fast*.lib)

.PHONY: floorplan-lane place-lane global-place-lane abstract-lane check-floorplan-lane \
  floorplan-top place-top check-floorplan-top place-pictures FORCE

# Stamp inputs by content, so that a touched but unchanged file reruns nothing
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ 2>/dev/null || md5sum $* > $@
FORCE:
stamps = $(foreach file,$(1),$(STAMPS)/$(file).md5)
$(STAMPS)/$(LANE_NETLIST).md5: $(LANE_NETLIST)
$(STAMPS)/$(TOP_NETLIST).md5: $(TOP_NETLIST)

# Run one stage of one level
lane_env = DESIGN=stm_lane BUILD_DIR=$(LANE_DIR) NETLIST=$(LANE_NETLIST) SDC_FILE=$(LANE_SDC) \
  THREADS=$(THREADS)
# The top takes the routed lane's abstract, whose obstructions reach the lane's routed metal at its edge,
# and the placed lane's timing views, whose clock arcs hold no tree, until the top's own tree is built.
top_env = DESIGN=huangshan_stm BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
  THREADS=$(THREADS) PLL_LEF=$(PLL_LEF) PLL_LIB_SLOW="$(PLL_LIB_SLOW)" PLL_LIB_FAST="$(PLL_LIB_FAST)" \
  LANE_LEF=$(LANE_HANDOFF)/stm_lane.lef LANE_LIB_SLOW=$(LANE_DIR)/stm_lane_slow.lib \
  LANE_LIB_FAST=$(LANE_DIR)/stm_lane_fast.lib
run_stage = @mkdir -p $(dir $@)logs && echo "== $(or $(3),$(basename $(notdir $@))) $$(date +%T)" && \
  $(1) $(OPENROAD) -no_init -exit -log $(dir $@)logs/$(or $(3),$(basename $(notdir $@))).log $(2)

# Lane stages
lane_common = $(call stamps,flow/common.tcl flow/lane/settings.tcl)
$(LANE_DIR)/2_floorplan.odb: $(call stamps,$(LANE_NETLIST) flow/lane/floorplan.tcl flow/ties.tcl) $(lane_common)
	$(call run_stage,$(lane_env),flow/lane/floorplan.tcl)
$(LANE_DIR)/3_scan.odb: $(LANE_DIR)/2_floorplan.odb $(call stamps,flow/scan.tcl) $(lane_common)
	$(call run_stage,$(lane_env),flow/scan.tcl)
$(LANE_DIR)/4_pdn.odb: $(LANE_DIR)/3_scan.odb $(call stamps,flow/lane/pdn.tcl) $(lane_common)
	$(call run_stage,$(lane_env),flow/lane/pdn.tcl)
$(LANE_DIR)/5_1_global_place.odb: $(LANE_DIR)/4_pdn.odb $(call stamps,flow/lane/place.tcl flow/capture.tcl $(LANE_SDC)) \
  $(lane_common)
	$(call run_stage,$(lane_env) PLACE_STEP=global,flow/lane/place.tcl)
$(LANE_DIR)/5_place.odb: $(LANE_DIR)/5_1_global_place.odb
	$(call run_stage,$(lane_env) PLACE_STEP=detail,flow/lane/place.tcl)
# Write the placed lane's abstract and timing views, one corner a session
placed_abstract = $(lane_env) ABSTRACT_STAGE=5_place VIEW_DIR=$(LANE_DIR)
$(LANE_DIR)/stm_lane.lef: $(LANE_DIR)/5_place.odb $(call stamps,flow/lane/abstract.tcl)
	$(call run_stage,$(placed_abstract) CORNERS=slow,flow/lane/abstract.tcl,6_abstract_slow)
	$(call run_stage,$(placed_abstract) CORNERS=fast,flow/lane/abstract.tcl,6_abstract_fast)
	$(call run_stage,$(placed_abstract) CORNERS=typ,flow/lane/abstract.tcl,6_abstract_typ)
$(LANE_DIR)/stm_lane_slow.lib $(LANE_DIR)/stm_lane_fast.lib $(LANE_DIR)/stm_lane_typ.lib: $(LANE_DIR)/stm_lane.lef

# Stamp the abstract by content, so that a rewritten but equal view does not place the top again
$(STAMPS)/$(LANE_DIR)/stm_lane_slow.lib.md5 $(STAMPS)/$(LANE_DIR)/stm_lane_fast.lib.md5: $(LANE_DIR)/stm_lane.lef
$(STAMPS)/$(LANE_HANDOFF)/stm_lane.lef.md5: $(LANE_HANDOFF)/stm_lane.lef

floorplan-lane: $(LANE_DIR)/2_floorplan.odb
global-place-lane: $(LANE_DIR)/5_1_global_place.odb
place-lane: $(LANE_DIR)/5_place.odb
abstract-lane: $(LANE_DIR)/stm_lane.lef

# Top stages
top_common = $(call stamps,flow/common.tcl flow/top/settings.tcl)
top_views = $(call stamps,$(LANE_HANDOFF)/stm_lane.lef $(LANE_DIR)/stm_lane_slow.lib $(LANE_DIR)/stm_lane_fast.lib \
  $(PLL_LEF) $(PLL_LIB_SLOW) $(PLL_LIB_FAST))
$(TOP_DIR)/2_floorplan.odb: $(call stamps,$(TOP_NETLIST) flow/top/floorplan.tcl flow/ties.tcl) $(top_views) $(top_common)
	$(call run_stage,$(top_env),flow/top/floorplan.tcl)
$(TOP_DIR)/3_scan.odb: $(TOP_DIR)/2_floorplan.odb $(call stamps,flow/scan.tcl) $(top_common)
	$(call run_stage,$(top_env),flow/scan.tcl)
$(TOP_DIR)/4_pdn.odb: $(TOP_DIR)/3_scan.odb $(call stamps,flow/top/pdn.tcl) $(top_common)
	$(call run_stage,$(top_env),flow/top/pdn.tcl)
$(TOP_DIR)/5_1_global_place.odb: $(TOP_DIR)/4_pdn.odb $(call stamps,flow/top/place.tcl flow/capture.tcl $(TOP_SDC)) \
  $(top_common)
	$(call run_stage,$(top_env) PLACE_STEP=global,flow/top/place.tcl)
$(TOP_DIR)/5_place.odb: $(TOP_DIR)/5_1_global_place.odb
	$(call run_stage,$(top_env) PLACE_STEP=detail,flow/top/place.tcl)

floorplan-top: $(TOP_DIR)/2_floorplan.odb
place-top: $(TOP_DIR)/5_place.odb

# Floorplan checks of the placed levels
check-floorplan-lane: $(LANE_DIR)/5_1_global_place.odb
	$(lane_env) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
# Check sign-off's supply points on the ring of the final top, or of the placed top before it
SUPPLY_CONFIG ?= signoff/huangshan_stm.toml
SUPPLY_DB ?= $(firstword $(wildcard $(TOP_DIR)/8_final.odb) $(TOP_DIR)/5_place.odb)
check-floorplan-top: $(TOP_DIR)/5_place.odb
	@status=0; \
	$(top_env) CHECK_DB=$(TOP_DIR)/5_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || status=1; \
	SUPPLY_CONFIG=$(SUPPLY_CONFIG) SUPPLY_DB=$(SUPPLY_DB) $(OPENROAD) -no_init -exit scripts/check_supply_points.tcl \
	  || status=1; \
	exit $$status

# Placement pictures for the run records
runs/stm_lane_place.png: $(LANE_DIR)/5_place.odb scripts/layout_png.py
	$(PYTHON_EXE) scripts/layout_png.py $(LANE_DIR)/5_place.odb $@ --width 800
runs/huangshan_stm_place.png: $(TOP_DIR)/5_place.odb scripts/layout_png.py
	$(PYTHON_EXE) scripts/layout_png.py $(TOP_DIR)/5_place.odb $@ --width 1400
place-pictures: runs/stm_lane_place.png runs/huangshan_stm_place.png
