# Planted and clean cases of the flow checks in scripts/

ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/flow
PYTHON ?= /usr/bin/python3

.PHONY: test

test:
	$(PYTHON) run_tests.py --build $(BUILD)
