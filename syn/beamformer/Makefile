# Out-of-context synthesis, placement and routing of the beamformer
#
#   make synth
#   make pnr SPEED=8 SEED=1

BUILD := ../../build/beamformer
SPEED ?= 8
SEED  ?= 1
RUN   := $(BUILD)/speed$(SPEED)_seed$(SEED)

SOURCES := $(wildcard ../../rtl/beamformer/*.sv) ../../rtl/common/node_pkg.sv \
           ../../rtl/common/bit_sync.sv ../../sim/ecp5/PDPW16KD.v ../../sim/ecp5/MULT18X18D.v

.PHONY: synth pnr

synth: $(BUILD)/beamformer.json

$(BUILD)/beamformer.json: synth.ys $(SOURCES)
	mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/yosys.log synth.ys
	/usr/bin/python3 ../../scripts/check_abc.py $(BUILD)/yosys.log --remove $@

pnr: $(BUILD)/beamformer.json
	mkdir -p $(RUN)
	nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --out-of-context \
	  --json $(BUILD)/beamformer.json --pre-pack clocks.py \
	  --seed $(SEED) --threads 1 \
	  --report $(RUN)/report.json --log $(RUN)/nextpnr.log
