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
