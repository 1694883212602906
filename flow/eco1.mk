# FUNCTIONAL ECO 1 (RELEASE 1.2)
# The RTL and bench changes stand as patches in eco/, applied to a copy under build/eco1/src, so that rtl/ and tb/
# keep release 1.1's content and make still rebuilds release 1.1's database.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_COPIED := rtl tb tests/reset tests/scan
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))
ECO1_NETLIST := $(ECO1_DIR)/synth/millau_t1.v
ECO1_STAMP := $(ECO1_SRC)/applied.txt

.PHONY: eco1-src eco1-synth

eco1-src: $(ECO1_STAMP)
eco1-synth: $(ECO1_NETLIST)

$(ECO1_STAMP): $(call digest,$(RTL) $(ECO1_PATCHES) $(sort $(wildcard tb/*.sv tb/models/*.v tests/reset/*.sv tests/scan/*.sv)))
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb $(ECO1_SRC)/
	cp -r tests/reset tests/scan $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $(CURDIR)/$$patch || { echo "FAIL: $$patch does not apply"; exit 1; }; \
	  echo "$$patch $$(sha256sum < $$patch | cut -c1-16)" >> $@.new; \
	done
	mv $@.new $@
	cat $@

# SYNTHESIS OF THE PATCHED RTL
$(ECO1_NETLIST): $(ECO1_STAMP) $(call digest,tools/synth.tcl constraints/func.sdc)
	mkdir -p $(ECO1_DIR)/synth
	$(call timed,eco1_synth,ENGINES=$(ENGINES) $(SYNTHESIZE) $(ECO1_DIR)/synth $(ECO1_RTL))

# LAYOUT ECO
# The start is release 1.1's final database. Its digest drives the stages, so that a rebuild of the frozen flow
# that gives the same database redoes nothing here; the frozen flow builds it only where it is missing.
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_START ?= $(FINAL_DIR)/millau_t1.odb
ECO1_FINAL := $(ECO1_FLOW)/final
ECO1_FINAL_DEF := $(ECO1_FINAL)/millau_t1.def
ECO1_FINAL_GDS := $(ECO1_FINAL)/millau_t1.gds
ECO1_TIMES := $(ECO1_FLOW)/times.txt
ECO1_LIBS := $(foreach master,$(SRAM_MASTERS),$(ECO1_FLOW)/lib/$(master).lib)
ECO1_LEFS := $(foreach master,$(SRAM_MASTERS),$(ECO1_FLOW)/lef/$(master).lef)
ECO1_PATCH := $(ECO1_FLOW)/patch/patch.tcl
ECO1_CELL_LIBS := $(SLOW_LIB) $(foreach master,$(SRAM_MASTERS),$(KIT)/sky130_sram_macros/lib/$(master)_TT_1p8V_25C.lib)
ABC ?= yosys-abc

eco1_digest = $(patsubst %,$(ECO1_DIR)/digest/%.sha256,$(1))

$(ECO1_DIR)/digest/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@

eco1_timed = start=$$(date +%s); $(2) > $(ECO1_FLOW)/$(1).log 2>&1; status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO1_TIMES); \
  if [ $$status -ne 0 ]; then tail -20 $(ECO1_FLOW)/$(1).log; exit $$status; fi

.PHONY: eco1 eco1-figures

eco1: $(ECO1_FINAL_GDS) $(ECO1_FLOW)/figures.txt

$(ECO1_START): $(if $(wildcard $(ECO1_START)),,$(FINAL_DEF))

# The stage scripts read the SRAM views from the build folder that they are given.
$(ECO1_FLOW)/lib/%.lib: $(FLOW_DIR)/lib/%.lib
	mkdir -p $(dir $@)
	cp $< $@

$(ECO1_FLOW)/lef/%.lef: $(FLOW_DIR)/lef/%.lef
	mkdir -p $(dir $@)
	cp $< $@

# STAGES
# The netlist patch: registers whose next-state function changed, and the cones to copy (scripts/eco1_patch.py).
$(ECO1_PATCH): $(call eco1_digest,$(NETLIST) $(ECO1_NETLIST) scripts/eco1_patch.py)
	mkdir -p $(dir $@) && rm -f $(ECO1_TIMES)
	$(call eco1_timed,patch,$(PYTHON) scripts/eco1_patch.py $(addprefix --lib ,$(ECO1_CELL_LIBS)) --abc $(ABC) \
	  --before $(NETLIST) --after $(ECO1_NETLIST) --patch $@ --report $(dir $@)patch.txt)
	sed -n '1,/^cone gates/p' $(dir $@)patch.txt

$(ECO1_FLOW)/1_netlist.odb: $(ECO1_PATCH) $(ECO1_LIBS) $(ECO1_LEFS) \
  $(call eco1_digest,$(ECO1_START) flow/eco1_netlist.tcl $(FLOW_SCRIPTS))
	$(call eco1_timed,netlist,BUILD_DIR=$(ECO1_FLOW) ECO1_START=$(ECO1_START) $(PLACE) flow/eco1_netlist.tcl)

$(ECO1_FLOW)/2_route.odb: $(ECO1_FLOW)/1_netlist.odb $(call eco1_digest,flow/eco1_route.tcl)
	$(call eco1_timed,route,BUILD_DIR=$(ECO1_FLOW) $(PLACE) flow/eco1_route.tcl)

$(ECO1_FLOW)/eco/10_eco.odb: $(ECO1_FLOW)/2_route.odb $(call eco1_digest,flow/eco1_repair.tcl $(CONSTRAINTS))
	$(call eco1_timed,repair,BUILD_DIR=$(ECO1_FLOW) $(PLACE) flow/eco1_repair.tcl)

# The final views are written by the frozen flow's own finish and merge scripts.
$(ECO1_FINAL_DEF): $(ECO1_FLOW)/eco/10_eco.odb $(call eco1_digest,flow/finish.tcl)
	$(call eco1_timed,finish,BUILD_DIR=$(ECO1_FLOW) $(PLACE) flow/finish.tcl)

$(ECO1_FINAL_GDS): $(ECO1_FINAL_DEF) $(call eco1_digest,flow/merge_gds.py)
	$(call eco1_timed,gds,$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(ECO1_FINAL_DEF) -rd gds_file=$@ \
	  -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs=$(GDS_LEFS) -rd layouts=$(GDS_LAYOUTS))

# FIGURES
# Cells and wires of the final DEF against the start's, the new cells by kind, slack by mode and corner, chain
# lengths and stage times.
eco1-figures: $(ECO1_FLOW)/figures.txt

$(ECO1_FLOW)/figures.txt: $(ECO1_FINAL_GDS) $(call eco1_digest,scripts/eco1_figures.py)
	$(PYTHON) scripts/eco1_figures.py --start $(basename $(ECO1_START)).def --final $(ECO1_FINAL_DEF) \
	  --reports $(ECO1_FINAL)/reports --chains $(ECO1_FLOW)/scan_chains.txt --times $(ECO1_TIMES) --out $@
	cat $@
