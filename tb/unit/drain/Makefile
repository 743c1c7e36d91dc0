ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/drain/unit
RTL := $(ROOT)/rtl/drain/result_drain.v

.PHONY: test lint

test:
	mkdir -p $(BUILD)
	rm -f $(BUILD)/simulation.log $(BUILD)/heaps.txt $(BUILD)/dump.txt
	iverilog -g2005 -Wall -Wno-timescale -s tb_result_drain -o $(BUILD)/tb_result_drain.vvp \
		-P tb_result_drain.HEAPS_FILE='"$(BUILD)/heaps.txt"' -P tb_result_drain.DUMP_FILE='"$(BUILD)/dump.txt"' \
		tb_result_drain.v $(RTL)
	vvp -n $(BUILD)/tb_result_drain.vvp > $(BUILD)/simulation.log || true
	grep -v '^pass ' $(BUILD)/simulation.log || true
	cd $(ROOT) && PYTHONPATH=$(ROOT) python3 tb/unit/drain/model_check.py \
		$(BUILD)/heaps.txt $(BUILD)/dump.txt $(BUILD)/simulation.log | tee $(BUILD)/test.log
	tail -n 1 $(BUILD)/test.log | grep -Eq '^[0-9]+ passed, 0 failed$$'

# abort is the port name of the unit interface and is flagged only while the unit is the top
lint:
	verilator --lint-only -Wall -Wno-SYMRSVDWORD --top-module result_drain $(RTL)
