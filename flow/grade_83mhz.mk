# 83 MHZ SPEED GRADE (RELEASE 1.3)
# Release 1.2's function as plain sources in rtl_83mhz/, implemented anew at a 12.0 ns core clock on the 75 MHz
# grade's outline and pins. The grade runs the same flow in its own build folder, with its own constraints and its
# settings file; rtl/, eco/ and the 75 MHz constraints are untouched, so releases 1.1 and 1.2 rebuild as before.
G83_DIR := build/83mhz
G83_FLOW := $(G83_DIR)/flow
G83_CONFIG := signoff/millau_t1_83mhz.toml
G83_RTL := $(sort $(wildcard rtl_83mhz/*.sv))
G83_SDC := constraints/83mhz/func.sdc constraints/83mhz/shift.sdc
G83_FINAL := $(G83_FLOW)/final
G83_MAKE = $(MAKE) FLOW_DIR=$(G83_FLOW) RTL="$(G83_RTL)" CONFIG=$(G83_CONFIG) CHECK_DIR=$(G83_DIR)/checks \
  FUNC_SDC=constraints/83mhz/func.sdc SHIFT_SDC=constraints/83mhz/shift.sdc GRADE_SETTINGS=flow/settings_83mhz.tcl \
  RESET_RTL="$(G83_RTL)" RESET_BENCH=$(ECO1_SRC)/tests/reset/millau_t1_reset_tb.sv \
  SCAN_BENCH=$(ECO1_SRC)/tests/scan/millau_t1_scan_tb.sv

.PHONY: 83mhz-synth 83mhz-place 83mhz-timing 83mhz-routed-timing 83mhz-finish 83mhz-views 83mhz-copy-views 83mhz-bench 83mhz-early \
  83mhz-equiv 83mhz-reset-rtl 83mhz-check-floorplan 83mhz-utilization 83mhz-picture 83mhz-signoff-checks

# The bench and the reset and scan benches are release 1.2's: the patched copies under build/eco1/src.
83mhz-synth: eco1-src
	$(G83_MAKE) synth

83mhz-place: eco1-src
	$(G83_MAKE) place

83mhz-timing: eco1-src
	$(G83_MAKE) timing

83mhz-routed-timing:
	$(G83_MAKE) routed-timing

83mhz-finish: eco1-src
	$(G83_MAKE) finish

83mhz-views: eco1-src
	$(G83_MAKE) views

83mhz-copy-views: 83mhz-views
	mkdir -p views/83mhz
	$(G83_MAKE) copy-views VIEWS_COPY=views/83mhz

83mhz-bench: eco1-src
	$(SIGNOFF) run $(G83_CONFIG) --only lock,design,bench --out build/signoff/83mhz_bench

83mhz-early: eco1-src
	$(G83_MAKE) ci-flow
	$(SIGNOFF) run $(G83_CONFIG) --early $(G83_FLOW)/5_scan_stitch.def --out build/signoff/83mhz_early

83mhz-equiv: eco1-src
	$(G83_MAKE) equiv

83mhz-reset-rtl: eco1-src
	$(G83_MAKE) check-reset-rtl

83mhz-check-floorplan: eco1-src
	$(G83_MAKE) check-floorplan

83mhz-utilization: eco1-src
	$(G83_MAKE) utilization

83mhz-picture:
	$(G83_MAKE) picture PICTURE_OUT=doc/millau_t1_83mhz_layout.png

83mhz-shift-timing:
	$(G83_MAKE) shift-timing

# OWN CHECKS ON THE FINAL DATABASE
# The final netlist is proved against the synthesized one, and that against the grade's RTL, by make equiv.
83mhz-signoff-checks: 83mhz-views 83mhz-reset-rtl 83mhz-first-mask 83mhz-unit 83mhz-rtl-equiv
	$(G83_MAKE) check-floorplan clocks clock-segments sram-slew check-reset check-scan check-rules escapes check-abstract \
	  check-model shift-timing
	$(PYTHON) scripts/compare_pins.py --lef $(G83_FLOW)/views/millau_t1.lef --reference views/millau_t1.lef
	$(G83_MAKE) equiv EQUIV_NETLIST=$(G83_FINAL)/millau_t1.v

# SIGN-OFF
# [frozen] compares the outline and pins with release 1.2's final database, which the ECO builds.
83mhz-signoff: 83mhz-views eco1
	$(SIGNOFF) run $(G83_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) -j1 83mhz-signoff-checks
