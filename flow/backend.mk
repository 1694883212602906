# BACK END
include tools/backend.mk
CTS_DB := $(FLOW_DIR)/cts/7_cts.odb
ROUTE_DB := $(FLOW_DIR)/route/9_route.odb
ECO_DB := $(FLOW_DIR)/eco/10_eco.odb
FINAL_DIR := $(FLOW_DIR)/final
FINAL_DEF := $(FINAL_DIR)/millau_t1.def
FINAL_GDS := $(FINAL_DIR)/millau_t1.gds
VIEWS_DIR := $(FLOW_DIR)/views
CONSTRAINTS := $(FUNC_SDC) $(SHIFT_SDC)

# GDS INPUTS
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_KIT := $(KIT)/sky130_sram_macros
no_space :=
separator := ,
comma_list = $(subst $(no_space) $(no_space),$(separator),$(strip $(1)))
GDS_LEFS := $(call comma_list,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach master,$(SRAM_MASTERS),$(SRAM_KIT)/lef/$(master).lef))
GDS_LAYOUTS := $(call comma_list,$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach master,$(SRAM_MASTERS),$(SRAM_KIT)/gds/$(master).gds))

.PHONY: cts route eco finish views copy-views check-abstract check-model clocks clock-segments sram-slew escapes edge-picture \
  signoff-run shift-timing

cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
finish: $(FINAL_GDS)

# STAGES
$(CTS_DB): $(FLOW_DIR)/6_place_detail.odb flow/cts.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS)
	$(call timed,cts,$(PLACE) flow/cts.tcl)

$(ROUTE_DB): $(CTS_DB) flow/route.tcl
	$(call timed,route,$(PLACE) flow/route.tcl)

# The global route alone, for trials: the route stage stops before detailed routing and leaves its database and
# congestion report in the route folder.
.PHONY: global-route
global-route: $(CTS_DB) flow/route.tcl
	$(call timed,global_route,GLOBAL_ROUTE_ONLY=1 $(PLACE) flow/route.tcl)
	grep 'global route only' $(FLOW_DIR)/global_route.log

# Global-route usage by region and layer: the stored global route against the tracks left once the blocked share is
# known, from a route of one net within a gcell on the clock tree's database.
CONGESTION_DIR = $(FLOW_DIR)/congestion
CONGESTION_PICTURE ?= $(CONGESTION_DIR)/congestion.png
.PHONY: congestion
congestion:
	mkdir -p $(CONGESTION_DIR)
	CONGESTION_MODE=stored CONGESTION_DB=$(FLOW_DIR)/route/8_global_route.odb CONGESTION_DUMP=$(CONGESTION_DIR)/stored_route.txt \
	  $(PLACE) scripts/congestion_dump.tcl > $(CONGESTION_DIR)/stored.log 2>&1 || { tail -5 $(CONGESTION_DIR)/stored.log; exit 1; }
	CONGESTION_MODE=blockage CONGESTION_DB=$(CTS_DB) CONGESTION_DUMP=$(CONGESTION_DIR)/cts_blockage.txt \
	  $(PLACE) scripts/congestion_dump.tcl > $(CONGESTION_DIR)/blockage.log 2>&1 || { tail -5 $(CONGESTION_DIR)/blockage.log; exit 1; }
	$(PYTHON) scripts/congestion_regions.py --usage $(CONGESTION_DIR)/stored_route.txt --blockage $(CONGESTION_DIR)/cts_blockage.txt \
	  --log $(FLOW_DIR)/route.log --picture $(CONGESTION_PICTURE) > $(CONGESTION_DIR)/congestion.txt
	sed -n '/^part /,/^$$/p' $(CONGESTION_DIR)/congestion.txt

$(ECO_DB): $(ROUTE_DB) flow/eco.tcl
	$(call timed,eco,$(PLACE) flow/eco.tcl)

$(FINAL_DEF): $(ECO_DB) flow/finish.tcl
	$(call timed,finish,$(PLACE) flow/finish.tcl)

$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py
	$(call timed,gds,$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ \
	  -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs=$(GDS_LEFS) -rd layouts=$(GDS_LAYOUTS))

