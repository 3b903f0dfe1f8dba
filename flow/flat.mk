# Flat timing across both levels and the lane budgets from it

FLAT_DIR ?= build/flat
FLAT_STA ?= sta
FLAT_THREADS ?= 4
FLAT_SESSIONS ?= func_slow func_fast shift_slow shift_fast
# Read the netlists and the parasitics that sign-off extracted, at maximum RC for the slow corner and
# minimum RC for the fast one
FLAT_LANE_SIGNOFF ?= build/signoff/stm_lane
FLAT_TOP_SIGNOFF ?= build/signoff/huangshan_stm
FLAT_LANE_NETLIST ?= $(FLAT_LANE_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_SPEF_slow ?= slow_1p08V_125C.spef
FLAT_SPEF_fast ?= fast_1p32V_m40C.spef
FLAT_LANE_SPEF ?= $(FLAT_LANE_SIGNOFF)/parasitics/$(FLAT_SPEF_$(1))
FLAT_TOP_SPEF ?= $(FLAT_TOP_SIGNOFF)/parasitics/$(FLAT_SPEF_$(1))
FLAT_INSERTION_LIMIT ?= 5.1
FLAT_SKEW_LIMIT ?= 0.7
FLAT_OPEN_PINS ?=

.PHONY: flat-timing lane-budgets

# Time each mode and corner in a session of its own, as sign-off does
# The target builds nothing: it times the files that exist and fails on a missing one. FLAT_TOP_SPEF=none
# times the top without parasitics, for a top that is not routed yet.
flat_env = FLAT_OUT=$(FLAT_DIR) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_OPEN_PINS="$(FLAT_OPEN_PINS)"

flat-timing:
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  echo "== flat timing $$session"; \
	  rm -rf $(FLAT_DIR)/$$session && mkdir -p $(FLAT_DIR)/$$session; \
	  corner=$${session#*_}; \
	  case $$corner in \
	    slow) lane_spef="$(call FLAT_LANE_SPEF,slow)"; top_spef="$(call FLAT_TOP_SPEF,slow)" ;; \
	    *) lane_spef="$(call FLAT_LANE_SPEF,fast)"; top_spef="$(call FLAT_TOP_SPEF,fast)" ;; \
	  esac; \
	  $(flat_env) FLAT_MODE=$${session%_*} FLAT_CORNER=$$corner FLAT_LANE_SPEF=$$lane_spef FLAT_TOP_SPEF=$$top_spef \
	    $(FLAT_STA) -no_init -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl 2>&1 | \
	    tee $(FLAT_DIR)/$$session/flat.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	echo "== flat timing verdicts"; \
	for session in $(FLAT_SESSIONS); do \
	  grep -h '^flat [a-z]* [a-z]*: \(PASS\|FAIL\),' $(FLAT_DIR)/$$session/flat.log | tail -1 | grep . || \
	    { echo "flat $$session: FAIL, no verdict"; status=1; }; \
	done; \
	exit $$status

# Derive the lane's port budgets from the slow functional session
lane-budgets:
	FLAT_PORTS=$(FLAT_DIR)/func_slow/lane_ports.tsv FLAT_BUDGET_TABLE=$(FLAT_DIR)/lane_budgets.rst \
	  $(PYTHON_EXE) scripts/lane_budgets.py
