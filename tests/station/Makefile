# Four-node station testbench at the pins

ROOT       := $(abspath ../..)
BUILD      ?= $(ROOT)/build/station
PYTHON     ?= /usr/bin/python3
FILELIST   ?= rtl/node.f
DUT        ?= node_top
PRIMITIVES ?= $(wildcard $(ROOT)/sim/ecp5/*.v $(ROOT)/sim/ecp5/*.sv)
JOBS       ?= 3
THREADS    ?= 1
WALL       ?= 3600
TESTS      ?=

# COVERAGE=1 builds with line coverage, and every run writes its own data file
COVERAGE ?=

SIM     := $(BUILD)/sim/Vtb_station
LIST    := $(if $(filter /%,$(FILELIST)),$(FILELIST),$(ROOT)/$(FILELIST))
SOURCES := $(foreach file,$(shell cat $(LIST) 2>/dev/null),$(if $(filter /%,$(file)),$(file),$(ROOT)/$(file)))
BENCH   := tests/station/mesh_wire.sv tests/station/station_node.sv tests/station/reorder_probe.sv \
           tests/station/rate_monitor.sv \
           tests/station/tb_station.sv

.PHONY: ci long rates scripts sim clean

# A failed build removes the simulator, so every test then fails in
# run_station.py and the run still ends on its summary line.
ci:
	-@$(MAKE) --no-print-directory sim
	$(PYTHON) run_station.py --sim $(SIM) --build $(BUILD) --group ci --jobs $(JOBS) --wall $(WALL) $(TESTS)

long:
	-@$(MAKE) --no-print-directory sim
	$(PYTHON) run_station.py --sim $(SIM) --build $(BUILD) --group long --jobs $(JOBS) --wall $(WALL) $(TESTS)

# Every input at line rate for 1,024 blocks after alignment, measured at the
# pins. About two hours of one core, so it is kept out of CI and long.
rates:
	-@$(MAKE) --no-print-directory sim
	$(PYTHON) run_station.py --sim $(SIM) --build $(BUILD) --group rates --jobs 1 --wall 20000 $(TESTS)
	$(PYTHON) rate_table.py --run $(BUILD)/runs/station_rates > $(BUILD)/runs/station_rates/rates.md; \
	  status=$$?; cat $(BUILD)/runs/station_rates/rates.md; exit $$status

# The reference and the host scripts of every test of every group, rates
# included, built without simulating, so a script the host cannot send fails
# in CI rather than at the start of a long run.
scripts:
	$(PYTHON) run_station.py --sim none --build $(BUILD)/scripts --group every --jobs 4 --scripts-only

sim: $(SIM)

$(SIM): $(LIST) $(SOURCES) $(PRIMITIVES) $(addprefix $(ROOT)/,$(BENCH))
	mkdir -p $(BUILD)/sim
	rm -f $(SIM)
	cd $(ROOT) && verilator --binary --timing --timescale 1ns/1ps -j $(JOBS) --threads $(THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style $(if $(COVERAGE),--coverage-line) -DDUT=$(DUT) --top-module tb_station -Mdir $(BUILD)/sim -o Vtb_station \
	  -MAKEFLAGS OPT_FAST=-O2 \
	  -f $(LIST) $(PRIMITIVES) $(BENCH) > $(BUILD)/sim/verilator.txt 2>&1 \
	  || { tail -40 $(BUILD)/sim/verilator.txt; rm -f $(SIM); exit 1; }

clean:
	rm -rf $(BUILD)/sim $(BUILD)/runs
