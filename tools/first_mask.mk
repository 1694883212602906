# FIRST-BLOCK MASK BENCH (RELEASE 1.2.1)
# The simulator's own messages go to a .out file beside each run's log, and the log ends on the run's verdict,
# so that its last line gives the result. Every run is made before the target fails on any of them.
FIRST_MASK_SRC ?= $(ECO1_SRC)
FIRST_MASK_OUT ?= $(ECO1_DIR)/first_mask
FIRST_MASK_BENCH := tests/first_mask/millau_t1_first_mask_tb.sv
FIRST_MASK_FILES = $(patsubst rtl/%,$(FIRST_MASK_SRC)/rtl/%,$(RTL)) $(FIRST_MASK_SRC)/tb/millau_t1_ring_master.sv \
  $(FIRST_MASK_BENCH)

FIRST_MASK_PLUSARGS ?=

# run name and ring_clk period in ns
FIRST_MASK_RUNS := resets:50 early:50 slow_ring:100

# A run may fail only on the checks that tests/first_mask/misses lists for it, each with its reason. It is then
# reported as a listed miss; a listed run that passes, or fails on any other check, fails the target.
FIRST_MASK_MISSES := tests/first_mask/misses

.PHONY: eco1-first-mask

eco1-first-mask: eco1-src
	mkdir -p $(FIRST_MASK_OUT)
	test -f $(FIRST_MASK_MISSES)
	failed=""; for entry in $(FIRST_MASK_RUNS); do \
	  run=$${entry%%:*}; out=$(FIRST_MASK_OUT)/$$run.out; log=$(FIRST_MASK_OUT)/$$run.log; start=$$(date +%s); \
	  $(SIMULATE) --top millau_t1_first_mask_tb $(FIRST_MASK_FILES) +run=$$run +ring_period_ns=$${entry##*:} $(FIRST_MASK_PLUSARGS) \
	    > $$out 2>&1; status=$$?; \
	  grep -E '^(first_mask|CHECK) ' $$out > $$log; \
	  verdict=$$(grep '^FIRST_MASK ' $$out | tail -1); \
	  if [ -z "$$verdict" ] || [ $$status -ne 0 ]; then \
	    verdict="FIRST_MASK FAIL $$run: simulator exit $$status, verdict '$$verdict'"; fi; \
	  echo "first_mask $$run: $$(( $$(date +%s) - start )) s" >> $$log; \
	  echo "$$verdict" >> $$log; \
	  echo "$$verdict"; \
	  listed=$$(awk -v run=$$run '$$1 == run { print $$2 }' $(FIRST_MASK_MISSES) | sort); \
	  case "$$verdict" in \
	    "FIRST_MASK PASS"*) \
	      if [ -n "$$listed" ]; then echo "  $$run passes, but $(FIRST_MASK_MISSES) lists it"; failed="$$failed $$run"; fi;; \
	    "FIRST_MASK FAIL $$run:"*=*) \
	      checks=$$(echo "$${verdict#*:}" | tr ' ' '\n' | grep '=' | cut -d= -f1 | sort); \
	      if [ -n "$$listed" ] && [ "$$checks" = "$$listed" ]; then \
	        echo "  listed miss: $$(awk -v run=$$run '$$1 == run { $$1 = ""; print }' $(FIRST_MASK_MISSES))"; \
	      else failed="$$failed $$run"; fi;; \
	    *) failed="$$failed $$run";; \
	  esac; \
	done; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed (logs in $(FIRST_MASK_OUT))"; exit 1; fi
