ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/spill/unit

UNIT := $(ROOT)/rtl/lib/group_hash_round.v $(wildcard $(ROOT)/rtl/spill/*.v)
CONTROLLER := $(addprefix $(ROOT)/rtl/sdram/, sdram_controller.v sdram_sequencer.v sdram_io.v) \
	$(addprefix $(ROOT)/rtl/lib/, async_fifo.v sync_bits.v sync_reset.v) \
	$(addprefix $(ROOT)/sim/prim/, ODDRX1F.v IDDRX1F.v) $(ROOT)/tb/models/sdr_sdram.v
BENCH := spill_merge_tb.v engine_models.v merge_dispatch_model.v sdram_port_model.v spill_checker.v
HEADERS := group_hash.vh spill_scenarios.vh

SEED ?= 1
SMALL_CHUNKS ?= 10
ICARUS := iverilog -g2005 -Wall -Wno-timescale -I. -s spill_merge_tb
VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -I. \
	--top-module spill_merge_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

.PHONY: test four-state compile verilator main capacity capacity-wide controller planted capacity-full

# behavioral controller under Verilator, and the four-state runs under Icarus
test:
	rm -f $(BUILD)/main.log $(BUILD)/capacity.log $(BUILD)/capacity-wide.log $(BUILD)/controller.log
	$(MAKE) -j2 main four-state
	python3 summary.py $(BUILD)/main.log $(BUILD)/capacity.log $(BUILD)/capacity-wide.log $(BUILD)/controller.log

four-state: capacity capacity-wide controller

compile:
	mkdir -p $(BUILD)
	$(ICARUS) -o $(BUILD)/compile.vvp $(BENCH) $(UNIT)

$(BUILD)/verilator/spill_merge_tb: $(BENCH) $(HEADERS) $(UNIT)
	mkdir -p $(BUILD)/verilator
	$(VERILATOR) --Mdir $(BUILD)/verilator -o spill_merge_tb $(BENCH) $(UNIT) > $(BUILD)/verilator-build.log 2>&1 \
		|| (tail -n 20 $(BUILD)/verilator-build.log; false)

verilator: $(BUILD)/verilator/spill_merge_tb

main: $(BUILD)/verilator/spill_merge_tb
	timeout 170 $(BUILD)/verilator/spill_merge_tb +seed=$(SEED) | grep -v '^- ' > $(BUILD)/main.log || true
	cat $(BUILD)/main.log

capacity: $(BUILD)/capacity.vvp
	timeout 170 vvp -n $(BUILD)/capacity.vvp +seed=$(SEED) > $(BUILD)/capacity.log || true
	cat $(BUILD)/capacity.log

# the same at N = 31, with the count table
capacity-wide: $(BUILD)/capacity.vvp
	timeout 170 vvp -n $(BUILD)/capacity.vvp +seed=$(SEED) +capacity_limit=31 > $(BUILD)/capacity-wide.log || true
	cat $(BUILD)/capacity-wide.log

$(BUILD)/capacity.vvp: $(BENCH) $(HEADERS) $(UNIT)
	mkdir -p $(BUILD)
	$(ICARUS) -P spill_merge_tb.CHUNKS=$(SMALL_CHUNKS) -o $@ $(BENCH) $(UNIT)

controller:
	mkdir -p $(BUILD)
	$(ICARUS) -DREAL_SDRAM -o $(BUILD)/controller.vvp $(BENCH) $(UNIT) $(CONTROLLER)
	timeout 170 vvp -n $(BUILD)/controller.vvp +seed=$(SEED) > $(BUILD)/controller.log || true
	cat $(BUILD)/controller.log

# every planted fault must make its check fail
planted: $(BUILD)/verilator/spill_merge_tb $(BUILD)/capacity.vvp
	python3 planted.py $(BUILD) > $(BUILD)/planted.log; status=$$?; cat $(BUILD)/planted.log; exit $$status

# scenario 5 on the full store of 65,024 chunks, outside CI, at N = 5 or at N = 31 with the count table
FULL_TIMEOUT ?= 1800
CAPACITY_LIMIT ?= 5

capacity-full:
	mkdir -p $(BUILD)/full
	verilator --binary --timing -j 2 -O3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -I. \
		--top-module spill_merge_tb -GFULL_STORE=1 -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
		--Mdir $(BUILD)/full -o spill_merge_tb $(BENCH) $(UNIT) > $(BUILD)/full-build.log 2>&1 \
		|| (tail -n 20 $(BUILD)/full-build.log; false)
	start=$$(date +%s); \
	timeout $(FULL_TIMEOUT) $(BUILD)/full/spill_merge_tb +seed=$(SEED) +capacity_limit=$(CAPACITY_LIMIT) | grep -v '^- ' > $(BUILD)/capacity-full.log; \
	echo "  wall time $$(( $$(date +%s) - start )) s" >> $(BUILD)/capacity-full.log
	cat $(BUILD)/capacity-full.log
	python3 summary.py $(BUILD)/capacity-full.log
