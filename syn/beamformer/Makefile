# Out-of-context synthesis, placement and routing of the beamformer
#
#   make synth
#   make pnr SPEED=8 SEED=1

BUILD := ../../build/beamformer
SPEED ?= 8
SEED  ?= 1
RUN   := $(BUILD)/speed$(SPEED)_seed$(SEED)

RTL     := ../../rtl/common/node_pkg.sv ../../rtl/common/bit_sync.sv \
           $(addprefix ../../rtl/beamformer/,bf_multiplier.sv bf_ebr.sv bf_lane.sv bf_adder_tree.sv \
             bf_requantizer.sv bf_weight_memory.sv bf_weight_control.sv beamformer.sv)
SOURCES := $(RTL)

.PHONY: synth pnr

synth: $(BUILD)/beamformer.json

$(BUILD)/beamformer.json: synth.ys $(SOURCES)
	mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/yosys.log \
	  -p "read_slang --top beamformer $$(yosys-config --datdir)/ecp5/cells_bb.v $(RTL); script synth.ys"
	/usr/bin/python3 ../../scripts/check_abc.py $(BUILD)/yosys.log --remove $@

pnr: $(BUILD)/beamformer.json
	mkdir -p $(RUN)
	nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --out-of-context \
	  --json $(BUILD)/beamformer.json --pre-pack clocks.py \
	  --seed $(SEED) --threads 1 \
	  --report $(RUN)/report.json --log $(RUN)/nextpnr.log
