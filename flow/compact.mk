# 83 MHZ LOW-POWER TILE ON A COMPACT OUTLINE (RELEASE 2.1)
# Release 1.4's sources with the input-ready and status-snapshot repairs in rtl_compact/, under the grade's
# constraints, on an outline derived from the die-area goal, with release 1.4's pins in their order at new positions
# and spare cells. The release runs the flow in its own build folder with its own settings file
# (flow/settings_compact.tcl); every setting that it adds is read only where that file names it, so releases 1.1 to
# 1.4 rebuild as before.
# Release 2.0, which has release 1.4's sources, rebuilds with CP_SOURCES=rtl_83mhz_low_power CP_DIR=build/compact_2_0.
CP_SOURCES ?= rtl_compact
CP_DIR ?= build/compact
CP_FLOW := $(CP_DIR)/flow
CP_CONFIG := signoff/millau_t1_compact.toml
CP_FINAL := $(CP_FLOW)/final
CP_SETTINGS := flow/settings_compact.tcl
CP_RTL := $(sort $(wildcard $(CP_SOURCES)/*.sv))
CP_MAKE = $(MAKE) FLOW_DIR=$(CP_FLOW) RTL="$(CP_RTL)" CONFIG=$(CP_CONFIG) CHECK_DIR=$(CP_DIR)/checks \
  FUNC_SDC=constraints/83mhz/func.sdc SHIFT_SDC=constraints/83mhz/shift.sdc \
  GRADE_SETTINGS=$(CP_SETTINGS) RESET_RTL="$(CP_RTL)" SCAN_LEFT_OUT='[ ]spare_' \
  RESET_BENCH=$(ECO1_SRC)/tests/reset/millau_t1_reset_tb.sv SCAN_BENCH=$(ECO1_SRC)/tests/scan/millau_t1_scan_tb.sv

.PHONY: cp-synth cp-floorplan cp-place-global cp-place cp-timing cp-routed-timing cp-finish cp-views cp-copy-views \
  cp-early cp-equiv cp-reset-rtl cp-bench cp-check-floorplan cp-utilization cp-picture cp-placed-picture cp-shift-timing cp-clocks

cp-synth: eco1-src
	$(CP_MAKE) synth

cp-floorplan: eco1-src
	$(CP_MAKE) floorplan

cp-place-global: eco1-src
	$(CP_MAKE) $(CP_FLOW)/4_place_global.odb

cp-place: eco1-src
	$(CP_MAKE) place

cp-timing: eco1-src
	$(CP_MAKE) timing

cp-routed-timing:
	$(CP_MAKE) routed-timing

cp-finish: eco1-src
	$(CP_MAKE) finish

cp-views: eco1-src
	$(CP_MAKE) views

cp-copy-views: cp-views
	mkdir -p views/compact
	$(CP_MAKE) copy-views VIEWS_COPY=views/compact

cp-early: eco1-src
	$(CP_MAKE) ci-flow
	$(SIGNOFF) run $(CP_CONFIG) --early $(CP_FLOW)/5_scan_stitch.def --out build/signoff/cp_early

cp-equiv: eco1-src
	$(CP_MAKE) equiv

cp-reset-rtl: eco1-src
	$(CP_MAKE) check-reset-rtl

cp-bench: eco1-src
	$(SIGNOFF) run $(CP_CONFIG) --only lock,design,bench --out build/signoff/cp_bench

cp-check-floorplan: eco1-src
	$(CP_MAKE) check-floorplan

cp-utilization: eco1-src
	$(CP_MAKE) utilization

cp-picture:
	$(CP_MAKE) picture PICTURE_OUT=doc/millau_t1_compact_layout.png

cp-placed-picture:
	$(CP_MAKE) picture PICTURE_DEF=$(CP_FLOW)/6_place_detail.def PICTURE_OUT=$(CP_DIR)/placed.png

cp-shift-timing:
	$(CP_MAKE) shift-timing

cp-clocks:
	$(CP_MAKE) clocks

cp-cts: eco1-src
	$(CP_MAKE) cts

cp-global-route: eco1-src
	$(CP_MAKE) global-route

# ONE SPARE CLUSTER
# A trial database with the first cluster only, taken through scan stitching in a folder of its own and given to
# the early sign-off run, to read what its checks say of a spare cluster.
CP_TRIAL_FLOW := build/compact_trial/flow

cp-spare-trial: eco1-src
	mkdir -p $(CP_TRIAL_FLOW)
	printf 'source flow/settings_compact.tcl\nset spare_cluster_limit 1\n' > $(CP_TRIAL_FLOW)/settings.tcl
	$(CP_MAKE) FLOW_DIR=$(CP_TRIAL_FLOW) GRADE_SETTINGS=$(CP_TRIAL_FLOW)/settings.tcl ci-flow
	-$(SIGNOFF) run $(CP_CONFIG) --early $(CP_TRIAL_FLOW)/5_scan_stitch.def --out build/signoff/cp_spare_trial

# OWN CHECKS ON THE FINAL DATABASE
CP_KIT_SS := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CP_CELLS_MAX_MW := 53.5
CP_SPARE_REACH := 150

.PHONY: cp-spares cp-sram-hold cp-gate-checks cp-input-pins cp-power cp-own-targets cp-pin-order cp-signoff-checks \
  cp-signoff

# Every spare cluster complete, fixed and unchanged since the floorplan, tied, clocked from a leaf net, off the
# chains, and every logic cell within reach of one.
cp-spares:
	$(PYTHON) scripts/check_spares.py --def $(CP_FINAL)/millau_t1.def --floorplan-def $(CP_FLOW)/1_floorplan.def \
	  --settings $(CP_SETTINGS) --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --reach $(CP_SPARE_REACH) \
	  --report $(CP_DIR)/spares.txt

# Hold at every SRAM input pin at ff in functional mode, at least 0.10 ns, since the macros' views are typical only.
cp-sram-hold:
	DEF=$(CP_FINAL)/millau_t1.def SPEF=$(CP_FINAL)/millau_t1_ff.spef CORNER=ff MODE_SDC=constraints/83mhz/func.sdc LIMIT=0.10 \
	  REPORT=$(CP_DIR)/sram_pin_hold.txt $(OPENROAD) -exit -no_splash scripts/sram_pin_hold.tcl > $(CP_DIR)/sram_pin_hold.log 2>&1; \
	  status=$$?; grep -v '^\[' $(CP_DIR)/sram_pin_hold.log | tail -3; exit $$status

# Setup and hold at the enable of every clock gate, in both modes at ss and ff, with the SRAM clock pins' latency.
cp-gate-checks:
	test -s $(CP_FINAL)/millau_t1.def
	mkdir -p $(CP_FINAL)/reports
	for mode in func shift; do for corner in ss ff; do \
	  DEF=$(CP_FINAL)/millau_t1.def SPEF=$(CP_FINAL)/millau_t1_$$corner.spef CORNER=$$corner MODE=$$mode \
	    MODE_SDC=constraints/83mhz/$$mode.sdc $(PLACE) scripts/gate_checks.tcl > $(CP_FINAL)/reports/gate_checks_$${mode}_$$corner.log 2>&1; \
	  status=$$?; grep -v '^\[' $(CP_FINAL)/reports/gate_checks_$${mode}_$$corner.log | grep -E 'GATE CHECKS|FAIL|skew|drive'; \
	  [ $$status -eq 0 ] || exit $$status; done; done

cp-input-pins:
	set -o pipefail; $(PYTHON) scripts/check_input_pins.py --def $(CP_FINAL)/millau_t1.def --model $(CP_FLOW)/views/millau_t1_func_ss.lib \
	  --cells $(CP_KIT_SS) | tee $(CP_DIR)/input_pins.txt

cp-power:
	$(PYTHON) scripts/power_breakdown.py --power-dir build/signoff/millau_t1_compact --netlist $(CP_FINAL)/millau_t1.v \
	  --limits signoff/millau_t1_compact.limits.toml --max-cells-mw $(CP_CELLS_MAX_MW) --out $(CP_DIR)/power_breakdown.txt

# The abstract keeps release 1.4's sides, layers and pin order on the new outline.
cp-pin-order:
	$(PYTHON) scripts/compare_pins.py --order --lef $(CP_FLOW)/views/millau_t1.lef --reference views/83mhz_low_power/millau_t1.lef

# The release's own targets, read from the reports above and the routed timing. Release 2.1's mean insertion at
# ss, 3.540 ns, misses the 3.5 ns target and stands as a listed miss.
CP_ALLOWED_MISSES ?= insertion
cp-own-targets:
	$(PYTHON) scripts/own_targets.py --loops $(CP_FINAL)/reports/paths --loop-min 0.52 \
	  --sram-hold $(CP_DIR)/sram_pin_hold.txt --sram-hold-min 0.10 --clocks $(CP_FINAL)/clock_ss.log \
	  --insertion-max 3.5 --skew-max 0.5 --input-pins $(CP_DIR)/input_pins.txt --power $(CP_DIR)/power_breakdown.txt \
	  --cells-max-mw $(CP_CELLS_MAX_MW) $(addprefix --allow-miss ,$(CP_ALLOWED_MISSES)) --out $(CP_DIR)/own_targets.txt

cp-signoff-checks: cp-views cp-reset-rtl cp-first-mask cp-unit cp-unit-before
	$(CP_MAKE) check-floorplan clocks clock-segments sram-slew check-reset check-scan check-rules escapes check-abstract \
	  check-model shift-timing routed-timing
	$(MAKE) -j1 cp-spares cp-sram-hold cp-gate-checks cp-input-pins cp-power cp-pin-order
	$(CP_MAKE) equiv EQUIV_NETLIST=$(CP_FINAL)/millau_t1.v
	$(MAKE) -j1 cp-own-targets

# SIGN-OFF
cp-signoff: cp-views
	$(SIGNOFF) run $(CP_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) -j1 cp-signoff-checks

# Global-route usage of the band, the pockets, the row ends, the outer strips and the channels, with its picture.
cp-congestion:
	$(CP_MAKE) congestion CONGESTION_PICTURE=doc/millau_t1_compact_congestion.png

# One of the shared checks on the release's databases, by name.
cp-generic: eco1-src
	$(CP_MAKE) $(CP_TARGET)

# The supply feed points of the release's sign-off configuration: the west and east ends of its met5 straps.
cp-power-sources:
	$(PYTHON) scripts/power_sources.py $(CP_FINAL)/millau_t1.def signoff/power_sources_compact.toml
