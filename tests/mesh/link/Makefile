# Mesh link testbench: two links wired pin to pin

ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/mesh_link
PYTHON ?= /usr/bin/python3
JOBS   ?= 3
TESTS  ?=

# COVERAGE=1 builds with line coverage, and every run writes its own data file
COVERAGE ?=

# mesh_link and what it instantiates are found by module name in these folders
PACKAGES   := $(ROOT)/rtl/common/node_pkg.sv $(ROOT)/rtl/common/crc32_pkg.sv
SEARCH     ?= rtl/mesh rtl/common rtl/io rtl/digitizer sim/ecp5
SOURCES    := $(wildcard $(foreach folder,$(SEARCH),$(ROOT)/$(folder)/*.sv))
BENCH      := tb_link.sv link_wire.sv link_monitor.svh link_scenarios.svh

SIM  := $(BUILD)/sim/tb_link
LANE := $(BUILD)/lane/tb_lane_lock

.PHONY: test long sim clean

# A failed build removes the simulator, so every test then fails in
# run_link.py and the run still ends on its summary line.
test:
	-@$(MAKE) --no-print-directory sim
	$(PYTHON) run_link.py --sim $(SIM) --lane-sim $(LANE) --build $(BUILD) --group ci --jobs $(JOBS) $(TESTS)

long:
	-@$(MAKE) --no-print-directory sim
	$(PYTHON) run_link.py --sim $(SIM) --lane-sim $(LANE) --build $(BUILD) --group long --jobs $(JOBS) $(TESTS)

sim: $(SIM) $(LANE)

$(SIM): $(SOURCES) $(BENCH)
	mkdir -p $(BUILD)/sim
	rm -f $(SIM)
	verilator --binary --timing --timescale 1ns/1ps -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style $(if $(COVERAGE),--coverage-line) \
	  --top-module tb_link -Mdir $(BUILD)/sim -o tb_link -I$(CURDIR) \
	  $(foreach folder,$(SEARCH),-y $(ROOT)/$(folder)) \
	  $(PACKAGES) link_wire.sv tb_link.sv > $(BUILD)/sim/verilator.txt 2>&1 \
	  || { grep -B2 -A6 '%Error' $(BUILD)/sim/verilator.txt | head -60; rm -f $(SIM); exit 1; }

$(LANE): $(SOURCES) tb_lane_lock.sv
	mkdir -p $(BUILD)/lane
	rm -f $(LANE)
	verilator --binary --timing --timescale 1ns/1ps -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style $(if $(COVERAGE),--coverage-line) \
	  --top-module tb_lane_lock -Mdir $(BUILD)/lane -o tb_lane_lock \
	  $(foreach folder,$(SEARCH),-y $(ROOT)/$(folder)) \
	  $(PACKAGES) tb_lane_lock.sv > $(BUILD)/lane/verilator.txt 2>&1 \
	  || { grep -B2 -A6 '%Error' $(BUILD)/lane/verilator.txt | head -60; rm -f $(LANE); exit 1; }

clean:
	rm -rf $(BUILD)
