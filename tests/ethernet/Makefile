# Beamlet port testbench and planted-bug checks

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/ethernet
PYTHON ?= /usr/bin/python3

# COVERAGE=1 builds with line coverage, and every run writes its own data file
COVERAGE ?=

RTL := $(ROOT)/rtl/common/node_pkg.sv $(ROOT)/rtl/common/crc32_pkg.sv \
       $(ROOT)/rtl/ethernet/eth_pkg.sv $(ROOT)/rtl/common/bit_sync.sv \
       $(ROOT)/rtl/common/reset_sync.sv \
       $(filter-out %/eth_pkg.sv,$(wildcard $(ROOT)/rtl/ethernet/*.sv))

SIM := $(BUILD)/sim/Vtb_eth_ports

.PHONY: test lint planted clean

test: $(SIM)
	$(PYTHON) run_tests.py --sim $(SIM) --work $(BUILD)/work $(if $(COVERAGE),--coverage)

$(SIM): $(RTL) tb_eth_ports.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $(if $(COVERAGE),--coverage-line) \
	  --top-module tb_eth_ports -Mdir $(BUILD)/sim $(RTL) tb_eth_ports.sv > $(BUILD)/verilator.txt 2>&1 \
	  || (tail -40 $(BUILD)/verilator.txt; exit 1)

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-PROCASSINIT \
	  -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET --top-module eth_ports $(RTL)

planted:
	$(PYTHON) planted.py --build $(BUILD)/planted

clean:
	rm -rf $(BUILD)/sim $(BUILD)/work $(BUILD)/planted
