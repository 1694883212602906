# LAYOUT FLOW
FLOW_DIR := build/flow
# The stage scripts find their checkpoints through BUILD_DIR.
export BUILD_DIR = $(FLOW_DIR)
ENGINES ?=
RTL := $(sort $(wildcard rtl/*.sv))
NETLIST := $(FLOW_DIR)/synth/millau_t1.v
KIT := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
# A speed grade names its own constraints and settings file; the stage scripts read them from the environment.
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
GRADE_SETTINGS ?=
export FUNC_SDC SHIFT_SDC GRADE_SETTINGS
FLOW_SCRIPTS := flow/settings.tcl flow/stage.tcl $(GRADE_SETTINGS)
FLOW_LIBS := $(foreach master,$(SRAM_MASTERS),$(FLOW_DIR)/lib/$(master).lib)
FLOW_LEFS := $(foreach master,$(SRAM_MASTERS),$(FLOW_DIR)/lef/$(master).lef)
STAGE_TIMES := $(FLOW_DIR)/times.txt
OPENROAD ?= openroad
KLAYOUT ?= klayout

# SOURCE DIGESTS
# A stage is redone when the content of a source changes, not its date: each source has a digest file
# that is rewritten only when the digest differs, and the stages depend on the digests.
DIGEST_DIR := $(FLOW_DIR)/digest
digest = $(patsubst %,$(DIGEST_DIR)/%.sha256,$(1))

$(DIGEST_DIR)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@

.PHONY: FORCE
FORCE:

# Each stage appends its wall time to the stage table.
timed = start=$$(date +%s); $(2) > $(FLOW_DIR)/$(1).log 2>&1; status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(STAGE_TIMES); \
  if [ $$status -ne 0 ]; then tail -20 $(FLOW_DIR)/$(1).log; exit $$status; fi

.PHONY: synth floorplan place ci-flow timing routed-timing picture utilization check-floorplan early

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/3_scan_swap.odb
place: $(FLOW_DIR)/6_place_detail.odb
ci-flow: $(FLOW_DIR)/5_scan_stitch.odb

# SYNTHESIS
$(NETLIST): $(call digest,$(RTL) tools/synth.tcl $(FUNC_SDC))
	mkdir -p $(FLOW_DIR)/synth
	$(call timed,synth,ENGINES=$(ENGINES) $(SYNTHESIZE) $(FLOW_DIR)/synth $(RTL))

# The SRAM views without their 40 ps pin limit, which stops repair at the slow corner; the constraints and the
# timing report keep the kit's own views.
$(FLOW_DIR)/lib/%.lib: $(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	mkdir -p $(dir $@)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# The SRAM abstracts: run-time copies of the kit's LEF with a gate area on every input pin and, within 2 um of the
# north and south edges, the met3 obstruction that the macro's own layout gives (flow/sram_abstract.py).
SRAM_EDGE_BAND := 2.0
$(FLOW_DIR)/lef/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef $(KIT)/sky130_sram_macros/gds/%.gds $(call digest,flow/sram_abstract.py)
	mkdir -p $(dir $@)
	$(KLAYOUT) -zz -r flow/sram_abstract.py -rd lef_in=$< -rd gds=$(word 2,$^) -rd lef_out=$@ \
	  -rd report=$(basename $@).txt -rd band=$(SRAM_EDGE_BAND)
	cat $(basename $@).txt

# STAGES
$(FLOW_DIR)/1_floorplan.odb: $(NETLIST) $(call digest,flow/floorplan.tcl $(FLOW_SCRIPTS)) $(FLOW_LIBS) $(FLOW_LEFS)
	$(call timed,floorplan,$(PLACE) flow/floorplan.tcl)

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/1_floorplan.odb $(call digest,flow/pdn.tcl)
	$(call timed,pdn,$(PLACE) flow/pdn.tcl)

$(FLOW_DIR)/3_scan_swap.odb: $(FLOW_DIR)/2_pdn.odb $(call digest,flow/scan_swap.tcl)
	$(call timed,scan_swap,$(PLACE) flow/scan_swap.tcl)

$(FLOW_DIR)/4_place_global.odb: $(FLOW_DIR)/3_scan_swap.odb $(call digest,flow/place_global.tcl)
	$(call timed,place_global,$(PLACE) flow/place_global.tcl)

$(FLOW_DIR)/5_scan_stitch.odb: $(FLOW_DIR)/4_place_global.odb $(call digest,flow/scan_stitch.tcl)
	$(call timed,scan_stitch,$(PLACE) flow/scan_stitch.tcl)

$(FLOW_DIR)/6_place_detail.odb: $(FLOW_DIR)/5_scan_stitch.odb $(call digest,flow/place_detail.tcl)
	$(call timed,place_detail,$(PLACE) flow/place_detail.tcl)

# REPORTS
timing: $(FLOW_DIR)/6_place_detail.odb flow/report_timing.tcl
	$(call timed,report_timing,$(PLACE) flow/report_timing.tcl)
	cat $(FLOW_DIR)/reports/wns.txt

# The same reports on the routed database, with its slow corner's parasitics and the clocks propagated.
routed-timing: flow/report_timing.tcl
	test -s $(FLOW_DIR)/final/millau_t1.odb
	ROUTED=1 REPORTS=$(FLOW_DIR)/final/reports/paths $(PLACE) flow/report_timing.tcl > $(FLOW_DIR)/routed_timing.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/routed_timing.log; exit 1; }
	cat $(FLOW_DIR)/final/reports/paths/wns.txt

# The routed tile's picture; PICTURE_DEF=$(FLOW_DIR)/6_place_detail.def gives the placed one.
PICTURE_OUT ?= doc/millau_t1_layout.png
picture: flow/picture.tcl scripts/shrink_picture.py
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(FLOW_DIR) $(OPENROAD) -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	$(PYTHON) scripts/shrink_picture.py $(FLOW_DIR)/millau_t1.png $(PICTURE_OUT)

utilization: $(FLOW_DIR)/3_scan_swap.odb
	FLOORPLAN_DEF=$(FLOW_DIR)/3_scan_swap.def $(OPENROAD) -exit -no_splash scripts/utilization.tcl

check-floorplan: $(FLOW_DIR)/5_scan_stitch.odb
	$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

early: $(FLOW_DIR)/5_scan_stitch.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/5_scan_stitch.def
