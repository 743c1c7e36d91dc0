ROOT := ../../..
BUILD := $(ROOT)/build/eth
SOURCES := $(ROOT)/rtl/lib/sync_reset.v $(ROOT)/rtl/lib/sync_bits.v $(ROOT)/rtl/lib/sync_pulse.v \
    $(ROOT)/rtl/lib/async_fifo.v $(wildcard $(ROOT)/rtl/eth/*.v) \
    $(ROOT)/sim/prim/IDDRX1F.v $(ROOT)/sim/prim/ODDRX1F.v $(ROOT)/sim/prim/DELAYG.v ethernet_port_tb.v

.PHONY: test verilator

test:
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -s ethernet_port_tb -o $(BUILD)/ethernet_port_tb.vvp $(SOURCES)
	cd $(BUILD) && vvp -n ethernet_port_tb.vvp | tee ethernet_port_tb.log
	tail -n 1 $(BUILD)/ethernet_port_tb.log | grep -Eq '^[0-9]+ passed, 0 failed$$'

verilator:
	mkdir -p $(BUILD)/verilator
	verilator --binary --timing -j 2 -Wno-fatal -Wno-INITIALDLY -Wno-WIDTH --timescale 1ns/1ps --top-module ethernet_port_tb \
	    -Mdir $(BUILD)/verilator -o ethernet_port_tb $(SOURCES)
	cd $(BUILD) && verilator/ethernet_port_tb +verilator+quiet | grep -v '^- ' | tee ethernet_port_tb_verilator.log
	tail -n 1 $(BUILD)/ethernet_port_tb_verilator.log | grep -Eq '^[0-9]+ passed, 0 failed$$'
