SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c

PYTHON ?= python3
RTL_LIST ?= flow/rtl.f
RTL_FILES := $(shell sed -e 's/#.*//' -e 's|//.*||' $(RTL_LIST))
export RTL_LIST

.PHONY: FORCE ci ci-tests lint test test-model test-units synth ramcheck pack place pnr pnr-seeds release release-tests release-checks release-overflow crossings hold-check ooc pinplan pincheck flowcheck mutants model model-planted clean

# tests, planted faults and synthesis run side by side, and the tests' closing line is repeated last
ci: pincheck flowcheck lint
	$(MAKE) -j3 ci-tests build/synth/card_top.json
	$(MAKE) ramcheck
	$(MAKE) pack
	tail -n 1 build/test/run_tests.log

ci-tests: test mutants

# pin plan
pinplan:
	$(PYTHON) scripts/pinplan.py

pincheck:
	$(PYTHON) scripts/pinplan.py --check
	mkdir -p build/pinplan
	$(PYTHON) scripts/pinplan.py --lpf build/pinplan/card.lpf --rst build/pinplan/pinout.rst
	diff -u constraints/card.lpf build/pinplan/card.lpf
	diff -u doc/pinout.rst build/pinplan/pinout.rst

flowcheck:
	$(PYTHON) scripts/flow_check.py
	$(PYTHON) scripts/crossings_table.py --check

# planted faults, each of which its check must catch
mutants:
	$(PYTHON) scripts/mutants.py run

