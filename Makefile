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
include tools/first_mask.mk
include tools/mutants.mk
include flow/grade_83mhz.mk
include tools/grade_83mhz.mk
include flow/low_power.mk
include tools/low_power.mk
include flow/compact.mk
include tools/compact.mk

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
# The ring node's bench of release 1.1 runs on rtl/, and that of the patched node on the ECO's copy.
unit: eco1-src
	mkdir -p build/unit_mq/obj build/unit_coder build/unit_top build/unit_top_eco1
	$(MAKE) -C tests/unit/mq test BUILD=$(abspath build/unit_mq)
	$(MAKE) -C tests/unit/coder test BUILD=$(abspath build/unit_coder)
	UNIT_BUILD=$(abspath build/unit_top) tests/unit/top/run.sh
	UNIT_SRC=$(abspath $(ECO1_SRC)) UNIT_BUILD=$(abspath build/unit_top_eco1) tests/unit/top/run.sh t1_ring_node_eco1_tb

# TESTBENCH AND MUTANTS
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

# RELEASE 1.2 (FUNCTIONAL ECO 1)
# The ECO's checks and views run the frozen flow's rules on the ECO's final database. Its final files come from
# the ECO stage, so the sub-make takes them as they are, and the views are rebuilt whenever the ECO's GDS is newer.
ECO1_CONFIG := signoff/millau_t1_eco1.toml
ECO1_FLOW := build/eco1/flow
ECO1_FINAL := $(ECO1_FLOW)/final
ECO1_KIT_VIEWS := $(foreach master,$(SRAM_MASTERS),$(ECO1_FLOW)/lef/$(master).lef $(ECO1_FLOW)/lib/$(master).lib)
ECO1_MAKE = $(MAKE) FLOW_DIR=$(ECO1_FLOW) CHECK_DIR=build/eco1/checks \
  RESET_RTL="$(ECO1_RTL)" RESET_BENCH=$(ECO1_SRC)/tests/reset/millau_t1_reset_tb.sv \
  SCAN_BENCH=$(ECO1_SRC)/tests/scan/millau_t1_scan_tb.sv \
  -o $(ECO1_FINAL)/millau_t1.def -o $(ECO1_FINAL)/millau_t1.gds

.PHONY: eco1-bench eco1-reset-rtl eco1-views eco1-copy-views eco1-signoff-checks eco1-model-before

eco1-bench: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/eco1_bench

eco1-reset-rtl: eco1-src
	$(ECO1_MAKE) check-reset-rtl

eco1-views: $(ECO1_DIR)/views.done

$(ECO1_DIR)/views.done: $(ECO1_FINAL)/millau_t1.gds
	rm -rf $(ECO1_FLOW)/views $@
	$(ECO1_MAKE) $(ECO1_KIT_VIEWS) views
	touch $@

# The committed views of the latest release are those of the ECO.
eco1-copy-views: eco1-views
	cp $(addprefix $(ECO1_FLOW)/views/,$(notdir $(SMALL_VIEWS))) views/

# Release 1.2's models, which judged neither the reset pins nor shift mode, must fail the model check.
ECO1_MODELS_1_2 := $(ECO1_DIR)/models_1_2
eco1-model-before: eco1-views
	rm -rf $(ECO1_MODELS_1_2) && mkdir -p $(ECO1_MODELS_1_2)
	for corner in $(VIEW_CORNERS); do \
	  cp views/release_1_2/millau_t1_$$corner.lib $(ECO1_MODELS_1_2)/millau_t1_func_$$corner.lib; done
	if $(ECO1_MAKE) check-model MODEL_DIR=$(ECO1_MODELS_1_2) MODEL_REPORT=$(ECO1_MODELS_1_2)/model_vs_flat.txt \
	  MODEL_TABLES=$(ECO1_MODELS_1_2)/ports > $(ECO1_MODELS_1_2)/check.log 2>&1; then \
	  echo "FAIL: release 1.2's models pass the model check"; exit 1; fi
	grep -E '^(func|shift) (ss|ff): (ring_)?rst_n setup \(bound\) differs by .*optimistic' $(ECO1_MODELS_1_2)/model_vs_flat.txt
	grep -E '^shift (ss|ff): the comparison could not run' $(ECO1_MODELS_1_2)/model_vs_flat.txt
	tail -1 $(ECO1_MODELS_1_2)/model_vs_flat.txt

