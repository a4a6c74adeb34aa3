# Scatter and subband table testbench

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/reorder/scatter_sim
RTL   ?= $(ROOT)/rtl
JOBS  ?= 2

SOURCES := $(RTL)/common/node_pkg.sv $(RTL)/common/bit_sync.sv $(RTL)/common/reset_sync.sv \
           $(RTL)/scatter/subband_table.sv $(RTL)/scatter/scatter.sv tb_scatter.sv

.PHONY: test planted

test:
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) --output-split-cfuncs 0 --output-split 0 -Wno-fatal -Wno-lint -Wno-style --top-module tb_scatter \
	  --Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/verilator.log 2>&1 || (tail -30 $(BUILD)/verilator.log; false)
	$(BUILD)/obj/Vtb_scatter | tee $(BUILD)/run.log
	python3 $(ROOT)/tests/reorder/summary.py $(BUILD)/run.log

planted:
	python3 $(ROOT)/tests/reorder/planted.py scatter
