# mesh_core unit testbench: two link ends through behavioural channels

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/mesh/core_sim
RTL   ?= $(ROOT)/rtl
JOBS  ?= 2
SCENARIOS ?= basic errors cut_ab cut_ba cut_both credit takeover late_peer faults silence reset retrain

# COVERAGE=1 builds with line coverage, and every run writes its own data file
COVERAGE ?=

SOURCES := $(RTL)/common/node_pkg.sv $(RTL)/common/crc32_pkg.sv \
           $(RTL)/mesh/mesh_tx_store.sv $(RTL)/mesh/mesh_tx_queue.sv $(RTL)/mesh/mesh_tx_snapshot.sv \
           $(RTL)/mesh/mesh_tx_frame.sv $(RTL)/mesh/mesh_rx_parse.sv $(RTL)/mesh/mesh_rx_align.sv \
           $(RTL)/mesh/mesh_train.sv $(RTL)/mesh/mesh_train_copy.sv $(RTL)/mesh/mesh_regs.sv \
           $(RTL)/mesh/mesh_core.sv tb_mesh_parts.sv tb_mesh_core.sv

.PHONY: test build planted proof

build:
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style $(if $(COVERAGE),--coverage-line) --top-module tb_mesh_core \
	  --Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/verilator.log 2>&1 || (tail -30 $(BUILD)/verilator.log; false)

test: build
	rm -f $(BUILD)/run.log
	for scenario in $(SCENARIOS); do \
	  $(BUILD)/obj/Vtb_mesh_core +scenario=$$scenario $(if $(COVERAGE),+verilator+coverage+file+$(BUILD)/coverage_$$scenario.dat) > $(BUILD)/$$scenario.log 2>&1; \
	  grep -E "^(PASS|FAIL|scenario)" $(BUILD)/$$scenario.log | tee -a $(BUILD)/run.log; \
	  grep -qE "^[0-9]+ passed, [0-9]+ failed$$" $(BUILD)/$$scenario.log || echo "FAIL $${scenario}_finished" | tee -a $(BUILD)/run.log; \
	done
	python3 summary.py $(BUILD)/run.log

planted:
	python3 planted.py

# The testbench assertions of the parser's position flops, proved by
# k-induction for every input. The planted task must fail.
proof:
	mkdir -p $(BUILD)
	sby -f --prefix $(BUILD)/parse_position parse_position.sby > $(BUILD)/parse_position.log 2>&1 \
	  || { grep -E "DONE|summary" $(BUILD)/parse_position.log | tail -20; false; }
	grep -E "DONE" $(BUILD)/parse_position.log
