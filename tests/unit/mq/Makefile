ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_mq
SEED ?= 1
BLOCKS ?= 40
PYTHON ?= python3

SOURCES := $(ROOT)/rtl/t1_mq_coder.sv $(ROOT)/rtl/t1_mq_byte_out.sv \
	$(ROOT)/rtl/t1_engine_output.sv t1_mq_tb.sv
SIM := $(BUILD)/obj/Vt1_mq_tb
GOOD := +entries=$(BUILD)/good/entries.hex +expect=$(BUILD)/good/expect.hex +seed=$(SEED)

.PHONY: test test_broken clean

# random gaps and backpressure, then the full input rate with a ready output,
# which pairs the entries as the vector generator counts its events
test: $(SIM) $(BUILD)/good/entries.hex
	$(SIM) $(GOOD)
	$(SIM) $(GOOD) +stall=0 +ready=100

# one expected byte changed: the bench must fail
test_broken: $(SIM)
	$(PYTHON) gen_vectors.py --out $(BUILD)/broken --seed $(SEED) --blocks $(BLOCKS) --corrupt
	! $(SIM) +entries=$(BUILD)/broken/entries.hex +expect=$(BUILD)/broken/expect.hex \
		+seed=$(SEED)

$(BUILD)/good/entries.hex: gen_vectors.py
	$(PYTHON) gen_vectors.py --out $(BUILD)/good --seed $(SEED) --blocks $(BLOCKS)

$(SIM): $(SOURCES)
	verilator --binary --timing -j 2 -Wno-fatal --top-module t1_mq_tb \
		--Mdir $(BUILD)/obj $(SOURCES)

clean:
	rm -rf $(BUILD)
