# Clock tree, routing, final database and GDS of the lane

# This file is read before pnr.mk, so the names used in prerequisites are set here as well
LANE_DIR ?= build/stm_lane
LANE_SDC ?= constraints/stm_lane_flow.sdc
STAMPS ?= build/stamps
stamps = $(foreach file,$(1),$(STAMPS)/$(file).md5)

LANE_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
LANE_LEFS = $(LANE_PLATFORM)/lef/sg13g2_tech.lef $(LANE_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(LANE_PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
LANE_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

.PHONY: cts-lane route-lane eco-lane fix-lane final-lane gds-lane views-lane route-picture-lane

backend_common = $(call stamps,flow/common.tcl flow/lane/settings.tcl flow/lane/report.tcl flow/detail_route.tcl)

$(LANE_DIR)/6_cts.odb: $(LANE_DIR)/5_stitch.odb $(call stamps,flow/lane/cts.tcl flow/clock_delay.tcl $(LANE_SDC)) $(backend_common)
	$(call run_stage,$(lane_env),flow/lane/cts.tcl)
$(LANE_DIR)/7_route.odb: $(LANE_DIR)/6_cts.odb $(call stamps,flow/lane/route.tcl) $(backend_common)
	$(call run_stage,$(lane_env),flow/lane/route.tcl)
$(LANE_DIR)/7_route.spef: $(LANE_DIR)/7_route.odb $(call stamps,flow/extract.tcl flow/extraction.tcl flow/common.tcl)
	$(call run_stage,$(lane_env) EXTRACT_INPUT=7_route,flow/extract.tcl,7_route_extract)
$(LANE_DIR)/7_eco.odb: $(LANE_DIR)/7_route.spef $(call stamps,flow/eco.tcl flow/resize.tcl) $(backend_common)
	$(call run_stage,$(lane_env),flow/eco.tcl,7_eco)
$(LANE_DIR)/7_eco.spef: $(LANE_DIR)/7_eco.odb $(call stamps,flow/extract.tcl flow/extraction.tcl flow/common.tcl)
	$(call run_stage,$(lane_env) EXTRACT_INPUT=7_eco,flow/extract.tcl,7_eco_extract)

# Run the fix stage twice, the second pass on the first one's extracted wires
# The first pass judges buffered nets on their old wires, and its new routes can move the paths they
# join, so the second pass repairs on the extracted result.
fix_common = $(call stamps,flow/fix.tcl flow/resize.tcl flow/top/blocks.tcl) $(backend_common)
$(LANE_DIR)/7_fix.odb: $(LANE_DIR)/7_eco.spef $(fix_common)
	$(call run_stage,$(lane_env) FIX_INPUT=7_eco FIX_STAGE=7_fix,flow/fix.tcl,7_fix)
$(LANE_DIR)/7_fix.spef: $(LANE_DIR)/7_fix.odb $(call stamps,flow/extract.tcl flow/extraction.tcl flow/common.tcl)
	$(call run_stage,$(lane_env) EXTRACT_INPUT=7_fix,flow/extract.tcl,7_fix_extract)
$(LANE_DIR)/7_fix2.odb: $(LANE_DIR)/7_fix.spef $(fix_common)
	$(call run_stage,$(lane_env) FIX_INPUT=7_fix FIX_STAGE=7_fix2,flow/fix.tcl,7_fix2)
$(LANE_DIR)/8_final.odb: $(LANE_DIR)/7_fix2.odb $(call stamps,flow/lane/final.tcl flow/extraction.tcl) $(backend_common)
	$(call run_stage,$(lane_env),flow/lane/final.tcl)
$(LANE_DIR)/8_final.def $(LANE_DIR)/8_final.spef $(LANE_DIR)/8_final.v: $(LANE_DIR)/8_final.odb

# Write the routed lane's hand-off views, one corner a session
LANE_HANDOFF ?= $(LANE_DIR)/handoff
final_abstract = $(lane_env) ABSTRACT_STAGE=8_final VIEW_DIR=$(LANE_HANDOFF)
$(LANE_HANDOFF)/stm_lane.lef: $(LANE_DIR)/8_final.odb $(call stamps,flow/lane/abstract.tcl)
	$(call run_stage,$(final_abstract) CORNERS=slow,flow/lane/abstract.tcl,8_abstract_slow)
	$(call run_stage,$(final_abstract) CORNERS=fast,flow/lane/abstract.tcl,8_abstract_fast)
	$(call run_stage,$(final_abstract) CORNERS=typ,flow/lane/abstract.tcl,8_abstract_typ)
$(LANE_HANDOFF)/stm_lane_slow.lib $(LANE_HANDOFF)/stm_lane_fast.lib $(LANE_HANDOFF)/stm_lane_typ.lib: \
  $(LANE_HANDOFF)/stm_lane.lef

# Stream the final DEF with the cells' and the SRAM's layouts
# The final database is named too: make keeps the DEF's old date when the final stage rewrites it.
$(LANE_DIR)/6_final.gds: $(LANE_DIR)/8_final.def $(LANE_DIR)/8_final.odb $(call stamps,flow/lane/gds.py)
	@echo "== 6_final.gds"
	$(PYTHON_EXE) flow/lane/gds.py $< $@ --top stm_lane --tech $(LANE_PLATFORM)/sg13g2.lyt \
	  --lef $(LANE_LEFS) --gds $(LANE_GDS) 2>&1 | tee $(LANE_DIR)/logs/6_final_gds.log; exit $${PIPESTATUS[0]}

cts-lane: $(LANE_DIR)/6_cts.odb
route-lane: $(LANE_DIR)/7_route.odb
eco-lane: $(LANE_DIR)/7_eco.odb
fix-lane: $(LANE_DIR)/7_fix2.odb
final-lane: $(LANE_DIR)/8_final.odb
gds-lane: $(LANE_DIR)/6_final.gds
views-lane: $(LANE_HANDOFF)/stm_lane.lef $(LANE_DIR)/8_final.v $(LANE_DIR)/8_final.spef $(LANE_DIR)/6_final.gds

# Routed picture for the run records
runs/stm_lane_route.png: $(LANE_DIR)/8_final.odb scripts/layout_png.py
	$(PYTHON_EXE) scripts/layout_png.py $< $@ --width 800
route-picture-lane: runs/stm_lane_route.png
