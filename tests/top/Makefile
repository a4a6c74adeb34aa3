# Node testbench at the pins

ROOT       := $(abspath ../..)
BUILD      ?= $(ROOT)/build/top
PYTHON     ?= /usr/bin/python3
FILELIST   ?= rtl/node.f
DUT        ?= node_top
PRIMITIVES ?= $(wildcard $(ROOT)/sim/ecp5/*.v $(ROOT)/sim/ecp5/*.sv)
JOBS       ?= 3
# plants built and run side by side by plant-resets (each builds its own simulator)
PLANT_JOBS ?= 6
TESTS      ?=

# COVERAGE=1 builds with line coverage, and every run writes its own data file
COVERAGE ?=
# Bound reset checks, left out (ASSERTIONS=) for a netlist without the RTL modules
ASSERTIONS ?= tests/top/reset_assertions.sv
# More Verilator options, such as -DNETLIST and the cell model path for a netlist
EXTRA_FLAGS ?=

SIM     := $(BUILD)/sim/Vtb_top
LIST    := $(if $(filter /%,$(FILELIST)),$(FILELIST),$(ROOT)/$(FILELIST))
ASSERT_FLAGS := $(if $(ASSERTIONS),-DRESET_ASSERTIONS $(ASSERTIONS))
SOURCES := $(foreach file,$(shell cat $(LIST) 2>/dev/null),$(if $(filter /%,$(file)),$(file),$(ROOT)/$(file)))

.PHONY: ci long sim trace clean plant-resets host-client reach random-init

# A failed build removes the simulator, so every test then fails in
# run_top.py and the run still ends on its summary line. Several runs can
# share one build, so the build step holds a lock.
ci:
	@mkdir -p $(BUILD)
	-@flock $(BUILD)/sim.lock $(MAKE) --no-print-directory sim
	$(PYTHON) run_top.py --sim $(SIM) --build $(BUILD) --group ci --jobs $(JOBS) $(TESTS)

long:
	@mkdir -p $(BUILD)
	-@flock $(BUILD)/sim.lock $(MAKE) --no-print-directory sim
	$(PYTHON) run_top.py --sim $(SIM) --build $(BUILD) --group long --jobs $(JOBS) $(TESTS)

sim: $(SIM)

# The host client's bring-up replayed at the pins, clean and with spoilt
# IPv4 checksums, which the node must drop
host-client:
	@mkdir -p $(BUILD)
	-@flock $(BUILD)/sim.lock $(MAKE) --no-print-directory sim
	$(PYTHON) run_host_client.py --sim $(SIM) --build $(BUILD) --jobs 2

# Every planted fault of plant_resets.py must make its own reset check fire
plant-resets:
	$(PYTHON) plant_resets.py --build $(BUILD)/plants --jobs $(PLANT_JOBS)

# Directed reset cases for the checks that the pins cannot place, on the
# three modules alone. RTL selects the sources, for the planted copies.
RTL   ?= $(ROOT)/rtl
REACH := $(BUILD)/reach/Vtb_reset_reach
REACH_SOURCES := $(addprefix $(RTL)/,common/node_pkg.sv common/bit_sync.sv common/reset_sync.sv \
                 common/pulse_sync.sv beamformer/bf_weight_control.sv scatter/subband_table.sv \
                 reorder/reorder_write.sv reorder/reorder_store.sv reorder/reorder.sv) $(ROOT)/sim/ecp5/DP16KD.v

reach: $(REACH)
	$(REACH) $(REACH_FLAGS) | tee $(BUILD)/reach/run.txt
	@grep -q '^reach: PASS' $(BUILD)/reach/run.txt

$(REACH): $(REACH_SOURCES) tb_reset_reach.sv reset_assertions.sv
	mkdir -p $(BUILD)/reach
	rm -f $(REACH)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_reset_reach \
	  -Mdir $(BUILD)/reach -o Vtb_reset_reach $(REACH_SOURCES) reset_assertions.sv tb_reset_reach.sv \
	  > $(BUILD)/reach/verilator.txt 2>&1 || { tail -40 $(BUILD)/reach/verilator.txt; rm -f $(REACH); exit 1; }

# The file list holds paths relative to the repository root, so Verilator
# runs there.
$(SIM): $(LIST) $(SOURCES) $(PRIMITIVES) tb_top.sv tb_pins.svh tb_trim.svh $(addprefix $(ROOT)/,$(ASSERTIONS))
	mkdir -p $(BUILD)/sim
	rm -f $(SIM)
	cd $(ROOT) && verilator --binary --timing --timescale 1ns/1ps -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style $(if $(COVERAGE),--coverage-line) \
	  -Itests/top -DDUT=$(DUT) $(EXTRA_FLAGS) --top-module tb_top -Mdir $(BUILD)/sim -o Vtb_top \
	  -f $(LIST) $(PRIMITIVES) $(ASSERT_FLAGS) tests/top/tb_top.sv > $(BUILD)/sim/verilator.txt 2>&1 \
	  || { tail -40 $(BUILD)/sim/verilator.txt; rm -f $(SIM); exit 1; }

# The node scenario from random initial values on several seeds side by side.
# Verilator gives every variable without an initializer its own random value
# (+verilator+rand+reset+2), and every X assignment as well. The bound reset
# checks are left out, because they watch internal flops whose values before
# the first reset are the random ones.
RANDOM_BUILD ?= $(ROOT)/build/top_random
RANDOM_SIM   := $(RANDOM_BUILD)/sim/Vtb_top
RANDOM_JOBS  ?= 4
SEEDS        ?= 1,2,3,4

random-init:
	@mkdir -p $(RANDOM_BUILD)
	-@$(MAKE) --no-print-directory $(RANDOM_SIM)
	$(PYTHON) random_init.py --sim $(RANDOM_SIM) --build $(RANDOM_BUILD) --jobs $(RANDOM_JOBS) --seeds $(SEEDS)

$(RANDOM_SIM): $(LIST) $(SOURCES) $(PRIMITIVES) tb_top.sv tb_pins.svh tb_trim.svh large_files.mk
	mkdir -p $(RANDOM_BUILD)/sim
	rm -f $(RANDOM_SIM)
	cd $(ROOT) && verilator --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -Itests/top -DDUT=$(DUT) --top-module tb_top -Mdir $(RANDOM_BUILD)/sim -o Vtb_top \
	  -f $(LIST) $(PRIMITIVES) tests/top/tb_top.sv > $(RANDOM_BUILD)/sim/verilator.txt 2>&1 \
	  && $(MAKE) -C $(RANDOM_BUILD)/sim -f Vtb_top.mk -f $(CURDIR)/large_files.mk -j $(RANDOM_JOBS) >> $(RANDOM_BUILD)/sim/verilator.txt 2>&1 \
	  || { tail -40 $(RANDOM_BUILD)/sim/verilator.txt; rm -f $(RANDOM_SIM); exit 1; }

# Same testbench with VCD tracing, run with +trace_us=N
trace: $(LIST) $(SOURCES) $(PRIMITIVES) tb_top.sv tb_pins.svh tb_trim.svh $(addprefix $(ROOT)/,$(ASSERTIONS))
	mkdir -p $(BUILD)/trace
	cd $(ROOT) && verilator --binary --timing --timescale 1ns/1ps -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --trace -DTRACE -Itests/top -DDUT=$(DUT) $(EXTRA_FLAGS) --top-module tb_top -Mdir $(BUILD)/trace -o Vtb_top \
	  -f $(LIST) $(PRIMITIVES) $(ASSERT_FLAGS) tests/top/tb_top.sv > $(BUILD)/trace/verilator.txt 2>&1 \
	  || { tail -40 $(BUILD)/trace/verilator.txt; exit 1; }

clean:
	rm -rf $(BUILD)/sim $(BUILD)/trace $(BUILD)/runs
