# MUTANTS OF THE ECO'S LOGIC
# Each patch in eco/mutants changes the patched RTL a little. Its copy must fail a run of the sign-off bench or of
# a further bench, or be proved equivalent to the patched RTL.
MUTANTS_DIR := $(ECO1_DIR)/mutants
MUTANT_PATCHES := $(sort $(wildcard eco/mutants/*.patch))
MUTANT_JOBS ?= 4
MUTANT_TIMEOUT ?= 60
MUTANT_MAKE ?= $(MAKE) --no-print-directory
# The copies, and the synthesis and proof of a mutant, are held to four processors, because some further benches and
# the synthesis script set their own thread counts.
MUTANT_CPUS ?= $(if $(shell [ $$(nproc) -ge 4 ] && echo yes),taskset -c 0-3)

# BENCH BUILD AND RUN
# The sign-off bench is built from design.json's files as sign-off builds it, with the kit's cell models for the
# clock gate and inverters that the RTL instantiates, and run with the same seed.
MUTANT_BENCH_BUILD = $(SIM) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 1 \
  --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
  -v $(CELL_VERILOG)/primitives.v -v $(CELL_VERILOG)/sky130_fd_sc_hd.v --top-module {top} --Mdir {obj} -o bench {files}
MUTANT_BENCH_RUN = {obj}/bench +verilator+seed+1

# FURTHER BENCHES
# Each runs on every copy, with {src} the copy's root and {out} a folder that receives one log per run. The
# first-mask runs take one simulator thread each, as four copies run at a time.
FIRST_MASK_CHECK = --check first_mask FIRST_MASK \
  '$(MUTANT_MAKE) eco1-first-mask CHECK_THREADS=1 FIRST_MASK_SRC={src} FIRST_MASK_OUT={out}'
UNIT_BENCH ?= t1_ring_node_eco1_tb
UNIT_CHECK = --check unit UNIT 'UNIT_SRC={src} UNIT_BUILD={out} tests/unit/top/run.sh $(UNIT_BENCH)'
MUTANT_CHECKS ?= $(if $(wildcard tools/first_mask.mk),$(FIRST_MASK_CHECK)) \
  $(if $(wildcard tests/unit/top/$(UNIT_BENCH).sv),$(UNIT_CHECK))

MUTANT_RUN = $(PYTHON) scripts/eco1_mutants.py run --source $(ECO1_SRC) --design eco/design.json --out $(MUTANTS_DIR) \
  --build '$(MUTANT_BENCH_BUILD)' --run '$(MUTANT_BENCH_RUN)' --timeout $(MUTANT_TIMEOUT) \
  --report-prefix '- ' --error-pattern '%(Error|Fatal)' $(if $(wildcard tools/first_mask.mk),--misses $(FIRST_MASK_MISSES)) \
  $(MUTANT_CHECKS)

# Mutants to be proved equivalent, each by make eco1-mutant-equiv MUTANT=NAME.
MUTANT_PROVE ?= open_cleared_by_any_start

.PHONY: eco1-mutants eco1-mutant-equiv

# The unmutated copy runs first and must pass every run. A build failure counts as not caught, and a patch that
# does not apply fails the target after the table is written.
eco1-mutants: eco1-src
	mkdir -p $(MUTANTS_DIR)
	rm -f $(MUTANTS_DIR)/table.txt $(MUTANTS_DIR)/*/result.json $(MUTANTS_DIR)/*/equiv.log $(MUTANTS_DIR)/*/equiv.status
	$(MUTANT_CPUS) $(MUTANT_RUN) --name control --require-pass
	printf '%s\n' $(MUTANT_PATCHES) | $(MUTANT_CPUS) xargs -n 1 -P $(MUTANT_JOBS) $(MUTANT_RUN) --patch; status=$$?; \
	for name in $(MUTANT_PROVE); do \
	  mkdir -p $(MUTANTS_DIR)/$$name; \
	  $(MUTANT_MAKE) eco1-mutant-equiv MUTANT=$$name > $(MUTANTS_DIR)/$$name/equiv.log 2>&1; \
	  echo $$? > $(MUTANTS_DIR)/$$name/equiv.status; \
	  grep -hs Verdict $(MUTANTS_DIR)/$$name/equiv/mutant.out | tail -1 >> $(MUTANTS_DIR)/$$name/equiv.status; \
	done; \
	$(PYTHON) scripts/eco1_mutants.py table --out $(MUTANTS_DIR) $(MUTANT_PATCHES) && [ $$status -eq 0 ]

# EQUIVALENCE OF A MUTANT
# The mutant's copy is synthesized with the script, settings and file order of eco1-synth and proved register by
# register against the patched RTL's netlist.
MUTANT ?= open_cleared_by_any_start
MUTANT_DIR = $(MUTANTS_DIR)/$(MUTANT)
MUTANT_RTL = $(patsubst rtl/%,$(MUTANT_DIR)/src/rtl/%,$(RTL))
MUTANT_EQUIV_DIR = $(MUTANT_DIR)/equiv

eco1-mutant-equiv: eco1-src $(ECO1_NETLIST)
	test -s eco/mutants/$(MUTANT).patch
	rm -rf $(MUTANT_DIR)/src $(MUTANT_DIR)/synth $(MUTANT_EQUIV_DIR) && mkdir -p $(MUTANT_DIR)/synth $(MUTANT_EQUIV_DIR)/in
	cp -r $(ECO1_SRC) $(MUTANT_DIR)/src
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(MUTANT_DIR)/src < eco/mutants/$(MUTANT).patch
	! diff -rq $(ECO1_SRC)/rtl $(MUTANT_DIR)/src/rtl > /dev/null
	ENGINES=$(ENGINES) $(MUTANT_CPUS) $(SYNTHESIZE) $(MUTANT_DIR)/synth $(MUTANT_RTL) > $(MUTANT_DIR)/synth.log 2>&1 \
	  || { tail -20 $(MUTANT_DIR)/synth.log; exit 1; }
	cp $(ECO1_NETLIST) $(MUTANT_EQUIV_DIR)/in/golden.v
	cp $(MUTANT_DIR)/synth/millau_t1.v $(MUTANT_EQUIV_DIR)/in/mutant.v
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" tools/equiv_mutant.yaml.in > $(MUTANT_EQUIV_DIR)/mutant.yaml
	cd $$(realpath $(MUTANT_EQUIV_DIR)) && { $(MUTANT_CPUS) $(EQUIV) --config mutant.yaml > mutant.out 2>&1; status=$$?; \
	  grep Verdict mutant.out || echo "no verdict line (exit $$status)"; \
	  if [ $$status -eq 0 ] && ! grep -q 'Verdict: EQUIVALENT' mutant.out; then status=1; fi; exit $$status; }
