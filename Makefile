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
