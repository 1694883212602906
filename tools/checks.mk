# PROJECT CHECKS
FLOW_DIR ?= build/flow
SIM ?= poppy
PYTHON ?= python3
CHECK_DIR := build/checks
CHECK_THREADS := 2

# CELL AND MEMORY MODELS
# Flops and latches get a 1 ns clock-to-output, so that an unbalanced clock tree in a zero-delay netlist cannot race.
CELL_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := -DFUNCTIONAL -DUNIT_DELAY=\#1 -v $(CELL_VERILOG)/primitives.v -v $(CELL_VERILOG)/sky130_fd_sc_hd.v
SRAM_MODELS := $(sort $(wildcard tb/models/*.v))
SIMULATE = $(SIM) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps \
  -nospecify $(CELL_MODELS) $(SRAM_MODELS)

# A run passes only on exit 0 with its pass line in the log.
verdict = status=$$?; grep -E '$(2) (PASS|FAIL)|^ERROR' $(1) | head -20; \
  if [ $$status -ne 0 ] || ! grep -q '^$(2) PASS' $(1); then echo "FAILED: $(1)"; exit 1; fi

.PHONY: checks check-reset check-reset-rtl check-reset-netlist check-scan check-rules

checks: check-reset check-scan check-rules

# RESET
RESET_BENCH := tests/reset/millau_t1_reset_tb.sv
RESET_RTL ?= $(sort $(wildcard rtl/*.sv))
# The final netlist where the layout is built, else the synthesized one.
RESET_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final/millau_t1.v) $(FLOW_DIR)/synth/millau_t1.v)

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl:
	mkdir -p $(CHECK_DIR)
	$(SIMULATE) --top millau_t1_reset_tb $(RESET_RTL) $(RESET_BENCH) > $(CHECK_DIR)/reset_rtl.log 2>&1; \
	  $(call verdict,$(CHECK_DIR)/reset_rtl.log,RESET)

check-reset-netlist:
	mkdir -p $(CHECK_DIR)
	test -s $(RESET_NETLIST)
	$(SIMULATE) --top millau_t1_reset_tb $(RESET_NETLIST) $(RESET_BENCH) > $(CHECK_DIR)/reset_netlist.log 2>&1; \
	  $(call verdict,$(CHECK_DIR)/reset_netlist.log,RESET)

# SCAN
# The netlist's own flop and lockup counts go to the bench, which holds them against the chain description.
SCAN_BENCH := tests/scan/millau_t1_scan_tb.sv
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final/millau_t1.v) $(FLOW_DIR)/5_scan_stitch.v)
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
FLOP_PATTERN := ^ *sky130_fd_sc_hd__(s|se|e)?df[a-z]+_[0-9]+[ ]
LOCKUP_PATTERN := ^ *sky130_fd_sc_hd__dlxtn_[0-9]+[ ]
# Flops that no chain holds by design, such as spare cells; the default matches no flop.
SCAN_LEFT_OUT ?= ^$$

check-scan:
	mkdir -p $(CHECK_DIR)
	test -s $(SCAN_NETLIST) && test -s $(SCAN_CHAINS)
	flops=$$(grep -E '$(FLOP_PATTERN)' $(SCAN_NETLIST) | grep -cvE '$(SCAN_LEFT_OUT)'); lockups=$$(grep -cE '$(LOCKUP_PATTERN)' $(SCAN_NETLIST)); \
	$(SIMULATE) --top millau_t1_scan_tb $(SCAN_NETLIST) $(SCAN_BENCH) \
	  +chains=$(SCAN_CHAINS) +scan_flops=$$flops +lockups=$$lockups > $(CHECK_DIR)/scan.log 2>&1; \
	  $(call verdict,$(CHECK_DIR)/scan.log,SCAN)

# MANUFACTURABILITY RULES
# The default database is the final one, else the highest numbered stage in the flow's folder or one below.
LAST_STAGE_DEF = $(shell ls $(FLOW_DIR)/[0-9]*_*.def $(FLOW_DIR)/*/[0-9]*_*.def 2>/dev/null | grep -v -e /dev/ -e /scratch/ \
  | awk -F/ '{ print $$NF, $$0 }' | sort -n | tail -1 | cut -d' ' -f2)
RULES_DEF ?= $(firstword $(wildcard $(FLOW_DIR)/final/millau_t1.def) $(LAST_STAGE_DEF))

check-rules:
	mkdir -p $(CHECK_DIR)
	test -s "$(RULES_DEF)"
	$(PYTHON) scripts/check_rules.py --def $(RULES_DEF) --report $(CHECK_DIR)/rules.txt

# ECO EQUIVALENCE
# The final ECO netlist against the patched RTL's synthesized netlist, as the second proof of make equiv: scan_en
# held low and the scan outputs taken off both.
ECO1_EQUIV_DIR := $(ECO1_DIR)/equiv
ECO1_EQUIV_JOB ?= tools/equiv_layout.yaml.in
ECO1_EQUIV_GOLDEN ?= $(ECO1_NETLIST)

.PHONY: eco1-equiv
eco1-equiv: $(ECO1_FINAL_DEF)
	rm -rf $(ECO1_EQUIV_DIR) && mkdir -p $(ECO1_EQUIV_DIR)/in
	$(DROP_SCAN_OUT) $(ECO1_EQUIV_GOLDEN) > $(ECO1_EQUIV_DIR)/in/synth_scan.v
	$(DROP_SCAN_OUT) $(ECO1_FINAL)/millau_t1.v > $(ECO1_EQUIV_DIR)/in/layout.v
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" $(ECO1_EQUIV_JOB) > $(ECO1_EQUIV_DIR)/layout.yaml
	cd $$(realpath $(ECO1_EQUIV_DIR)) && { $(EQUIV) --config layout.yaml > layout.out 2>&1; status=$$?; \
	  grep Verdict layout.out; exit $$status; }
