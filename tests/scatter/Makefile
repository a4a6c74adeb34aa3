# Scatter and subband table testbench

ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/reorder/scatter_sim
RTL    ?= $(ROOT)/rtl
JOBS   ?= 2
GROUPS := main timing live_copy copy_default arm grant_timeout

# COVERAGE=1 builds with line coverage, and every run writes its own data file
COVERAGE ?=

SOURCES := $(RTL)/common/node_pkg.sv $(RTL)/common/bit_sync.sv $(RTL)/common/reset_sync.sv \
           $(RTL)/scatter/subband_table.sv $(RTL)/scatter/scatter.sv tb_scatter.sv

.PHONY: test build run planted

# six groups, because every table copy and its cancel by a host write need
# a table untouched since configuration
test: build
	for group in $(GROUPS); do $(MAKE) -s --no-print-directory run GROUP=$$group || exit 1; done
	for group in $(GROUPS); do python3 $(ROOT)/tests/reorder/summary.py $(BUILD)/run_$$group.log || exit 1; done

build:
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) --output-split-cfuncs 0 --output-split 0 -Wno-fatal -Wno-lint -Wno-style $(if $(COVERAGE),--coverage-line) --top-module tb_scatter \
	  --Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/verilator.log 2>&1 || (tail -30 $(BUILD)/verilator.log; false)

# one group, its log in $(BUILD)/run_<group>.log
run:
	$(BUILD)/obj/Vtb_scatter +group=$(GROUP) $(if $(COVERAGE),+verilator+coverage+file+$(BUILD)/coverage_$(GROUP).dat) | tee $(BUILD)/run_$(GROUP).log

planted:
	python3 planted.py