# VIEWS
VIEW_WORK := $(VIEWS_DIR)/work
VIEW_LEF := $(VIEWS_DIR)/millau_t1.lef
VIEW_MODES := func shift
VIEW_CORNERS := ss ff
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/millau_t1_$(mode)_$(corner).lib))
VIEW_LIBS_1_1 := $(VIEWS_DIR)/millau_t1_ss.lib $(VIEWS_DIR)/millau_t1_ff.lib
VIEW_SDCS := $(VIEWS_DIR)/millau_t1_func.sdc $(VIEWS_DIR)/millau_t1_shift.sdc
SMALL_VIEWS := $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SDCS)
ABSTRACT_INPUTS := $(VIEW_WORK)/abstract_pins.lef $(VIEW_WORK)/abstract_shapes.lef $(VIEW_WORK)/abstract_plan.txt
VIEW_SOURCES := $(call digest,flow/views.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS))
HANDOFF_FILES := millau_t1.gds millau_t1.v millau_t1_power.v millau_t1_ss.spef millau_t1_ff.spef
view_session = $(VIEWS_DIR)/millau_t1_$(1).lib $(foreach mode,$(VIEW_MODES),$(VIEW_WORK)/model_$(mode)_$(1).lib \
  $(VIEW_WORK)/bounds_$(mode)_$(1).txt)

views: $(SMALL_VIEWS) $(VIEW_LIBS_1_1) $(VIEWS_DIR)/SHA256SUMS

# Each corner's timing models are written in a session of their own. The slow corner's session also writes the
# constraints and the abstract's inputs. Release 1.1's functional models (millau_t1_ss.lib, millau_t1_ff.lib) keep
# their form for its own comparison; the models by mode and corner are the hand-off views.
$(call view_session,ss) $(VIEW_SDCS) $(ABSTRACT_INPUTS) &: $(FINAL_DEF) $(VIEW_SOURCES)
	$(call timed,views_ss,CORNER=ss $(PLACE) flow/views.tcl)

$(call view_session,ff) &: $(FINAL_DEF) $(VIEW_SOURCES)
	$(call timed,views_ff,CORNER=ff $(PLACE) flow/views.tcl)

$(VIEW_LIBS): $(VIEWS_DIR)/millau_t1_%.lib: $(VIEW_WORK)/model_%.lib $(VIEW_WORK)/bounds_%.txt \
  $(call digest,scripts/model_bounds.py)
	$(PYTHON) scripts/model_bounds.py --model $(VIEW_WORK)/model_$*.lib --bounds $(VIEW_WORK)/bounds_$*.txt --out $@

$(VIEW_LEF): $(ABSTRACT_INPUTS) $(call digest,scripts/abstract_lef.py)
	$(PYTHON) scripts/abstract_lef.py --pins $(VIEW_WORK)/abstract_pins.lef --shapes $(VIEW_WORK)/abstract_shapes.lef \
	  --plan $(VIEW_WORK)/abstract_plan.txt --out $@

# Sums of the large views, by file name, for the release notes.
$(VIEWS_DIR)/SHA256SUMS: $(FINAL_GDS) $(FINAL_DEF)
	sha256sum $(addprefix $(FINAL_DIR)/,$(HANDOFF_FILES)) | sed "s|  .*/|  |" > $@.new
	mv $@.new $@
	cat $@

# The small views are committed under views/, and sign-off compares them with fresh builds.
VIEWS_COPY ?= views
copy-views: $(SMALL_VIEWS)
	mkdir -p $(VIEWS_COPY)
	cp $(SMALL_VIEWS) $(VIEWS_COPY)/

# CHECKS
check-abstract: $(VIEW_LEF) $(FINAL_DEF)
	$(PYTHON) scripts/check_abstract.py --lef $(VIEW_LEF) --def $(FINAL_DEF) --settings flow/settings.tcl \
	  --report $(VIEWS_DIR)/abstract_check.txt

