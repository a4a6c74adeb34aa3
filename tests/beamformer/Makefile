# Beamformer unit tests
#
#   make test          Verilator, every weight row
#   make test-icarus   Icarus, four-state, a sixteenth of the rows
#   make planted       each planted bug must be caught

BUILD ?= $(abspath ../..)/build/beamformer/verilator

# COVERAGE=1 builds with line coverage, and every run writes its own data file
COVERAGE ?=

.PHONY: test test-icarus planted

test:
	python3 run_tests.py --work $(BUILD) $(if $(COVERAGE),--coverage)

test-icarus:
	python3 run_tests.py --simulator icarus --quick

planted:
	python3 planted_bugs.py
