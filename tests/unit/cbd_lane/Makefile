# Decode lane unit test in Verilator

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/cbd_lane

RTL := $(addprefix $(ROOT)/rtl/,cbd_lane.sv cbd_lane_datapath.sv cbd_clock_gate.sv)
MODELS := $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv
WAIVERS := $(abspath waivers.vlt)
BENCH := lane_test.cpp

SEEDS := 1 2 3
VECTORS := 10000000

.PHONY: all lint run clean

all: lint run

lint:
	verilator --lint-only -Wall --top-module cbd_lane $(WAIVERS) $(RTL) $(MODELS)

$(BUILD)/Vcbd_lane: $(RTL) $(MODELS) $(WAIVERS) $(BENCH)
	verilator --cc --exe --build -j 2 -O2 --x-initial unique --x-assign unique \
	  --top-module cbd_lane -Mdir $(BUILD) $(WAIVERS) $(RTL) $(MODELS) $(abspath $(BENCH)) -CFLAGS -O2

run: $(BUILD)/Vcbd_lane
	set -e; for seed in $(SEEDS); do \
	  $(BUILD)/Vcbd_lane --seed $$seed --vectors $(VECTORS); \
	done

clean:
	rm -rf $(BUILD)