# Flat timing of the routed tile against each model, at its corner and under its mode's constraints. MODEL_DIR
# points the check at other models of the same names.
MODEL_DIR ?= $(VIEWS_DIR)
MODEL_REPORT ?= $(VIEWS_DIR)/model_vs_flat.txt
MODEL_TABLES ?= $(VIEW_WORK)/ports
check-model: $(if $(filter $(VIEWS_DIR),$(MODEL_DIR)),$(VIEW_LIBS)) $(FINAL_DEF)
	rm -rf $(MODEL_TABLES) && mkdir -p $(MODEL_TABLES)
	status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do for side in flat model; do \
	  MODE=$$mode CORNER=$$corner SIDE=$$side MODEL=$(MODEL_DIR)/millau_t1_$${mode}_$$corner.lib TABLES=$(MODEL_TABLES) \
	    $(PLACE) scripts/port_timing.tcl > $(MODEL_TABLES)/$${side}_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(MODEL_TABLES)/$${side}_$${mode}_$$corner.log; status=1; }; \
	done; done; done; \
	$(PYTHON) scripts/compare_model.py --tables $(MODEL_TABLES) --models $(MODEL_DIR) --report $(MODEL_REPORT) \
	  && exit $$status

clocks: $(FINAL_DEF)
	for corner in ss tt ff; do \
	  DEF=$(FINAL_DEF) SPEF=$(FINAL_DIR)/millau_t1_$$corner.spef CORNER=$$corner \
	    $(OPENROAD) -exit -no_splash scripts/clock_report.tcl > $(FINAL_DIR)/clock_$$corner.log 2>&1; \
	  status=$$?; grep -v '^\[' $(FINAL_DIR)/clock_$$corner.log; [ $$status -eq 0 ] || exit $$status; \
	done

# The clock path of the latest, the earliest and each tap's latest and median register, cut into segments.
SEGMENT_CORNERS ?= ss
clock-segments: $(FINAL_DEF)
	for corner in $(SEGMENT_CORNERS); do \
	  DEF=$(FINAL_DEF) SPEF=$(FINAL_DIR)/millau_t1_$$corner.spef CORNER=$$corner REPORT=$(FINAL_DIR)/reports/clock_segments_$$corner.txt \
	    $(PLACE) scripts/clock_segments.tcl > $(FINAL_DIR)/clock_segments_$$corner.log 2>&1; \
	  status=$$?; sed -n '/^clock segments/,/^$$/p;/^tap /,/^$$/p;/^register/,/^$$/p;/^FAIL/p;/^Error/p' $(FINAL_DIR)/clock_segments_$$corner.log; \
	  [ $$status -eq 0 ] || exit $$status; \
	done

# Slew at every SRAM pin that the macro views limit, at typical, where the views were characterized, and at ss.
sram-slew: $(FINAL_DEF)
	for corner in tt ss; do \
	  DEF=$(FINAL_DEF) SPEF=$(FINAL_DIR)/millau_t1_$$corner.spef CORNER=$$corner REPORT=$(FINAL_DIR)/reports/sram_slew_$$corner.txt \
	    $(PLACE) scripts/sram_slew.tcl > $(FINAL_DIR)/sram_slew_$$corner.log 2>&1; \
	  status=$$?; sed -n '/^SRAM pin slew/,/^$$/p;/^class/,/^$$/p;/^FAIL/p;/^Error/p' $(FINAL_DIR)/sram_slew_$$corner.log; \
	  [ $$status -eq 0 ] || exit $$status; \
	done

# Shift-mode timing of the scan test at ss and ff: the capture paths between the clock domains, the scan_en
# network and the clock gates' test enables (scripts/shift_timing.tcl).
SHIFT_CORNERS ?= ss ff
shift-timing:
	test -s $(FINAL_DEF)
	for corner in $(SHIFT_CORNERS); do \
	  DEF=$(FINAL_DEF) SPEF=$(FINAL_DIR)/millau_t1_$$corner.spef CORNER=$$corner REPORT=$(FINAL_DIR)/reports/shift_timing_$$corner.txt \
	    $(PLACE) scripts/shift_timing.tcl > $(FINAL_DIR)/shift_timing_$$corner.log 2>&1; \
	  status=$$?; sed -n '/^shift-mode timing/,$$p' $(FINAL_DIR)/shift_timing_$$corner.log | grep -v '^\['; \
	  [ $$status -eq 0 ] || exit $$status; \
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
