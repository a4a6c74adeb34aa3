# Out-of-context synthesis, place and route of one mesh link

ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/mesh/ooc
SEED    ?= 1
export TMPDIR ?= /tmp

# The I/O cells are replaced by syn/mesh/io_stubs.sv, because nextpnr places
# DELAYF and the gearing cells only at a top-level pad.
FILES := rtl/common/node_pkg.sv rtl/common/crc32_pkg.sv rtl/common/bit_sync.sv rtl/common/reset_sync.sv \
         rtl/common/async_fifo.sv syn/mesh/io_stubs.sv rtl/digitizer/dig_decode_8b10b.sv \
         $(shell grep '^rtl/mesh/' $(ROOT)/rtl/node.f)

.PHONY: all synth pnr-8 pnr-7 summary core-pnr-8 core-pnr-7 clean

all: pnr-8 pnr-7 summary

synth: $(BUILD)/mesh_link.json

$(BUILD)/mesh_link.json: $(addprefix $(ROOT)/,$(FILES))
	mkdir -p $(BUILD)
	cd $(ROOT) && yosys -q -l $(BUILD)/synth.log \
	  -p "read_slang $(FILES) --top mesh_link" \
	  -p "synth_ecp5 -top mesh_link -nowidelut -json $(BUILD)/mesh_link.json" \
	  -p "tee -o $(BUILD)/synth_stat.txt stat"
	/usr/bin/python3 $(ROOT)/scripts/check_abc.py $(BUILD)/synth.log --remove $@

pnr-8 pnr-7: pnr-%: $(BUILD)/mesh_link.json
	nextpnr-ecp5 --85k --package CABGA381 --speed $* --out-of-context \
	  --json $(BUILD)/mesh_link.json --pre-pack clocks.py \
	  --seed $(SEED) --threads 1 \
	  --report $(BUILD)/report_$*.json -l $(BUILD)/pnr_$*.log

summary:
	/usr/bin/python3 summary.py $(BUILD)

# mesh_core alone, to tell its own paths from the front end's
$(BUILD)/mesh_core.json: $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/mesh/core.f))
	mkdir -p $(BUILD)
	cd $(ROOT) && yosys -q -l $(BUILD)/core_synth.log \
	  -p "read_slang -f rtl/mesh/core.f --top mesh_core" \
	  -p "synth_ecp5 -top mesh_core -nowidelut -json $(BUILD)/mesh_core.json" \
	  -p "tee -o $(BUILD)/core_synth_stat.txt stat"
	/usr/bin/python3 $(ROOT)/scripts/check_abc.py $(BUILD)/core_synth.log --remove $@

core-pnr-8 core-pnr-7: core-pnr-%: $(BUILD)/mesh_core.json
	nextpnr-ecp5 --85k --package CABGA381 --speed $* --out-of-context \
	  --json $(BUILD)/mesh_core.json --pre-pack core_clocks.py \
	  --seed $(SEED) --threads 1 \
	  --report $(BUILD)/core_report_$*.json -l $(BUILD)/core_pnr_$*.log

clean:
	rm -f $(BUILD)/mesh_link.json $(BUILD)/mesh_core.json $(BUILD)/*report_*.json $(BUILD)/*pnr_*.log \
	  $(BUILD)/*synth*
