# 83 MHZ SPEED GRADE: SIMULATOR AND EQUIVALENCE JOBS
# The grade's sources stand beside release 1.2's bench in a copy under build/83mhz/src, laid out as the patched
# copy of release 1.2 is, so that the first-mask bench, the unit bench of the ring node and the mutant runner take
# either copy.
G83_SRC := $(G83_DIR)/src
G83_STAMP := $(G83_SRC)/copied.txt
G83_PERIOD_NS := 12.0

.PHONY: 83mhz-src 83mhz-first-mask 83mhz-unit 83mhz-rtl-equiv

83mhz-src: $(G83_STAMP)

$(G83_STAMP): $(ECO1_STAMP) $(call digest,$(G83_RTL))
	rm -rf $(G83_SRC) && mkdir -p $(G83_SRC)/tests
	cp -r rtl_83mhz $(G83_SRC)/rtl
	cp -r $(ECO1_SRC)/tb $(G83_SRC)/
	cp -r $(ECO1_SRC)/tests/reset $(ECO1_SRC)/tests/scan $(G83_SRC)/tests/
	sha256sum $(G83_RTL) > $@

# The first-mask bench at the grade's core period, with the runs, ring periods and listed misses of release 1.2.1.
83mhz-first-mask: 83mhz-src
	$(MAKE) --no-print-directory eco1-first-mask FIRST_MASK_SRC=$(G83_SRC) FIRST_MASK_OUT=$(G83_DIR)/first_mask \
	  FIRST_MASK_PLUSARGS=+period_ns=$(G83_PERIOD_NS)

# The patched ring node's unit bench on the grade's sources.
83mhz-unit: 83mhz-src
	mkdir -p $(G83_DIR)/unit_top
	UNIT_SRC=$(abspath $(G83_SRC)) UNIT_BUILD=$(abspath $(G83_DIR)/unit_top) tests/unit/top/run.sh t1_ring_node_eco1_tb

# EQUIVALENCE WITH RELEASE 1.2
# The grade's synthesized netlist against that of release 1.2's patched RTL, register by register. Both come from
# the same synthesis script with registers kept, so a timing change in the grade's RTL that leaves every register's
# function alone proves equal here.
G83_EQUIV_DIR := $(G83_DIR)/rtl_equiv

83mhz-rtl-equiv: 83mhz-synth eco1-synth
	rm -rf $(G83_EQUIV_DIR) && mkdir -p $(G83_EQUIV_DIR)/in
	changed=$$(for file in $(notdir $(G83_RTL)); do cmp -s rtl_83mhz/$$file $(ECO1_SRC)/rtl/$$file || echo $$file; done); \
	  echo "sources that differ from release 1.2's patched RTL: $${changed:-none}"
	cp $(ECO1_NETLIST) $(G83_EQUIV_DIR)/in/golden.v
	cp $(G83_FLOW)/synth/millau_t1.v $(G83_EQUIV_DIR)/in/mutant.v
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|mutant_report|grade_report|; s|mutant.log|grade.log|" \
	  tools/equiv_mutant.yaml.in > $(G83_EQUIV_DIR)/grade.yaml
	cd $$(realpath $(G83_EQUIV_DIR)) && { $(EQUIV) --config grade.yaml > grade.out 2>&1; status=$$?; \
	  grep Verdict grade.out || echo "no verdict line (exit $$status)"; \
	  if [ $$status -eq 0 ] && ! grep -q 'Verdict: EQUIVALENT' grade.out; then status=1; fi; exit $$status; }
