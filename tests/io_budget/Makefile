# I/O budget script on committed SDF excerpts, with planted cases

ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/io_budget
PYTHON ?= /usr/bin/python3

.PHONY: test

test:
	$(PYTHON) run_cases.py --build $(BUILD)
