ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/top/unit

LIB := $(ROOT)/rtl/lib
DISPATCH := $(LIB)/sync_fifo.v $(LIB)/group_hash_round.v $(ROOT)/rtl/dispatch/dispatch_side.v $(ROOT)/rtl/dispatch/dispatcher.v
CONTROL := $(LIB)/sync_bits.v $(LIB)/sync_reset.v $(LIB)/sync_pulse.v \
	$(wildcard $(ROOT)/rtl/control/*.v) $(ROOT)/sim/prim/EHXPLLL.v $(ROOT)/sim/prim/USRMCLK.v

.PHONY: test test-verilator dispatcher control pll hash-proof

test: dispatcher control pll hash-proof
	@python3 summary.py $(BUILD)/dispatcher.log $(BUILD)/control.log $(BUILD)/pll.log

dispatcher: $(BUILD)/hash_vectors.hex
	rm -f $(BUILD)/dispatcher.log
	iverilog -g2005 -Wall -o $(BUILD)/dispatcher.vvp -P tb_dispatcher.VECTORS='"$(BUILD)/hash_vectors.hex"' \
		tb_dispatcher.v $(DISPATCH)
	vvp -n $(BUILD)/dispatcher.vvp > $(BUILD)/dispatcher.log || true

control:
	mkdir -p $(BUILD)
	rm -f $(BUILD)/control.log
	iverilog -g2005 -Wall -o $(BUILD)/control.vvp tb_control.v $(CONTROL)
	vvp -n $(BUILD)/control.vvp > $(BUILD)/control.log || true

# the PLL model to 1.61 s of simulated time (about a minute in Icarus); a model that stops
# advancing time hangs, and the time-out then leaves the log without its closing line
pll:
	mkdir -p $(BUILD)
	rm -f $(BUILD)/pll.log
	iverilog -g2005 -Wall -o $(BUILD)/pll.vvp tb_pll_long.v $(ROOT)/sim/prim/EHXPLLL.v
	timeout 300 vvp -n $(BUILD)/pll.vvp > $(BUILD)/pll.log || true

# simulation adds the hash round's XOR to a plain sum, and synthesis folds it into the
# CCU2C chain, so a SAT proof shows the two equal for every input and round
hash-proof:
	mkdir -p $(BUILD)
	cd $(ROOT) && yosys -q -l $(BUILD)/hash_round_proof.log tb/unit/top/hash_round_proof.ys
	grep -q 'SAT proof finished - no model found: SUCCESS' $(BUILD)/hash_round_proof.log

$(BUILD)/hash_vectors.hex: hash_vectors.py
	mkdir -p $(BUILD)
	python3 hash_vectors.py $@

test-verilator: $(BUILD)/hash_vectors.hex
	rm -f $(BUILD)/dispatcher.log $(BUILD)/control.log
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir $(BUILD)/verilator_dispatcher \
		--top-module tb_dispatcher -GVECTORS='"$(BUILD)/hash_vectors.hex"' tb_dispatcher.v $(DISPATCH) -o dispatcher
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir $(BUILD)/verilator_control \
		--top-module tb_control tb_control.v $(CONTROL) -o control
	$(BUILD)/verilator_dispatcher/dispatcher > $(BUILD)/dispatcher.log || true
	$(BUILD)/verilator_control/control > $(BUILD)/control.log || true
	@python3 summary.py $(BUILD)/dispatcher.log $(BUILD)/control.log
