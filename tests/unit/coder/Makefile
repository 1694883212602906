ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_coder
PYTHON ?= python3

.PHONY: test downstream stalls

# blocks through the engine with stand-ins for the MQ coder and output stage,
# and one run on a corrupted expected file that must fail
test:
	CODER_BUILD_DIR=$(BUILD) $(PYTHON) run_coder_tests.py

# the same blocks with the engine's own MQ coder and output stage
downstream:
	CODER_BUILD_DIR=$(BUILD) $(PYTHON) run_coder_tests.py --downstream

# FIFO stalls at Laplacian mean 1000 over eight seeds, with the engine's own MQ coder
stalls:
	set -e; for seed in 1 2 3 4 5 6 7 8; do \
	  mkdir -p $(BUILD)/seed_$$seed; \
	  CODER_BUILD_DIR=$(BUILD)/seed_$$seed $(PYTHON) run_coder_tests.py --downstream --case heavy --seed $$seed \
	    > $(BUILD)/seed_$$seed/heavy.log; \
	  grep -A9 'heavy.*gaps  0%' $(BUILD)/seed_$$seed/heavy.log | sed -n "s/^ *TOTAL/seed $$seed:/p"; \
	done
