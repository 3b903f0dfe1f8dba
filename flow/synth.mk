# Synthesis rules

.PHONY: synth-lane synth-top

SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
BANK_SLOW_LIB := $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
STAGING_SLOW_LIB := $(SRAM_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
PLL_SLOW_LIB := pll/stm_pll_slow_1p08V_125C.lib

# Map for the core clock, 8.6806 ns, with ABC's default script (SYNTH_ABC=area selects the delay-mapping area script)
SYNTH_PERIOD_PS ?= 8680
SYNTH_ABC ?= default

# Take the sources from each level's design description, which sign-off reads too
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL := $(call design_files,designs/stm_lane.json)

# Read the lane apart at the top, for its ports, and take the PLL from its Liberty
TOP_RTL := $(filter-out rtl/stm_pll.sv rtl/stm_lane.sv,$(call design_files,designs/huangshan_stm.json))

synth-lane: build/stm_lane/1_synth.v

synth-top: build/huangshan_stm/1_synth.v

build/stm_lane/1_synth.v: $(LANE_RTL) designs/stm_lane.json flow/synth.tcl flow/synth.mk
	@mkdir -p $(@D)
	@echo "synth-lane: yosys, log in $(@D)/1_synth.log"
	@SYNTH_TOP=stm_lane SYNTH_OUT=$(@D) SYNTH_FILES="$(LANE_RTL)" SYNTH_PARTITIONS="" SYNTH_PARTITION_FILES="" \
	SYNTH_MACRO_LIBS="$(BANK_SLOW_LIB)" SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) SYNTH_ABC=$(SYNTH_ABC) \
	yosys -q -l $(@D)/1_synth.log -c flow/synth.tcl
	@grep -E "cells$$|Chip area" $(@D)/1_synth.stat.txt

build/huangshan_stm/1_synth.v: $(TOP_RTL) $(LANE_RTL) designs/huangshan_stm.json designs/stm_lane.json $(PLL_SLOW_LIB) flow/synth.tcl flow/synth.mk
	@mkdir -p $(@D)
	@echo "synth-top: yosys, log in $(@D)/1_synth.log"
	@SYNTH_TOP=huangshan_stm SYNTH_OUT=$(@D) SYNTH_FILES="$(TOP_RTL)" SYNTH_PARTITIONS=stm_lane SYNTH_PARTITION_FILES="$(LANE_RTL)" \
	SYNTH_MACRO_LIBS="$(STAGING_SLOW_LIB) $(BANK_SLOW_LIB) $(PLL_SLOW_LIB)" SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) SYNTH_ABC=$(SYNTH_ABC) \
	yosys -q -l $(@D)/1_synth.log -c flow/synth.tcl
	@grep -E "cells$$|Chip area" $(@D)/1_synth.stat.txt
