# COMPACT OUTLINE (RELEASE 2.1): SIMULATOR JOBS
# The release's sources stand beside release 1.2's bench in a copy under build/compact/src, laid out as the grade's
# copy is, so that the first-mask bench and the unit benches take it.
CP_SRC := $(CP_DIR)/src
CP_STAMP := $(CP_SRC)/copied.txt

.PHONY: cp-src cp-first-mask cp-unit cp-unit-before

cp-src: $(CP_STAMP)

$(CP_STAMP): $(ECO1_STAMP) $(call digest,$(CP_RTL))
	rm -rf $(CP_SRC) && mkdir -p $(CP_SRC)/tests
	cp -r $(CP_SOURCES) $(CP_SRC)/rtl
	cp -r $(ECO1_SRC)/tb $(CP_SRC)/
	cp -r $(ECO1_SRC)/tests/reset $(ECO1_SRC)/tests/scan $(CP_SRC)/tests/
	sha256sum $(CP_RTL) > $@

# The first-mask bench at the grade's period and at 13.333 ns, for a chip that runs the core at 75 MHz, with the
# runs and listed misses of the earlier grades.
cp-first-mask: cp-src
	$(MAKE) --no-print-directory eco1-first-mask FIRST_MASK_SRC=$(CP_SRC) FIRST_MASK_OUT=$(CP_DIR)/first_mask \
	  FIRST_MASK_PLUSARGS=+period_ns=$(G83_PERIOD_NS)
	$(MAKE) --no-print-directory eco1-first-mask FIRST_MASK_SRC=$(CP_SRC) FIRST_MASK_OUT=$(CP_DIR)/first_mask_13333 \
	  FIRST_MASK_PLUSARGS=+period_ns=13.333

# The unit benches of the repaired distributor and crossings, and the patched ring node's bench, on the release's
# sources. The first two must fail on release 1.4's sources, which have neither repair.
CP_UNIT_BENCHES := t1_distributor_ready_tb t1_crossing_timing_tb
CP_UNIT_BENCH ?= $(CP_UNIT_BENCHES) t1_ring_node_eco1_tb

cp-unit: cp-src
	mkdir -p $(CP_DIR)/unit_top
	UNIT_SRC=$(abspath $(CP_SRC)) UNIT_BUILD=$(abspath $(CP_DIR)/unit_top) tests/unit/top/run.sh $(CP_UNIT_BENCH)

cp-unit-before: lp-src
	mkdir -p $(CP_DIR)/unit_before
	for bench in $(CP_UNIT_BENCHES); do \
	  if UNIT_SRC=$(abspath $(LP_SRC)) UNIT_BUILD=$(abspath $(CP_DIR)/unit_before) tests/unit/top/run.sh $$bench \
	    > $(CP_DIR)/unit_before/$$bench.txt 2>&1; then echo "FAIL: $$bench passes on release 1.4's sources"; exit 1; fi; \
	  grep -h -m 3 -E '^(FAIL|ERROR)' $(CP_DIR)/unit_before/$$bench/run.log; \
	  echo "$$bench: fails on release 1.4's sources as it must"; done
