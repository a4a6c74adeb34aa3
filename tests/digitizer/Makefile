# Digitizer port testbench

ROOT := $(abspath ../..)
export TMPDIR ?= /tmp
BUILD ?= $(ROOT)/build/digitizer/sim
JOBS  ?= 2

# COVERAGE=1 builds with line coverage, and every run writes its own data file
COVERAGE ?=

.PHONY: test mutants lint

test:
	/usr/bin/python3 run_tests.py --build-dir $(BUILD) --jobs $(JOBS) $(if $(COVERAGE),--coverage)

mutants:
	/usr/bin/python3 run_mutants.py

lint:
	cd $(ROOT) && verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
	  --top-module digitizer_port -f rtl/digitizer/files.f
