# 83 MHZ GRADE WITH LOWER POWER (RELEASE 1.4)
# Release 1.3 with clock gates on the SRAM ports and on registers that load rarely, from the plain sources in
# rtl_83mhz_low_power/. It runs the grade's flow in its own build folder, with the grade's constraints and its own
# settings file, on release 1.3's outline and pins; rtl_83mhz/ and the 83 MHz settings are untouched, so release
# 1.3 rebuilds as before.
LP_DIR := build/83mhz_low_power
LP_FLOW := $(LP_DIR)/flow
LP_CONFIG := signoff/millau_t1_83mhz_low_power.toml
LP_RTL := $(sort $(wildcard rtl_83mhz_low_power/*.sv))
LP_FINAL := $(LP_FLOW)/final
LP_MAKE = $(MAKE) FLOW_DIR=$(LP_FLOW) RTL="$(LP_RTL)" CONFIG=$(LP_CONFIG) CHECK_DIR=$(LP_DIR)/checks \
  FUNC_SDC=constraints/83mhz/func.sdc SHIFT_SDC=constraints/83mhz/shift.sdc \
  GRADE_SETTINGS=flow/settings_83mhz_low_power.tcl RESET_RTL="$(LP_RTL)" \
  RESET_BENCH=$(ECO1_SRC)/tests/reset/millau_t1_reset_tb.sv SCAN_BENCH=$(ECO1_SRC)/tests/scan/millau_t1_scan_tb.sv

.PHONY: lp-synth lp-place lp-timing lp-routed-timing lp-finish lp-views lp-copy-views lp-bench lp-early lp-equiv \
  lp-reset-rtl lp-check-floorplan lp-utilization lp-picture lp-shift-timing lp-clocks lp-signoff-checks lp-signoff

lp-synth: eco1-src
	$(LP_MAKE) synth

lp-place: eco1-src
	$(LP_MAKE) place

lp-timing: eco1-src
	$(LP_MAKE) timing

lp-routed-timing:
	$(LP_MAKE) routed-timing

lp-finish: eco1-src
	$(LP_MAKE) finish

lp-views: eco1-src
	$(LP_MAKE) views

lp-copy-views: lp-views
	mkdir -p views/83mhz_low_power
	$(LP_MAKE) copy-views VIEWS_COPY=views/83mhz_low_power

lp-bench: eco1-src
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench --out build/signoff/lp_bench

lp-early: eco1-src
	$(LP_MAKE) ci-flow
	$(SIGNOFF) run $(LP_CONFIG) --early $(LP_FLOW)/5_scan_stitch.def --out build/signoff/lp_early

lp-equiv: eco1-src
	$(LP_MAKE) equiv

lp-reset-rtl: eco1-src
	$(LP_MAKE) check-reset-rtl

lp-check-floorplan: eco1-src
	$(LP_MAKE) check-floorplan

lp-utilization: eco1-src
	$(LP_MAKE) utilization

lp-picture:
	$(LP_MAKE) picture PICTURE_OUT=doc/millau_t1_83mhz_low_power_layout.png

lp-shift-timing:
	$(LP_MAKE) shift-timing

lp-clocks:
	$(LP_MAKE) clocks

# OWN CHECKS ON THE FINAL DATABASE
LP_KIT_SS := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LP_CELLS_MAX_MW := 53.5

.PHONY: lp-input-pins lp-input-pins-before lp-gate-checks lp-power lp-power-before

# Every input pin meets one buffer at the pin, in the layout and in the models. Release 1.3's tile must fail it.
lp-input-pins:
	set -o pipefail; $(PYTHON) scripts/check_input_pins.py --def $(LP_FINAL)/millau_t1.def --model $(LP_FLOW)/views/millau_t1_func_ss.lib \
	  --cells $(LP_KIT_SS) | tee $(LP_DIR)/input_pins.txt

lp-input-pins-before:
	mkdir -p $(LP_DIR)
	if $(PYTHON) scripts/check_input_pins.py --def $(G83_FINAL)/millau_t1.def --model views/83mhz/millau_t1_func_ss.lib \
	  --cells $(LP_KIT_SS) > $(LP_DIR)/input_pins_1_3.txt; then echo "FAIL: release 1.3's inputs pass"; exit 1; fi
	grep -E '^ring_in_data\[6\] .*FAIL' $(LP_DIR)/input_pins_1_3.txt
	tail -1 $(LP_DIR)/input_pins_1_3.txt

# Setup and hold at the enable of every clock gate, in both modes at ss and ff, with the SRAM clock pins' latency.
lp-gate-checks:
	test -s $(LP_FINAL)/millau_t1.def
	mkdir -p $(LP_FINAL)/reports
	for mode in func shift; do for corner in ss ff; do \
	  DEF=$(LP_FINAL)/millau_t1.def SPEF=$(LP_FINAL)/millau_t1_$$corner.spef CORNER=$$corner MODE=$$mode \
	    MODE_SDC=constraints/83mhz/$$mode.sdc $(PLACE) scripts/gate_checks.tcl > $(LP_FINAL)/reports/gate_checks_$${mode}_$$corner.log 2>&1; \
	  status=$$?; grep -v '^\[' $(LP_FINAL)/reports/gate_checks_$${mode}_$$corner.log | grep -E 'GATE CHECKS|FAIL|skew|drive'; \
	  [ $$status -eq 0 ] || exit $$status; done; done

# The power breakdown of the sign-off power run, which fails where the standard cells take over 53.5 mW.
lp-power:
	$(PYTHON) scripts/power_breakdown.py --power-dir build/signoff/millau_t1_83mhz_low_power --netlist $(LP_FINAL)/millau_t1.v \
	  --limits signoff/millau_t1_83mhz_low_power.limits.toml --max-cells-mw $(LP_CELLS_MAX_MW) --out $(LP_DIR)/power_breakdown.txt

# The same breakdown of release 1.3's sign-off power run, which the release's changes are measured from.
lp-power-before:
	mkdir -p $(LP_DIR)
	$(PYTHON) scripts/power_breakdown.py --power-dir build/signoff/millau_t1_83mhz --netlist $(G83_FINAL)/millau_t1.v \
	  --limits signoff/millau_t1_83mhz.limits.toml --out $(LP_DIR)/power_breakdown_1_3.txt

.PHONY: lp-signoff-checks lp-signoff

lp-signoff-checks: lp-views lp-reset-rtl lp-first-mask lp-unit lp-rtl-equiv lp-mutants lp-input-pins-before
	$(LP_MAKE) check-floorplan clocks clock-segments sram-slew check-reset check-scan check-rules escapes check-abstract \
	  check-model shift-timing
	$(MAKE) -j1 lp-gate-checks lp-input-pins lp-power
	$(PYTHON) scripts/compare_pins.py --lef $(LP_FLOW)/views/millau_t1.lef --reference views/83mhz/millau_t1.lef
	$(LP_MAKE) equiv EQUIV_NETLIST=$(LP_FINAL)/millau_t1.v

# SIGN-OFF
# [frozen] compares the outline and pins with release 1.3's final database.
lp-signoff: lp-views 83mhz-finish
	$(SIGNOFF) run $(LP_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) -j1 lp-signoff-checks
