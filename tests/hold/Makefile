# nextpnr's hold analysis, seen to list violations on a planted case

ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/hold
PYTHON ?= /usr/bin/python3

.PHONY: test

test:
	$(PYTHON) run_tests.py --build $(BUILD)
