# 83 MHZ LOW-POWER TILE ON A COMPACT OUTLINE (RELEASE 2.0)
# Release 1.4's sources in rtl_83mhz_low_power/, unchanged, under the grade's constraints, on an outline derived
# from the die-area goal, with release 1.4's pins in their order at new positions and spare cells. The release
# runs the flow in its own build folder with its own settings file (flow/settings_compact.tcl); every setting that
# it adds is read only where that file names it, so releases 1.1 to 1.4 rebuild as before.
CP_DIR := build/compact
CP_FLOW := $(CP_DIR)/flow
CP_CONFIG := signoff/millau_t1_compact.toml
CP_FINAL := $(CP_FLOW)/final
CP_SETTINGS := flow/settings_compact.tcl
CP_MAKE = $(MAKE) FLOW_DIR=$(CP_FLOW) RTL="$(LP_RTL)" CONFIG=$(CP_CONFIG) CHECK_DIR=$(CP_DIR)/checks \
  FUNC_SDC=constraints/83mhz/func.sdc SHIFT_SDC=constraints/83mhz/shift.sdc \
  GRADE_SETTINGS=$(CP_SETTINGS) RESET_RTL="$(LP_RTL)" \
  RESET_BENCH=$(ECO1_SRC)/tests/reset/millau_t1_reset_tb.sv SCAN_BENCH=$(ECO1_SRC)/tests/scan/millau_t1_scan_tb.sv

.PHONY: cp-synth cp-floorplan cp-place-global cp-place cp-timing cp-routed-timing cp-finish cp-views cp-copy-views \
  cp-early cp-equiv cp-check-floorplan cp-utilization cp-picture cp-placed-picture cp-shift-timing cp-clocks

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
