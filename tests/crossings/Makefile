# Clock-domain crossing check: planted cases and the whole node

ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/crossings
PYTHON ?= /usr/bin/python3
NODE   ?= $(ROOT)/build/node
SPEEDS ?= 8 7
SEEDS  ?= 1 2 3 4
RUNDIR ?= $(NODE)
RUNS   ?= $(foreach speed,$(SPEEDS),$(foreach seed,$(SEEDS),grade$(speed)_seed$(seed)))

.PHONY: test routed planted-routed

# The node netlist as make synth left it, then planted copies of it, the
# specification and the listed misses. A missing netlist fails.
test:
	@test -f $(NODE)/synth.stamp || { echo "crossings: $(NODE)/synth.stamp missing, node synthesis did not finish"; exit 1; }
	$(PYTHON) run_tests.py $(NODE)/node.json --build $(BUILD)

# Routed delays of every crossing on the runs of make pnr, or on the runs
# named in RUNS under RUNDIR (make release). nextpnr loads each routed netlist
# again without placing or routing and writes its delays.
routed:
	@test -f $(NODE)/synth.stamp || { echo "crossings: $(NODE)/synth.stamp missing"; exit 1; }
	mkdir -p $(BUILD)/routed
	runs=""; for run in $(RUNS); do \
	  speed=$${run#grade}; speed=$${speed%%_*}; dir=$(RUNDIR)/$$run; \
	  test -f $$dir/node_routed.json || { echo "crossings: $$dir/node_routed.json missing"; exit 1; }; \
	  nextpnr-ecp5 --85k --package CABGA381 --speed $$speed --json $$dir/node_routed.json \
	    --no-pack --no-place --no-route --sdf $(BUILD)/routed/$$run.sdf --log $(BUILD)/routed/$$run.log > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/routed/$$run.log; exit 1; }; \
	  runs="$$runs $$run:$(BUILD)/routed/$$run.sdf:$$dir/report.json"; \
	done; \
	$(PYTHON) $(ROOT)/scripts/crossing_delays.py $(NODE)/node.json $$runs --output $(BUILD)/routed/delays.json

# A routed delay over its bound must fail: one synchronizer input, one DELAYF
# MOVE and one reset synchronizer of grade 8 seed 1 are given 20 ns of routing.
planted-routed:
	$(PYTHON) plant_delay.py $(NODE)/node.json $(BUILD)/routed/grade8_seed1.sdf $(BUILD)/routed/planted.sdf
	$(PYTHON) $(ROOT)/scripts/crossing_delays.py $(NODE)/node.json \
	  planted:$(BUILD)/routed/planted.sdf:$(NODE)/grade8_seed1/report.json > $(BUILD)/routed/planted.out; \
	  test $$? -eq 1 || { echo "crossings: the planted routed delay was not rejected"; exit 1; }
	grep "^  over: sync link_clk -> bf_clk" $(BUILD)/routed/planted.out
	grep "^  over: control link_clk -> DELAYF" $(BUILD)/routed/planted.out
	grep "^  over: reset link_clk -> dig_clk\[0\]" $(BUILD)/routed/planted.out
