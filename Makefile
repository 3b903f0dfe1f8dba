# huangshan-stm build

SHELL := /bin/bash
export THREADS ?= 8
export TMPDIR := /tmp

.PHONY: all ci bench bench-lane early xcheck lock cases views signoff

all: place-top

include $(sort $(wildcard flow/*.mk))

# Check the locked limits
lock:
	signoff lock

# Regenerate the bench cases from the reference model
cases:
	python3 model/gen_cases.py

# Run the bench as sign-off does
bench:
	signoff run signoff/huangshan_stm.toml --only lock,design,bench --out build/signoff/bench_top

bench-lane:
	signoff run signoff/stm_lane.toml --only lock,design,bench --out build/signoff/bench_lane

# Continuous integration: sign-off's function checks with mutants and coverage at both levels and on the ECO's
# patched top, the status events across core resets on the patched RTL, the four-state reset check, and the
# lane through global placement with its floorplan check and early constraint checks at both levels
CI_CHECKS ?= lock,design,bench,mutants,coverage

ci:
	signoff lock
	signoff run signoff/huangshan_stm.toml --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/ci_top
	signoff run signoff/stm_lane.toml --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/ci_lane
	$(MAKE) eco-src
	signoff run signoff/huangshan_stm_eco.toml --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/ci_eco
	$(MAKE) eco-reset-events
	sh scripts/xcheck.sh
	$(MAKE) global-place-lane check-floorplan-lane
	signoff run signoff/stm_lane.toml --early build/stm_lane/5_1_global_place.odb --out build/signoff/early_lane
	$(MAKE) synth-top
	signoff run signoff/huangshan_stm.toml --early build/huangshan_stm/1_synth.v --out build/signoff/early_top
	@echo "ci: every check passed"

# Four-state reset check on the RTL
xcheck:
	sh scripts/xcheck.sh

# Hand-off views of both levels and the PLL
views: views-lane views-top $(PLL_LEF) $(PLL_LIB_SLOW) $(PLL_LIB_FAST)
	@echo "views: lane $(LANE_HANDOFF), $(LANE_DIR)/8_final.v, $(LANE_DIR)/8_final.spef, $(LANE_SDC)"
	@echo "views: top $(TOP_DIR)/6_final.gds, $(TOP_DIR)/8_final.v, $(TOP_DIR)/8_final.spef, $(TOP_SDC)"
	@echo "views: PLL $(PLL_LEF) $(PLL_LIB_SLOW) $(PLL_LIB_FAST)"

# Build both levels to GDS, sign each off, and run the project's own checks, then the same for the ECO's top
# Every step runs, so that one failure does not hide the next; make fails at the end if any did.
SIGNOFF_STEPS = signoff-lane signoff-top scan-shift-final flat-timing check-floorplan-lane check-floorplan-top check-own proofs \
  check-antenna xcheck signoff-eco eco-checks

signoff: views
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step $$(date +%T)"; \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	echo "== signoff done $$(date +%T)"; \
	exit $$status

# Sign each level off; SIGNOFF_FLAGS=--record renews runs/signoff.csv from this build
SIGNOFF_FLAGS ?=
.PHONY: signoff-lane signoff-top
signoff-lane: views-lane
	signoff run signoff/stm_lane.toml -j $(THREADS) $(SIGNOFF_FLAGS)
signoff-top: views
	signoff run signoff/huangshan_stm.toml -j $(THREADS) $(SIGNOFF_FLAGS)