eco1-signoff-checks: eco1-views eco1-equiv eco1-reset-rtl eco1-first-mask eco1-mutants eco1-model-before
	$(ECO1_MAKE) clocks clock-segments sram-slew check-reset check-scan check-rules escapes check-abstract check-model \
	  shift-timing

# CONTINUOUS INTEGRATION
# The jobs of each release run one after the other in a group of their own, and the groups run side by side once
# the copies and netlists that several of them read are built. Every tool keeps its own thread count. CI keeps, for
# the earlier releases, the jobs that a change to a shared script or bench can break; the runs of their frozen
# sources against the locked bench are left to make mutants, eco1-bench and 83mhz-bench.
CI_GROUPS := ci-1.1 ci-1.2 ci-1.3 ci-1.4-bench ci-1.4-proof ci-1.4-flow ci-2.1-bench ci-2.1-flow

.PHONY: ci-shared $(CI_GROUPS)

test: ci

ci: ci-shared
	$(MAKE) -j $(words $(CI_GROUPS)) $(CI_GROUPS)

ci-shared:
	$(MAKE) -j1 model-test cases-check eco1-src eco1-synth 83mhz-src 83mhz-synth lp-src lp-synth

ci-1.1:
	$(MAKE) -j1 unit check-reset-rtl ci-flow equiv early check-floorplan

ci-1.2:
	$(MAKE) -j1 eco1-reset-rtl eco1-first-mask eco1-mutants

ci-1.3:
	$(MAKE) -j1 83mhz-reset-rtl 83mhz-unit 83mhz-first-mask 83mhz-rtl-equiv 83mhz-early 83mhz-equiv 83mhz-check-floorplan

ci-1.4-bench:
	$(MAKE) -j1 lp-bench lp-reset-rtl lp-unit lp-first-mask

ci-1.4-proof:
	$(MAKE) -j1 lp-rtl-equiv lp-mutants

ci-1.4-flow:
	$(MAKE) -j1 lp-early lp-equiv lp-check-floorplan

# Release 2.1's sources under the locked bench, the reset and unit benches, and its flow through scan stitching.
ci-2.1-bench:
	$(MAKE) -j1 cp-bench cp-reset-rtl cp-unit cp-unit-before cp-first-mask

ci-2.1-flow:
	$(MAKE) -j1 cp-early cp-equiv cp-check-floorplan

# SIGN-OFF
# make signoff signs off release 2.1, the release for the chip, with its own checks. Releases 1.0 to 2.0 are
# withdrawn, and signoff-withdrawn rebuilds and signs off four of their databases for their records: release 1.1's,
# the ECO of release 1.2 on it, the 83 MHz grade of release 1.3 and its lower-power release 1.4. Those databases are
# built first, one after the other, and two sign-off runs then go side by side, each at SIGNOFF_CORES threads.
.PHONY: signoff-withdrawn signoff-databases signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-2.1

signoff: signoff-2.1

signoff-withdrawn:
	$(MAKE) -j1 signoff-databases
	$(MAKE) -j2 signoff-1.4 signoff-1.3
	$(MAKE) -j2 signoff-1.2 signoff-1.1

signoff-databases:
	$(MAKE) -j1 finish views eco1-views eco1-synth 83mhz-views 83mhz-synth lp-views lp-synth

signoff-1.1: finish views
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) -j1 signoff-checks

signoff-1.2: eco1-views
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) -j1 eco1-signoff-checks

signoff-1.3: 83mhz-signoff

signoff-1.4: lp-signoff

signoff-2.1: cp-signoff

signoff-checks: utilization clocks clock-segments sram-slew check-reset check-scan check-rules escapes check-abstract \
  check-model shift-timing

clean:
	rm -rf build/*
