# Core unit test in Verilator

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/cbd_core

RTL := $(wildcard $(ROOT)/rtl/*.sv)
MODELS := $(wildcard $(ROOT)/tb/models/*.sv)
BENCH := $(ROOT)/tb/cbd_model_pkg.sv tb_core.sv
SEEDS := 1 2 3

.PHONY: all lint run clean

all: lint run

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module utrera_cbd lint.vlt $(RTL) $(MODELS)
	verilator --lint-only -Wall -Wno-DECLFILENAME -GLANES=1 --top-module utrera_cbd lint.vlt $(RTL) $(MODELS)

$(BUILD)/Vtb_core: $(RTL) $(MODELS) $(BENCH)
	verilator --binary --timing -j 2 -Wno-fatal --x-initial unique --x-assign unique \
	  --top-module tb_core -Mdir $(BUILD) $(BENCH) $(RTL) $(MODELS)

run: $(BUILD)/Vtb_core
	set -e; for seed in $(SEEDS); do \
	  $(BUILD)/Vtb_core +verilator+seed+$$seed +verilator+rand+reset+2; \
	done

clean:
	rm -rf $(BUILD)
