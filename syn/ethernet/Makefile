# Out-of-context synthesis and place and route of the three beamlet ports

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/ethernet
SEED  ?= 1

RTL := $(wildcard $(ROOT)/rtl/common/*.sv $(ROOT)/rtl/ethernet/*.sv)

.PHONY: synth pnr8 pnr7 check8 check7

synth: $(BUILD)/eth_ports.json

$(BUILD)/eth_ports.json: eth_ports.ys $(RTL)
	mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/synth.log eth_ports.ys
	/usr/bin/python3 $(ROOT)/scripts/check_abc.py $(BUILD)/synth.log --remove $@

pnr8: $(BUILD)/eth_ports.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	  --json $(BUILD)/eth_ports.json --pre-pack clocks.py --threads 1 --seed $(SEED) \
	  --report $(BUILD)/pnr8_report.json --log $(BUILD)/pnr8.log

pnr7: $(BUILD)/eth_ports.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 7 --out-of-context \
	  --json $(BUILD)/eth_ports.json --pre-pack clocks.py --threads 1 --seed $(SEED) \
	  --report $(BUILD)/pnr7_report.json --log $(BUILD)/pnr7.log

check8:
	/usr/bin/python3 check_report.py $(BUILD)/synth_stat.txt $(BUILD)/pnr8_report.json

check7:
	/usr/bin/python3 check_report.py $(BUILD)/synth_stat.txt $(BUILD)/pnr7_report.json
