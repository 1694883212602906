# 83 MHZ GRADE WITH LOWER POWER: SIMULATOR AND EQUIVALENCE JOBS
# The release's sources stand beside release 1.2's bench in a copy under build/83mhz_low_power/src, laid out as
# the grade's copy is, so that the first-mask bench, the ring node's unit bench and the mutant runner take it.
LP_SRC := $(LP_DIR)/src
LP_STAMP := $(LP_SRC)/copied.txt

.PHONY: lp-src lp-first-mask lp-unit

lp-src: $(LP_STAMP)

$(LP_STAMP): $(ECO1_STAMP) $(call digest,$(LP_RTL))
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)/tests
	cp -r rtl_83mhz_low_power $(LP_SRC)/rtl
	cp -r $(ECO1_SRC)/tb $(LP_SRC)/
	cp -r $(ECO1_SRC)/tests/reset $(ECO1_SRC)/tests/scan $(LP_SRC)/tests/
	sha256sum $(LP_RTL) > $@

# The first-mask bench at the grade's period, with the runs and listed misses of the 83 MHz grade.
lp-first-mask: lp-src
	$(MAKE) --no-print-directory eco1-first-mask FIRST_MASK_SRC=$(LP_SRC) FIRST_MASK_OUT=$(LP_DIR)/first_mask \
	  FIRST_MASK_PLUSARGS=+period_ns=$(G83_PERIOD_NS)

# The patched ring node's unit bench on the release's sources.
lp-unit: lp-src
	mkdir -p $(LP_DIR)/unit_top
	UNIT_SRC=$(abspath $(LP_SRC)) UNIT_BUILD=$(abspath $(LP_DIR)/unit_top) tests/unit/top/run.sh t1_ring_node_eco1_tb

# EQUIVALENCE WITH RELEASE 1.3
# The release's synthesized netlist against release 1.3's, register by register, in functional mode. The checker
# stops at the first difference, so the differences are cut out rather than listed. A plain comparison names the
# registers and gates with no partner. The SRAM clock pins are then moved to the ungated clock, which leaves the
# port gates and their edge-before registers unread, and every gate that only one netlist has is rewritten as the
# hold multiplexer that it stands for. That pair must prove equal, and every point that was cut, rewritten or left
# one-sided must fall in a class of scripts/lp_equiv_classes.json.
LP_EQUIV_DIR := $(LP_DIR)/rtl_equiv
LP_POINTS = $(PYTHON) scripts/equiv_points.py
LP_EQUIV_GOLDEN ?= $(G83_FLOW)/synth/millau_t1.v
LP_EQUIV_CANDIDATE ?= $(LP_FLOW)/synth/millau_t1.v

# The eight gated register arrays are packed, so their flip-flops take release 1.3's names before the proofs.
LP_PACKED_ARRAYS := 8

.PHONY: lp-rtl-equiv

