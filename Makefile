# Station beamformer node

SHELL       := /bin/bash
BUILD       ?= build
PYTHON      ?= /usr/bin/python3
export TMPDIR ?= /tmp

.PHONY: all ci test lint test-ref model synth pack pnr full clean

all: ci

# every check that CI runs
ci test:
	$(PYTHON) scripts/run_checks.py --group ci

lint:
	scripts/lint.sh

test-ref:
	PYTHONPATH=ref $(PYTHON) -m pytest -q tests/ref

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*
