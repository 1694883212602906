# BACK END
include tools/backend.mk
CTS_DB := $(FLOW_DIR)/cts/7_cts.odb
ROUTE_DB := $(FLOW_DIR)/route/9_route.odb
ECO_DB := $(FLOW_DIR)/eco/10_eco.odb
FINAL_DIR := $(FLOW_DIR)/final
FINAL_DEF := $(FINAL_DIR)/millau_t1.def
FINAL_GDS := $(FINAL_DIR)/millau_t1.gds
VIEWS_DIR := $(FLOW_DIR)/views
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc

# GDS INPUTS
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_KIT := $(KIT)/sky130_sram_macros
no_space :=
separator := ,
comma_list = $(subst $(no_space) $(no_space),$(separator),$(strip $(1)))
GDS_LEFS := $(call comma_list,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach master,$(SRAM_MASTERS),$(SRAM_KIT)/lef/$(master).lef))
GDS_LAYOUTS := $(call comma_list,$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach master,$(SRAM_MASTERS),$(SRAM_KIT)/gds/$(master).gds))

.PHONY: cts route eco finish views clocks escapes edge-picture signoff-run

cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
finish: $(FINAL_GDS)
views: $(VIEWS_DIR)/millau_t1_ss.lib $(VIEWS_DIR)/millau_t1_ff.lib

# STAGES
$(CTS_DB): $(FLOW_DIR)/6_place_detail.odb flow/cts.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS)
	$(call timed,cts,$(PLACE) flow/cts.tcl)

$(ROUTE_DB): $(CTS_DB) flow/route.tcl
	$(call timed,route,$(PLACE) flow/route.tcl)

$(ECO_DB): $(ROUTE_DB) flow/eco.tcl
	$(call timed,eco,$(PLACE) flow/eco.tcl)

$(FINAL_DEF): $(ECO_DB) flow/finish.tcl
	$(call timed,finish,$(PLACE) flow/finish.tcl)

$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py
	$(call timed,gds,$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ \
	  -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs=$(GDS_LEFS) -rd layouts=$(GDS_LAYOUTS))

# Each corner's timing model is written in a session of its own.
$(VIEWS_DIR)/millau_t1_%.lib: $(FINAL_DEF) flow/views.tcl
	$(call timed,views_$*,CORNER=$* $(PLACE) flow/views.tcl)

# CHECKS
clocks: $(FINAL_DEF)
	for corner in ss tt ff; do \
	  DEF=$(FINAL_DEF) SPEF=$(FINAL_DIR)/millau_t1_$$corner.spef CORNER=$$corner \
	    $(OPENROAD) -exit -no_splash scripts/clock_report.tcl > $(FINAL_DIR)/clock_$$corner.log 2>&1; \
	  status=$$?; grep -v '^\[' $(FINAL_DIR)/clock_$$corner.log; [ $$status -eq 0 ] || exit $$status; \
	done

# The SRAM edge pins next to reserved tracks: each reached by a via3 on the pin or by met4 clear of the track.
escapes: $(FINAL_DEF)
	$(PYTHON) scripts/sram_pin_escapes.py --def $(FINAL_DEF) --report $(FINAL_DIR)/reports/sram_pin_escapes.txt

# One SRAM edge of the final GDS with the reserved tracks drawn.
RESERVED_TRACKS := -rd offset=0.46 -rd pitch=4.6 -rd width=0.3
edge-picture: $(FINAL_GDS) flow/edge_picture.py
	$(KLAYOUT) -zz -r flow/edge_picture.py -rd gds_file=$(FINAL_GDS) -rd image=doc/millau_t1_sram_edge.png $(RESERVED_TRACKS)

signoff-run: $(FINAL_GDS)
	$(SIGNOFF) run $(CONFIG) $(if $(ONLY),--only $(ONLY))