lp-rtl-equiv: lp-synth 83mhz-synth
	rm -rf $(LP_EQUIV_DIR) && mkdir -p $(LP_EQUIV_DIR)/in
	changed=$$(for file in $(notdir $(LP_RTL)); do cmp -s rtl_83mhz/$$file rtl_83mhz_low_power/$$file || echo $$file; done); \
	  echo "sources that differ from release 1.3: $${changed:-none}"
	cp $(LP_EQUIV_GOLDEN) $(LP_EQUIV_DIR)/in/golden.v
	$(LP_POINTS) rename --netlist $(LP_EQUIV_CANDIDATE) --reference $(LP_EQUIV_DIR)/in/golden.v \
	  --out $(LP_EQUIV_DIR)/in/candidate.v --expect-arrays $(LP_PACKED_ARRAYS)
	$(LP_POINTS) cut --netlist $(LP_EQUIV_DIR)/in/candidate.v --out $(LP_EQUIV_DIR)/candidate_cut.v \
	  --summary $(LP_EQUIV_DIR)/cut.json --macro 'sky130_sram_*' --clock-pin clk0 --clock-pin clk1
	$(LP_POINTS) enables --netlist $(LP_EQUIV_DIR)/candidate_cut.v --except-in $(LP_EQUIV_DIR)/in/golden.v \
	  --out $(LP_EQUIV_DIR)/in/candidate_enables.v
	$(LP_POINTS) enables --netlist $(LP_EQUIV_DIR)/in/golden.v --except-in $(LP_EQUIV_DIR)/candidate_cut.v \
	  --out $(LP_EQUIV_DIR)/in/golden_enables.v
	for job in plain cut; do sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" tools/equiv_lp_$$job.yaml.in > $(LP_EQUIV_DIR)/$$job.yaml; done
	cd $$(realpath $(LP_EQUIV_DIR)) && for job in plain cut; do \
	  $(EQUIV) --config $$job.yaml > $$job.out 2>&1; echo $$? > $$job.status; \
	  echo "$$job: exit $$(cat $$job.status), $$(grep -ho 'Verdict: [A-Z-]*' $$job.out || echo 'no verdict line')"; done
	$(LP_POINTS) classify --classes scripts/lp_equiv_classes.json --plain $(LP_EQUIV_DIR)/plain_report.json \
	  --plain-log $(LP_EQUIV_DIR)/plain.log --cut-summary $(LP_EQUIV_DIR)/cut.json \
	  --cut-report $(LP_EQUIV_DIR)/cut_report.json --golden $(LP_EQUIV_DIR)/in/golden.v \
	  --candidate $(LP_EQUIV_DIR)/in/candidate.v --out $(LP_EQUIV_DIR)/classes.txt --points $(LP_EQUIV_DIR)/points.txt
	test "$$(cat $(LP_EQUIV_DIR)/plain.status)" = 2 && test "$$(cat $(LP_EQUIV_DIR)/cut.status)" = 0