# lint
PRIM_MODELS := $(wildcard sim/prim/*.v)

lint:
	verilator --lint-only -Wall --timescale 1ns/1ps -Irtl --top-module card_top $(PRIM_MODELS) $(RTL_FILES)

# tests
UNITS := link engine eth drain top sdram spill secded

test-model:
	$(PYTHON) -m unittest discover -s tests/unit
	$(PYTHON) scripts/flash_image.py --self-test

# the engine's Icarus run takes about ten minutes, so CI runs its Verilator build
test-units:
	for unit in $(filter-out engine,$(UNITS)); do $(MAKE) -C tb/unit/$$unit test; done
	$(MAKE) -C tb/unit/engine test-verilator

# the top-level runner goes last so that its closing line ends the output
test: test-model test-units
	mkdir -p build/test
	$(PYTHON) scripts/run_tests.py --set ci --simulator verilator --jobs $(TEST_JOBS) | tee build/test/run_tests.log
	tail -n 1 build/test/run_tests.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

include tb/top/tb.mk
include tb/gate/gate.mk
include models/model.mk
include flow/flash.mk

# synthesis
# the RTL includes headers that flow/rtl.f does not list
SYNTH_INPUTS := flow/read_rtl.tcl $(RTL_LIST) $(RTL_FILES) $(wildcard rtl/lib/*.vh)

# a fresh checkout gives every file a new date, so stages are redone on content only
FORCE:

build/stamps/synth.sha: FORCE
	$(PYTHON) scripts/stamp.py $@ flow/synth.tcl $(SYNTH_INPUTS) --tool "yosys -V"

build/stamps/units.sha: FORCE
	$(PYTHON) scripts/stamp.py $@ flow/units.tcl $(SYNTH_INPUTS) --tool "yosys -V"

build/synth/card_top.json: build/stamps/synth.sha
	mkdir -p build/synth
	yosys -q -l build/synth/synth.log -c flow/synth.tcl

build/synth/units_stat.json: build/stamps/units.sha
	mkdir -p build/synth
	yosys -q -l build/synth/units.log -c flow/units.tcl

build/synth/units.txt: build/synth/units_stat.json build/synth/card_top.json scripts/synth_report.py
	$(PYTHON) scripts/synth_report.py build/synth/units_stat.json build/synth/card_top_stat.json > $@

synth:
	$(MAKE) -j2 build/synth/card_top.json build/synth/units_stat.json
	$(MAKE) build/synth/units.txt
	cat build/synth/units.txt

# the SDRAM write FIFO's block RAM output must reach the sequencer through one fabric flop
ramcheck: build/synth/card_top.json
	$(PYTHON) scripts/ram_output_check.py $< --ram sdram.write_fifo.memory.0.0 --register sdram.data_word

# packing
DEVICE := --85k --package CABGA381 --speed 8

# nextpnr ignores a LOCATE for a port the design lacks, so the netlist ports are checked against the plan
# a reason here lists an overfull pack as a known miss, as the README must then say
PACK_KNOWN_MISS :=

pack: build/synth/card_top.json
	mkdir -p build/pack
	$(PYTHON) scripts/pinplan.py --check --netlist $<
	nextpnr-ecp5 -q --Werror $(DEVICE) --json $< --lpf constraints/card.lpf --pack-only \
	    --report build/pack/report.json -l build/pack/pack.log
	$(PYTHON) scripts/pnr_report.py --pack build/pack/report.json --pack-log build/pack/pack.log \
	    --known-miss "$(PACK_KNOWN_MISS)"

# placement and routing
PNR_FLAGS := --placer static --threads 1
FLOORPLAN := --pre-place flow/floorplan.py
# seed 4 met every clock on the netlist of d48ba4e, with seed 3 (runs/, fourteenth to
# sixteenth full-size placement)
SEED ?= 4
SEEDS := $(SEED) $(filter-out $(SEED),1 2 3 4)
SEED_JOBS ?= 4

# a timing failure still leaves the report, so the summary is written before the exit status is returned
pnr-seed-%: build/synth/card_top.json
	rm -rf build/pnr/seed$*
	mkdir -p build/pnr/seed$*
	status=0; \
	NET_DELAYS=build/pnr/seed$*/net_delays.json \
	nextpnr-ecp5 -q $(DEVICE) --json $< --lpf constraints/card.lpf $(PNR_FLAGS) $(FLOORPLAN) --seed $* \
	    --post-route flow/net_delays.py --report build/pnr/seed$*/report.json --write build/pnr/seed$*/routed.json \
	    --textcfg build/pnr/seed$*/card_top.config -l build/pnr/seed$*/pnr.log || status=$$?; \
	ecppack --compress --input build/pnr/seed$*/card_top.config --bit build/pnr/seed$*/card_top.bit; \
	$(PYTHON) scripts/placement_png.py build/pnr/seed$*/routed.json build/pnr/seed$*/placement.png; \
	$(PYTHON) scripts/route_usage.py build/pnr/seed$*/card_top.config --png build/pnr/seed$*/routing.png \
	    > build/pnr/seed$*/routing.txt; \
	$(PYTHON) scripts/placed_paths.py build/pnr/seed$*/routed.json --net-delays build/pnr/seed$*/net_delays.json \
	    --by-unit --paths 40 > build/pnr/seed$*/paths.txt; \
	for engine in 0 1 2 3 4 5; do \
	    $(PYTHON) scripts/placed_paths.py build/pnr/seed$*/routed.json --net-delays build/pnr/seed$*/net_delays.json \
	        --to "engines[$$engine].heap.sift." --to-type DP16KD --paths 1; \
	done > build/pnr/seed$*/sift.txt; \
	$(PYTHON) scripts/crossings.py build/pnr/seed$*/pnr.log --netlist $< > build/pnr/seed$*/crossings.txt \
	    || status=1; \
	$(PYTHON) scripts/pnr_report.py build/pnr/seed$*/report.json --log build/pnr/seed$*/pnr.log \
	    | tee build/pnr/seed$*/summary.txt; \
	exit $$status

pnr: pnr-seed-$(SEED)

# placement alone, with the worst core paths estimated from the placed netlist
place: build/synth/card_top.json
	rm -rf build/place/seed$(SEED)
	mkdir -p build/place/seed$(SEED)
	nextpnr-ecp5 -q $(DEVICE) --json $< --lpf constraints/card.lpf $(PNR_FLAGS) $(FLOORPLAN) --seed $(SEED) \
	    --no-route --write build/place/seed$(SEED)/placed.json -l build/place/seed$(SEED)/place.log
	grep 'Max frequency' build/place/seed$(SEED)/place.log
	$(PYTHON) scripts/placed_paths.py build/place/seed$(SEED)/placed.json --paths 20 \
	    > build/place/seed$(SEED)/paths.txt
	grep '^[0-9]' build/place/seed$(SEED)/paths.txt

pnr-seeds: build/synth/card_top.json
	$(MAKE) -k -j$(SEED_JOBS) $(addprefix pnr-seed-,$(SEEDS)) || true
	$(PYTHON) scripts/pnr_report.py --seeds $(addprefix build/pnr/seed,$(SEEDS))

# every result of a release from committed files; the simulations run beside the
# place-and-route seeds, and the flash image is built from the committed seed
# The overflow set runs from the start, all of its cases side by side, beside the other
# checks and the seeds: its cases at N = 30 and 31 below the guaranteed count take about
# four hours each, as long as the routing of a seed, and after the other checks they
# ended the release hours after the seeds.
RELEASE_OVERFLOW_JOBS ?= 7

# Synthesis comes first, so that the seeds start beside CI rather than after it. CI and
# the other checks share the Verilator build folder, so they run one after the other.
release:
	status=0; \
	$(MAKE) build/synth/card_top.json || status=$$?; \
	$(MAKE) -k -j3 release-tests release-overflow pnr-seeds || status=$$?; \
	$(MAKE) flash || status=$$?; \
	exit $$status

release-tests:
	status=0; \
	$(MAKE) ci || status=$$?; \
	$(MAKE) release-checks || status=$$?; \
	exit $$status

# -j1 gives the checks a job server of their own, so that they cannot take the slot
# of the place-and-route seeds
release-checks:
	$(MAKE) -j1 -k test-long test-evict-sweep test-coverage test-icarus test-gate model model-planted

release-overflow:
	$(MAKE) -j1 test-overflow OVERFLOW_JOBS=$(RELEASE_OVERFLOW_JOBS)

# every crossing of the routed seed against its bound, the netlist naming every crossing endpoint
crossings:
	$(PYTHON) scripts/crossings.py build/pnr/seed$(SEED)/pnr.log --netlist build/synth/card_top.json \
	    | tee build/pnr/seed$(SEED)/crossings.txt

# small designs with known hold violations, on which the report must fail
hold-check:
	$(MAKE) -C tests/hold test

# out of context
UNIT ?=
OOC_FREQ ?= 117
# nextpnr places I/O registers and delays only at a top-level port, so these units are
# synthesized with fabric flops in their place
OOC_SYNTH = $(if $(filter ethernet_port sdram_controller,$(UNIT)),flow/ooc/io.tcl,flow/ooc.tcl)
# units with more than one clock name each clock's target in a pre-pack script
OOC_CLOCKS = $(wildcard flow/ooc/$(UNIT).py)
OOC_PREPACK = $(if $(OOC_CLOCKS),--pre-pack $(OOC_CLOCKS))
OOC_TARGETS = $(if $(OOC_CLOCKS),--clock-file $(OOC_CLOCKS),--target $(OOC_FREQ))

ooc:
	test -n "$(UNIT)" || { echo "make ooc needs UNIT=<module>"; exit 1; }
	rm -rf build/ooc/$(UNIT)
	mkdir -p build/ooc/$(UNIT)
	UNIT=$(UNIT) yosys -q -l build/ooc/$(UNIT)/synth.log -c $(OOC_SYNTH)
	status=0; \
	nextpnr-ecp5 -q $(DEVICE) --json build/ooc/$(UNIT)/$(UNIT).json --out-of-context --freq $(OOC_FREQ) \
	    $(OOC_PREPACK) $(PNR_FLAGS) --seed $(SEED) --report build/ooc/$(UNIT)/report.json \
	    -l build/ooc/$(UNIT)/pnr.log || status=$$?; \
	$(PYTHON) scripts/pnr_report.py build/ooc/$(UNIT)/report.json --log build/ooc/$(UNIT)/pnr.log \
	    $(OOC_TARGETS) | tee build/ooc/$(UNIT)/summary.txt; \
	exit $$status

clean:
	rm -rf build/pinplan build/stamps build/synth build/pack build/pnr build/ooc build/test build/gate build/flash
