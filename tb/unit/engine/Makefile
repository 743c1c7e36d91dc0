ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/engine/unit
LIB := $(ROOT)/rtl/lib
ENGINE := $(ROOT)/rtl/engine

SECDED := $(LIB)/secded_encode.v $(LIB)/secded_syndrome.v $(LIB)/secded_correct.v
SIFT := $(SECDED) $(ENGINE)/engine_ram.v $(ENGINE)/engine_flip.v $(ENGINE)/engine_sift.v
HEAP := $(SIFT) $(LIB)/sync_fifo.v $(ENGINE)/engine_match.v $(ENGINE)/engine_equal.v $(ENGINE)/engine_group_equal.v \
	$(ENGINE)/heap_engine.v

# the SEC-DED modules include their shared functions from rtl/
INCLUDE := -I$(ROOT)/rtl

SEED ?= 1

.PHONY: test test-verilator sift engine lint replay replay-build pipeline pipeline-build broken \
	count count-build broken-count

test: sift engine
	python3 summary.py $(BUILD)/sift.log $(BUILD)/engine.log

sift:
	mkdir -p $(BUILD)
	rm -f $(BUILD)/sift.log
	iverilog -g2005 -Wall -Wno-timescale $(INCLUDE) -s sift_tb -o $(BUILD)/sift.vvp sift_tb.v $(SIFT)
	vvp -n $(BUILD)/sift.vvp +seed=$(SEED) > $(BUILD)/sift.log || true

engine:
	mkdir -p $(BUILD)
	rm -f $(BUILD)/engine.log
	iverilog -g2005 -Wall -Wno-timescale $(INCLUDE) -s engine_tb -o $(BUILD)/engine.vvp engine_tb.v $(HEAP)
	vvp -n $(BUILD)/engine.vvp +seed=$(SEED) > $(BUILD)/engine.log || true

lint:
	verilator --lint-only -Wall $(INCLUDE) --top-module heap_engine $(HEAP)

# the same benches compiled by Verilator, for long runs and other seeds
test-verilator: replay-build pipeline count
	mkdir -p $(BUILD)/verilator
	rm -f $(BUILD)/sift-verilator.log $(BUILD)/engine-verilator.log $(REPLAY_LOGS)
	verilator --binary --timing $(INCLUDE) -Wno-fatal -Wno-lint -Wno-style --Mdir $(BUILD)/verilator/sift \
		--top-module sift_tb -o sift_tb sift_tb.v $(SIFT) > $(BUILD)/verilator/sift-build.log
	verilator --binary --timing $(INCLUDE) -Wno-fatal -Wno-lint -Wno-style --Mdir $(BUILD)/verilator/engine \
		--top-module engine_tb -o engine_tb engine_tb.v $(HEAP) > $(BUILD)/verilator/engine-build.log
	# each log is checked as soon as its bench ends, so a failing bench stops the rest
	$(BUILD)/verilator/sift/sift_tb +seed=$(SEED) > $(BUILD)/sift-verilator.log || true
	python3 summary.py $(BUILD)/sift-verilator.log
	$(BUILD)/verilator/engine/engine_tb +seed=$(SEED) > $(BUILD)/engine-verilator.log || true
	python3 summary.py $(BUILD)/engine-verilator.log
	for seed in $(REPLAY_SEEDS); do \
		$(BUILD)/verilator/replay/replay_tb +seed=$$seed > $(BUILD)/replay-seed$$seed.log || true; \
		python3 summary.py $(BUILD)/replay-seed$$seed.log || exit 1; done
	python3 summary.py $(BUILD)/sift-verilator.log $(BUILD)/engine-verilator.log $(REPLAY_LOGS) $(BUILD)/pipeline.log \
		$(BUILD)/count.log

# replay and spill bench, Verilator only
REPLAY_SEEDS ?= 1 2 3
REPLAY_LOGS = $(foreach seed,$(REPLAY_SEEDS),$(BUILD)/replay-seed$(seed).log)

replay-build:
	mkdir -p $(BUILD)/verilator
	verilator --binary --timing $(INCLUDE) -Wno-fatal -Wno-lint -Wno-style --Mdir $(BUILD)/verilator/replay \
		--top-module replay_tb -o replay_tb replay_tb.v $(HEAP) > $(BUILD)/verilator/replay-build.log

replay: replay-build
	rm -f $(REPLAY_LOGS)
	for seed in $(REPLAY_SEEDS); do \
		$(BUILD)/verilator/replay/replay_tb +seed=$$seed > $(BUILD)/replay-seed$$seed.log || true; done
	python3 summary.py $(REPLAY_LOGS)

# probe write cycle, S4 retry and launch bench, Verilator only
pipeline-build:
	mkdir -p $(BUILD)/verilator
	verilator --binary --timing $(INCLUDE) -Wno-fatal -Wno-lint -Wno-style --Mdir $(BUILD)/verilator/pipeline \
		--top-module pipeline_tb -o pipeline_tb pipeline_tb.v $(HEAP) > $(BUILD)/verilator/pipeline-build.log

pipeline: pipeline-build
	rm -f $(BUILD)/pipeline.log
	$(BUILD)/verilator/pipeline/pipeline_tb > $(BUILD)/pipeline.log || true
	python3 summary.py $(BUILD)/pipeline.log

# copies of heap_engine.v with one rule broken each, run through pipeline_tb
broken:
	python3 broken_copies.py --build $(BUILD) --engine $(ENGINE) $(COPIES)

# row count bench, Verilator only, on any RTL tree (COUNT_RTL=<tree>/rtl)
COUNT_RTL ?= $(ROOT)/rtl
COUNT_ENGINE ?= $(COUNT_RTL)/engine

count-build:
	mkdir -p $(BUILD)/verilator
	verilator --binary --timing -I$(COUNT_RTL) -y $(COUNT_RTL)/lib -Wno-fatal -Wno-lint -Wno-style \
		--Mdir $(BUILD)/verilator/count --top-module count_tb -o count_tb count_tb.v \
		$(wildcard $(COUNT_ENGINE)/*.v) > $(BUILD)/verilator/count-build.log

count: count-build
	rm -f $(BUILD)/count.log
	$(BUILD)/verilator/count/count_tb +seed=$(SEED) > $(BUILD)/count.log || true
	python3 summary.py $(BUILD)/count.log

# copies of the engine with one row count rule broken each, run through count_tb
broken-count:
	python3 broken_copies.py --build $(BUILD) --engine $(COUNT_ENGINE) --rtl $(COUNT_RTL) --bench count $(COPIES)
