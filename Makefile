# Millau-T1 build and check entry points

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/millau_t1.toml
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include flow/eco1.mk
include tools/checks.mk

.PHONY: all test ci model-test cases cases-check unit bench mutants signoff signoff-checks clean

all: finish views

# MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) -m pytest -q tests/model

# UNIT BENCHES
unit:
	mkdir -p build/unit_mq/obj build/unit_coder build/unit_top
	$(MAKE) -C tests/unit/mq test BUILD=$(abspath build/unit_mq)
	$(MAKE) -C tests/unit/coder test BUILD=$(abspath build/unit_coder)
	UNIT_BUILD=$(abspath build/unit_top) tests/unit/top/run.sh

# TESTBENCH AND MUTANTS
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

# CONTINUOUS INTEGRATION
test: ci

ci: model-test cases-check unit check-reset-rtl mutants ci-flow equiv early check-floorplan

# SIGN-OFF
signoff: finish views
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) signoff-checks

signoff-checks: utilization clocks clock-segments sram-slew check-reset check-scan check-rules escapes check-abstract \
  check-model shift-timing

clean:
	rm -rf build/*
