# Beamformer unit tests
#
#   make test          Verilator, every weight row
#   make test-icarus   Icarus, four-state, a sixteenth of the rows
#   make planted       each planted bug must be caught
#   make random-init   power-up case from random initial values, 256 seeds

BUILD ?= $(abspath ../..)/build/beamformer/verilator

# COVERAGE=1 builds with line coverage, and every run writes its own data file
COVERAGE ?=

.PHONY: test test-icarus planted random-init

test:
	python3 run_tests.py --work $(BUILD) $(if $(COVERAGE),--coverage)

test-icarus:
	python3 run_tests.py --simulator icarus --quick

planted:
	python3 planted_bugs.py

random-init:
	python3 random_init.py --work $(abspath ../..)/build/beamformer/random_init --jobs 2
