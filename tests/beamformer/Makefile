# Beamformer unit tests
#
#   make test          Verilator, every weight row
#   make test-icarus   Icarus, four-state, a sixteenth of the rows
#   make planted       each planted bug must be caught

.PHONY: test test-icarus planted

test:
	python3 run_tests.py

test-icarus:
	python3 run_tests.py --simulator icarus --quick

planted:
	python3 planted_bugs.py
