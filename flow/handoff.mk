# Hand-off to chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_SOURCE ?= .
HANDOFF_THREADS ?= 4
SIGNOFF_LANE_DIR ?= build/signoff/stm_lane
SIGNOFF_TOP_DIR ?= build/signoff/huangshan_stm
LANE_SDC_FUNC ?= constraints/stm_lane.sdc
LANE_SDC_SHIFT ?= constraints/stm_lane_shift.sdc
TOP_SDC_FUNC ?= constraints/huangshan_stm.sdc
TOP_SDC_SHIFT ?= constraints/huangshan_stm_shift.sdc
PLL_LIB_TYP ?= $(wildcard pll/stm_pll_typ*.lib)
PLL_MODEL ?= pll/stm_pll_model.sv

# The top's timing model is written in functional mode. The flow's SDC frees the test ports, which lets
# the scan clock into the core's tree through the clock mux, so the model would time the core's ports
# against scan_clk.
TOP_ABSTRACT_SDC ?= $(TOP_SDC_FUNC)

.PHONY: handoff

# Write the top's LEF and Liberty from its final database, one corner a session
# The sessions take the routed lane's and the PLL's views as the top's stages do, and the typical ones
# besides. Their scratch folder holds the run-time SRAM views and is removed after the last session.
top_abstract_env = $(top_backend_env) BUILD_DIR=$(HANDOFF_DIR)/sessions SDC_FILE=$(TOP_ABSTRACT_SDC) \
  THREADS=$(HANDOFF_THREADS) PLL_LIB_TYP=$(PLL_LIB_TYP) LANE_LIB_TYP=$(LANE_HANDOFF)/stm_lane_typ.lib \
  ABSTRACT_DB=$(TOP_DIR)/8_final.odb ABSTRACT_SPEF_slow=$(TOP_DIR)/8_final_slow.spef \
  ABSTRACT_SPEF_fast=$(TOP_DIR)/8_final_fast.spef ABSTRACT_SPEF_typ=$(TOP_DIR)/8_final.spef \
  VIEW_DIR=$(HANDOFF_DIR)/huangshan_stm
$(HANDOFF_DIR)/huangshan_stm/huangshan_stm.lef:
	$(call run_stage,$(top_abstract_env) CORNERS=slow,flow/top/abstract.tcl,abstract_slow)
	$(call run_stage,$(top_abstract_env) CORNERS=fast,flow/top/abstract.tcl,abstract_fast)
	$(call run_stage,$(top_abstract_env) CORNERS=typ,flow/top/abstract.tcl,abstract_typ)
	rm -rf $(HANDOFF_DIR)/sessions

# Collect the views, reports and manifest from the last sign-off build
# Nothing is rebuilt: the target names no flow stage, and fails on a missing or empty view. Only the lane
# budgets are derived here when flat timing has run without them.
handoff_env = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SOURCE=$(HANDOFF_SOURCE) LANE_DIR=$(LANE_DIR) \
  LANE_HANDOFF=$(LANE_HANDOFF) TOP_DIR=$(TOP_DIR) FLAT_DIR=$(FLAT_DIR) FLAT_SESSIONS="$(FLAT_SESSIONS)" \
  SIGNOFF_LANE_DIR=$(SIGNOFF_LANE_DIR) SIGNOFF_TOP_DIR=$(SIGNOFF_TOP_DIR) LANE_SDC_FUNC=$(LANE_SDC_FUNC) \
  LANE_SDC_SHIFT=$(LANE_SDC_SHIFT) TOP_SDC_FUNC=$(TOP_SDC_FUNC) TOP_SDC_SHIFT=$(TOP_SDC_SHIFT) \
  PLL_LEF=$(PLL_LEF) PLL_LIB_SLOW="$(PLL_LIB_SLOW)" PLL_LIB_FAST="$(PLL_LIB_FAST)" PLL_LIB_TYP="$(PLL_LIB_TYP)" \
  PLL_MODEL=$(PLL_MODEL) ABSTRACT_DB=$(TOP_DIR)/8_final.odb ABSTRACT_SDC=$(TOP_ABSTRACT_SDC)

handoff:
	@if [ ! -s $(FLAT_DIR)/lane_budgets.rst ] && [ -s $(FLAT_DIR)/func_slow/lane_ports.tsv ]; then \
	  echo "== lane-budgets"; \
	  $(MAKE) --no-print-directory lane-budgets; \
	fi
	$(handoff_env) $(PYTHON_EXE) scripts/handoff.py check
	@$(MAKE) --no-print-directory $(HANDOFF_DIR)/huangshan_stm/huangshan_stm.lef
	$(handoff_env) $(PYTHON_EXE) scripts/handoff.py collect
