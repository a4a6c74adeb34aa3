# Digitizer port testbench

ROOT := $(abspath ../..)
export TMPDIR ?= /tmp

.PHONY: test mutants lint

test:
	/usr/bin/python3 run_tests.py

mutants:
	/usr/bin/python3 run_mutants.py

lint:
	cd $(ROOT) && verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
	  --top-module digitizer_port -f rtl/digitizer/files.f
