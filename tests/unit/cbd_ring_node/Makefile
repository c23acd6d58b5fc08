# Ring node unit test in Verilator

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/cbd_ring_node

RTL := $(addprefix $(ROOT)/rtl/,cbd_ring_node.sv cbd_ring_core_registers.sv cbd_sync.sv cbd_reset_sync.sv cbd_clock_gate.sv)
BENCH := tb_ring_node.sv ICGx1_ASAP7_75t_L.sv

# Each run pairs a seed with a ring_clk period in femtoseconds, so the phase drifts at its own rate.
RUNS := 1:10013578 2:9987345 3:10000123 4:10031007 5:9970411

.PHONY: all lint run clean

all: lint run

lint:
	verilator --lint-only -Wall --top-module cbd_ring_node $(RTL) ICGx1_ASAP7_75t_L.sv -Wno-DECLFILENAME

$(BUILD)/Vtb_ring_node: $(RTL) $(BENCH)
	verilator --binary --timing -j 2 -Wno-fatal --x-initial unique --x-assign unique \
	  --top-module tb_ring_node -Mdir $(BUILD) $(BENCH) $(RTL)

run: $(BUILD)/Vtb_ring_node
	set -e; for run in $(RUNS); do \
	  seed=$${run%%:*}; period=$${run##*:}; \
	  $(BUILD)/Vtb_ring_node +seed=$$seed +ring_period_fs=$$period \
	    +verilator+seed+$$seed +verilator+rand+reset+2 +verilator+error+limit+20; \
	done

clean:
	rm -rf $(BUILD)
