# Out-of-context synthesis, place and route of one digitizer port

ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/digitizer
SEED    ?= 1
export TMPDIR ?= /tmp

.PHONY: all synth pnr-8 pnr-7 summary breakdown clean

all: pnr-8 pnr-7 summary

synth: $(BUILD)/digitizer_port.json

$(BUILD)/digitizer_port.json: $(ROOT)/rtl/digitizer/*.sv $(ROOT)/rtl/common/*.sv
	mkdir -p $(BUILD)
	cd $(ROOT) && yosys -q -l $(BUILD)/synth.log \
	  -p "read_slang -f rtl/digitizer/files.f --top digitizer_port" \
	  -p "synth_ecp5 -top digitizer_port -nowidelut -json $(BUILD)/digitizer_port.json" \
	  -p "tee -o $(BUILD)/synth_stat.txt stat"
	/usr/bin/python3 $(ROOT)/scripts/check_abc.py $(BUILD)/synth.log --remove $@

pnr-8 pnr-7: pnr-%: $(BUILD)/digitizer_port.json
	nextpnr-ecp5 --85k --package CABGA381 --speed $* --out-of-context \
	  --json $(BUILD)/digitizer_port.json --pre-pack clocks.py \
	  --seed $(SEED) --threads 1 \
	  --report $(BUILD)/report_$*.json -l $(BUILD)/pnr_$*.log

summary:
	/usr/bin/python3 summary.py $(BUILD)

# LUTs by sub-module, synthesized without flattening
breakdown:
	mkdir -p $(BUILD)
	cd $(ROOT) && yosys -q -l $(BUILD)/breakdown.log \
	  -p "read_slang -f rtl/digitizer/files.f --top digitizer_port --keep-hierarchy" \
	  -p "synth_ecp5 -top digitizer_port -nowidelut -noflatten" \
	  -p "tee -q -o $(BUILD)/breakdown_stat.txt stat"
	/usr/bin/python3 $(ROOT)/scripts/check_abc.py $(BUILD)/breakdown.log --remove $(BUILD)/breakdown_stat.txt
	/usr/bin/python3 breakdown.py $(BUILD)/breakdown_stat.txt

clean:
	rm -f $(BUILD)/digitizer_port.json $(BUILD)/report_*.json $(BUILD)/pnr_*.log $(BUILD)/synth* $(BUILD)/breakdown*
