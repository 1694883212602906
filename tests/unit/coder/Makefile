ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_coder
PYTHON ?= python3

.PHONY: test downstream

# blocks through the engine with stand-ins for the MQ coder and output stage,
# and one run on a corrupted expected file that must fail
test:
	CODER_BUILD_DIR=$(BUILD) $(PYTHON) run_coder_tests.py

# the same blocks with the engine's own MQ coder and output stage
downstream:
	CODER_BUILD_DIR=$(BUILD) $(PYTHON) run_coder_tests.py --downstream
