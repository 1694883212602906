# TOOL COMMANDS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
PNR_THREADS := 6

SYNTHESIZE = $(SYNTH) tools/synth.tcl
PLACE = $(PNR) -exit -no_splash -threads $(PNR_THREADS)
REFERENCE = $(SYNTH) ref --top millau_t1 --threads $(PNR_THREADS)

# EQUIVALENCE
# Two proofs that chain: the RTL against the synthesized netlist, guided by the synthesis stages, and that netlist
# against the stitched layout netlist, with scan_en held low and the scan outputs taken off both. The lockup latch
# has no partner in the synthesized netlist, so the second proof runs with free registers (mode settled). The
# checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the real folder with
# its inputs one level below.
EQUIV_DIR = $(FLOW_DIR)/equiv
EQUIV_NETLIST ?= $(FLOW_DIR)/5_scan_stitch.v
SRAM_VIEWS = $(foreach master,$(SRAM_MASTERS),$(KIT)/sky130_sram_macros/lib/$(master)_TT_1p8V_25C.lib)
comma := ,
LIBERTY_LIST = $(subst ' ','$(comma) ',$(foreach lib,$(SLOW_LIB) $(SRAM_VIEWS),'$(lib)'))
DROP_SCAN_OUT = perl -0pe 's/,\s*scan_out\s*\);/);/ or s/\bscan_out\s*,\s*//; s/\boutput\s*\[7:0\]\s*scan_out\s*;/wire [7:0] scan_out;/'

.PHONY: equiv
equiv: ci-flow
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(REFERENCE) $(if $(ENGINES),-G ENGINES=$(ENGINES)) --lib $(SLOW_LIB) $(addprefix --lib ,$(SRAM_VIEWS)) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL)
	cp $(NETLIST) $(EQUIV_DIR)/in/synth.v
	cp -r $(FLOW_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	$(DROP_SCAN_OUT) $(NETLIST) > $(EQUIV_DIR)/in/synth_scan.v
	$(DROP_SCAN_OUT) $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/layout.v
	for job in rtl layout; do sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" tools/equiv_$$job.yaml.in > $(EQUIV_DIR)/$$job.yaml; done
	cd $$(realpath $(EQUIV_DIR)) && for job in rtl layout; do \
	  $(EQUIV) --config $$job.yaml > $$job.out 2>&1; status=$$?; grep Verdict $$job.out; \
	  if [ $$status -ne 0 ]; then exit $$status; fi; done
