# huangshan-stm build

SHELL := /bin/bash
export THREADS ?= 8
export TMPDIR := /tmp

.PHONY: all ci bench bench-lane early xcheck lock cases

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

# Continuous integration: sign-off's function checks with mutants and coverage, the four-state reset check, and the lane
# through global placement with its floorplan check and early constraint checks at both levels
CI_CHECKS ?= lock,design,bench,mutants,coverage

ci:
	signoff lock
	signoff run signoff/huangshan_stm.toml --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/ci_top
	signoff run signoff/stm_lane.toml --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/ci_lane
	sh scripts/xcheck.sh
	$(MAKE) global-place-lane check-floorplan-lane
	signoff run signoff/stm_lane.toml --early build/stm_lane/5_1_global_place.odb --out build/signoff/early_lane
	$(MAKE) synth-top
	signoff run signoff/huangshan_stm.toml --early build/huangshan_stm/1_synth.v --out build/signoff/early_top
	@echo "ci: every check passed"
