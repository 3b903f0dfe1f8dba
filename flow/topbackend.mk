# Clock tree, routing, final database and GDS of the top

# This file is read before pnr.mk, so the names used in prerequisites are set here as well
TOP_DIR ?= build/huangshan_stm
LANE_DIR ?= build/stm_lane
STAMPS ?= build/stamps
stamps = $(foreach file,$(1),$(STAMPS)/$(file).md5)

# The tree starts from the stitched top; name 5_place.odb here where the chains are not stitched
TOP_CTS_INPUT ?= $(TOP_DIR)/5_stitch.odb

# The lane's insertion at each corner, from its clock tree report, and the lane's layout
LANE_TREE_REPORT ?= $(LANE_DIR)/reports/6_cts_insertion.rpt
LANE_GDS_FILE ?= $(LANE_DIR)/6_final.gds

TOP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_LEFS = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(TOP_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef pll/stm_pll.lef $(LANE_HANDOFF)/stm_lane.lef
TOP_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

.PHONY: cts-top route-top eco-top fix-top final-top gds-top views-top route-picture-top

$(LANE_DIR)/reports/6_cts_insertion.rpt: $(LANE_DIR)/6_cts.odb

# Time the lanes by the routed lane's views, whose clock arcs hold the lane's own tree and whose
# clock pin has the routed lane's load
top_backend_env = $(top_env) LANE_LIB_SLOW=$(LANE_HANDOFF)/stm_lane_slow.lib \
  LANE_LIB_FAST=$(LANE_HANDOFF)/stm_lane_fast.lib LANE_TREE_REPORT=$(LANE_TREE_REPORT)
top_backend_common = $(call stamps,flow/common.tcl flow/top/settings.tcl flow/top/report.tcl flow/lane/report.tcl \
  flow/detail_route.tcl) \
  $(LANE_HANDOFF)/stm_lane_slow.lib

$(TOP_DIR)/6_1_cts_tree.odb: $(TOP_CTS_INPUT) $(call stamps,flow/top/cts.tcl flow/clock_delay.tcl flow/ties.tcl $(TOP_SDC)) $(top_backend_common)
	$(call run_stage,$(top_backend_env) CTS_INPUT=$(TOP_CTS_INPUT) CTS_STEP=tree,flow/top/cts.tcl,6_1_cts_tree)
$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/6_1_cts_tree.odb
	$(call run_stage,$(top_backend_env) CTS_STEP=balance,flow/top/cts.tcl,6_cts)
$(TOP_DIR)/7_route.odb: $(TOP_DIR)/6_cts.odb $(call stamps,flow/top/route.tcl flow/top/blocks.tcl flow/resize.tcl) $(top_backend_common)
	$(call run_stage,$(top_backend_env),flow/top/route.tcl)

# Extract, repair and time the routed top
$(TOP_DIR)/7_route.spef: $(TOP_DIR)/7_route.odb $(call stamps,flow/extract.tcl flow/extraction.tcl flow/common.tcl)
	$(call run_stage,$(top_env) EXTRACT_INPUT=7_route,flow/extract.tcl,7_route_extract)
$(TOP_DIR)/7_eco.odb: $(TOP_DIR)/7_route.spef $(call stamps,flow/eco.tcl flow/resize.tcl) $(top_backend_common)
	$(call run_stage,$(top_backend_env),flow/eco.tcl,7_eco)
$(TOP_DIR)/7_eco.spef: $(TOP_DIR)/7_eco.odb $(call stamps,flow/extract.tcl flow/extraction.tcl flow/common.tcl)
	$(call run_stage,$(top_env) EXTRACT_INPUT=7_eco,flow/extract.tcl,7_eco_extract)

# Run the fix stage twice, the second pass on the first one's extracted wires
top_fix_common = $(call stamps,flow/fix.tcl flow/resize.tcl flow/top/blocks.tcl) $(top_backend_common)
$(TOP_DIR)/7_fix.odb: $(TOP_DIR)/7_eco.spef $(top_fix_common)
	$(call run_stage,$(top_backend_env) FIX_INPUT=7_eco FIX_STAGE=7_fix,flow/fix.tcl,7_fix)
$(TOP_DIR)/7_fix.spef: $(TOP_DIR)/7_fix.odb $(call stamps,flow/extract.tcl flow/extraction.tcl flow/common.tcl)
	$(call run_stage,$(top_env) EXTRACT_INPUT=7_fix,flow/extract.tcl,7_fix_extract)
$(TOP_DIR)/7_fix2.odb: $(TOP_DIR)/7_fix.spef $(top_fix_common)
	$(call run_stage,$(top_backend_env) FIX_INPUT=7_fix FIX_STAGE=7_fix2,flow/fix.tcl,7_fix2)
$(TOP_DIR)/8_final.odb: $(TOP_DIR)/7_fix2.odb $(call stamps,flow/top/final.tcl flow/extraction.tcl) $(top_backend_common)
	$(call run_stage,$(top_backend_env),flow/top/final.tcl)
$(TOP_DIR)/8_final.def $(TOP_DIR)/8_final.spef $(TOP_DIR)/8_final.v: $(TOP_DIR)/8_final.odb

# Stream the final DEF with the cells', the SRAMs' and the lanes' layouts
# The PLL is a black box without a layout, so the GDS holds its outline only.
# The final database is named too: make keeps the DEF's old date when the final stage rewrites it.
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/8_final.def $(TOP_DIR)/8_final.odb $(LANE_GDS_FILE) $(call stamps,flow/lane/gds.py)
	@echo "== 6_final.gds"
	$(PYTHON_EXE) flow/lane/gds.py $< $@ --top huangshan_stm --tech $(TOP_PLATFORM)/sg13g2.lyt \
	  --lef $(TOP_LEFS) --gds $(TOP_GDS) $(LANE_GDS_FILE) --black-box stm_pll 2>&1 | tee $(TOP_DIR)/logs/6_final_gds.log; \
	  exit $${PIPESTATUS[0]}

cts-top: $(TOP_DIR)/6_cts.odb
route-top: $(TOP_DIR)/7_route.odb
eco-top: $(TOP_DIR)/7_eco.odb
fix-top: $(TOP_DIR)/7_fix2.odb
final-top: $(TOP_DIR)/8_final.odb
gds-top: $(TOP_DIR)/6_final.gds
views-top: $(TOP_DIR)/6_final.gds $(TOP_DIR)/8_final.v $(TOP_DIR)/8_final.spef

# Routed picture for the run records
runs/huangshan_stm_route.png: $(TOP_DIR)/8_final.odb scripts/layout_png.py
	$(PYTHON_EXE) scripts/layout_png.py $< $@ --width 1400
route-picture-top: runs/huangshan_stm_route.png