# MUTANTS OF THE RELEASE'S GATES
# Each patch in tests/mutants_low_power changes the release's sources a little. Its copy must fail a run of the
# sign-off bench or of a further bench, or be proved equivalent to the unmutated copy. The runner maps the design's
# files into the copy, so it reads the design description with its paths moved under build/83mhz_low_power/src.
LP_MUTANTS_DIR := $(LP_DIR)/mutants
LP_MUTANT_PATCHES := $(sort $(wildcard tests/mutants_low_power/*.patch))
LP_MUTANT_DESIGN := $(LP_MUTANTS_DIR)/design.json
LP_MUTANT_REFERENCE := $(LP_MUTANTS_DIR)/reference/millau_t1.v
LP_MUTANT_RTL = $(addprefix $(1)/rtl/,$(notdir $(LP_RTL)))
LP_SYNTHESIZE = FUNC_SDC=constraints/83mhz/func.sdc $(MUTANT_CPUS) $(SYNTHESIZE)

# No bench drives scan_en high, so the mutants of the test enables and of scan_en's wiring are held against the
# unmutated copy in shift mode: with scan_en high every gate must pass every edge, as in release 1.3.
LP_SHIFT_MUTANTS ?= sram512_read_no_test_enable sram256_write_no_test_enable mq_coder_scan_en_dropped \
  merger_scan_en_dropped
LP_SHIFT_PATCHES := $(patsubst %,tests/mutants_low_power/%.patch,$(LP_SHIFT_MUTANTS))
LP_BENCH_PATCHES := $(filter-out $(LP_SHIFT_PATCHES),$(LP_MUTANT_PATCHES))

LP_FIRST_MASK_CHECK = --check first_mask FIRST_MASK '$(MUTANT_MAKE) eco1-first-mask CHECK_THREADS=1 \
  FIRST_MASK_SRC={src} FIRST_MASK_OUT={out} FIRST_MASK_PLUSARGS=+period_ns=$(G83_PERIOD_NS)'
LP_SHIFT_CHECK = --check shift SHIFT '$(MUTANT_MAKE) lp-shift-check LP_SHIFT_SRC={src} LP_SHIFT_OUT={out}'
LP_MUTANT_CHECKS ?= $(LP_FIRST_MASK_CHECK)
LP_MUTANT_RUN = $(PYTHON) scripts/eco1_mutants.py run --source $(LP_SRC) --design $(LP_MUTANT_DESIGN) \
  --out $(LP_MUTANTS_DIR) --build '$(MUTANT_BENCH_BUILD)' --run '$(MUTANT_BENCH_RUN)' --timeout $(MUTANT_TIMEOUT) \
  --report-prefix '- ' --error-pattern '%(Error|Fatal)' --misses $(FIRST_MASK_MISSES) $(LP_MUTANT_CHECKS)

# Mutants to be proved equivalent, each by make lp-mutant-equiv LP_MUTANT=NAME.
LP_MUTANT_PROVE ?=

.PHONY: lp-mutants lp-mutant-equiv lp-shift-check

$(LP_MUTANT_DESIGN): design_83mhz_low_power.json
	mkdir -p $(dir $@)
	sed -e 's|"rtl_83mhz_low_power/|"$(LP_SRC)/rtl/|' -e 's|"$(ECO1_SRC)/tb/|"$(LP_SRC)/tb/|' $< > $@

# The unmutated copy, synthesized as lp-synth does, is the reference of every proof.
$(LP_MUTANT_REFERENCE): $(LP_STAMP) $(call digest,tools/synth.tcl constraints/83mhz/func.sdc)
	mkdir -p $(dir $@)
	$(LP_SYNTHESIZE) $(dir $@) $(call LP_MUTANT_RTL,$(LP_SRC)) > $(LP_MUTANTS_DIR)/reference.log 2>&1 \
	  || { tail -20 $(LP_MUTANTS_DIR)/reference.log; exit 1; }

# The unmutated copy runs first and must pass every run. A build failure counts as not caught, and a patch that
# does not apply fails the target after the table is written.
lp-mutants: lp-src $(LP_MUTANT_DESIGN) $(LP_MUTANT_REFERENCE)
	rm -f $(LP_MUTANTS_DIR)/table.txt $(LP_MUTANTS_DIR)/*/result.json $(LP_MUTANTS_DIR)/*/equiv.log \
	  $(LP_MUTANTS_DIR)/*/equiv.status
	$(MUTANT_CPUS) $(LP_MUTANT_RUN) $(LP_SHIFT_CHECK) --name control --require-pass
	printf '%s\n' $(LP_SHIFT_PATCHES) | $(MUTANT_CPUS) xargs -n 1 -P $(MUTANT_JOBS) $(LP_MUTANT_RUN) $(LP_SHIFT_CHECK) \
	  --patch; shift_status=$$?; \
	printf '%s\n' $(LP_BENCH_PATCHES) | $(MUTANT_CPUS) xargs -n 1 -P $(MUTANT_JOBS) $(LP_MUTANT_RUN) --patch; \
	status=$$?; \
	for name in $(LP_MUTANT_PROVE); do \
	  mkdir -p $(LP_MUTANTS_DIR)/$$name; \
	  $(MUTANT_MAKE) lp-mutant-equiv LP_MUTANT=$$name > $(LP_MUTANTS_DIR)/$$name/equiv.log 2>&1; \
	  echo $$? > $(LP_MUTANTS_DIR)/$$name/equiv.status; \
	  grep -hs Verdict $(LP_MUTANTS_DIR)/$$name/equiv/mutant.out | tail -1 >> $(LP_MUTANTS_DIR)/$$name/equiv.status; \
	done; \
	$(PYTHON) scripts/eco1_mutants.py table --out $(LP_MUTANTS_DIR) $(LP_MUTANT_PATCHES) \
	  && [ $$status -eq 0 ] && [ $$shift_status -eq 0 ]

# SHIFT MODE OF A COPY
# Run by the mutant runner as a further bench: the copy is synthesized and proved equal to the reference with
# scan_en held high. The last line of shift.log is the verdict.
LP_SHIFT_SRC ?= $(LP_SRC)
LP_SHIFT_OUT ?= $(LP_MUTANTS_DIR)/shift

lp-shift-check:
	test -s $(LP_MUTANT_REFERENCE) || { echo "SHIFT FAIL shift: no reference netlist" | tee $(LP_SHIFT_OUT)/shift.log; exit 1; }
	rm -rf $(LP_SHIFT_OUT)/in $(LP_SHIFT_OUT)/synth && mkdir -p $(LP_SHIFT_OUT)/in $(LP_SHIFT_OUT)/synth
	$(LP_SYNTHESIZE) $(LP_SHIFT_OUT)/synth $(call LP_MUTANT_RTL,$(LP_SHIFT_SRC)) > $(LP_SHIFT_OUT)/synth.txt 2>&1 \
	  || { echo "SHIFT FAIL shift: synthesis ends badly" | tee $(LP_SHIFT_OUT)/shift.log; exit 1; }
	cp $(LP_MUTANT_REFERENCE) $(LP_SHIFT_OUT)/in/golden.v
	cp $(LP_SHIFT_OUT)/synth/millau_t1.v $(LP_SHIFT_OUT)/in/mutant.v
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" tools/equiv_lp_shift.yaml.in > $(LP_SHIFT_OUT)/shift.yaml
	cd $$(realpath $(LP_SHIFT_OUT)) && { $(EQUIV) --config shift.yaml > shift.out 2>&1; status=$$?; \
	  verdict=$$(grep -ho 'Verdict: .*' shift.out | tail -1); \
	  if [ $$status -eq 0 ]; then echo "SHIFT PASS shift: $$verdict"; \
	  else echo "SHIFT FAIL shift: exit $$status, $${verdict:-no verdict line}"; fi | tee shift.log; exit $$status; }

# EQUIVALENCE OF A MUTANT
# The mutant's copy is synthesized as the reference is and proved register by register against it.
LP_MUTANT ?= sram512_write_always_open
LP_MUTANT_DIR = $(LP_MUTANTS_DIR)/$(LP_MUTANT)
LP_MUTANT_EQUIV_DIR = $(LP_MUTANT_DIR)/equiv

lp-mutant-equiv: lp-src $(LP_MUTANT_REFERENCE)
	test -s tests/mutants_low_power/$(LP_MUTANT).patch
	rm -rf $(LP_MUTANT_DIR)/src $(LP_MUTANT_DIR)/synth $(LP_MUTANT_EQUIV_DIR) \
	  && mkdir -p $(LP_MUTANT_DIR)/synth $(LP_MUTANT_EQUIV_DIR)/in
	cp -r $(LP_SRC) $(LP_MUTANT_DIR)/src
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(LP_MUTANT_DIR)/src < tests/mutants_low_power/$(LP_MUTANT).patch
	! diff -rq $(LP_SRC)/rtl $(LP_MUTANT_DIR)/src/rtl > /dev/null
	$(LP_SYNTHESIZE) $(LP_MUTANT_DIR)/synth $(call LP_MUTANT_RTL,$(LP_MUTANT_DIR)/src) > $(LP_MUTANT_DIR)/synth.log 2>&1 \
	  || { tail -20 $(LP_MUTANT_DIR)/synth.log; exit 1; }
	cp $(LP_MUTANT_REFERENCE) $(LP_MUTANT_EQUIV_DIR)/in/golden.v
	cp $(LP_MUTANT_DIR)/synth/millau_t1.v $(LP_MUTANT_EQUIV_DIR)/in/mutant.v
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" tools/equiv_mutant.yaml.in > $(LP_MUTANT_EQUIV_DIR)/mutant.yaml
	cd $$(realpath $(LP_MUTANT_EQUIV_DIR)) && { $(MUTANT_CPUS) $(EQUIV) --config mutant.yaml > mutant.out 2>&1; status=$$?; \
	  grep Verdict mutant.out || echo "no verdict line (exit $$status)"; \
	  if [ $$status -eq 0 ] && ! grep -q 'Verdict: EQUIVALENT' mutant.out; then status=1; fi; exit $$status; }
