# Station beamformer node

SHELL       := /bin/bash
BUILD       ?= build
PYTHON      ?= /usr/bin/python3
SEEDS       ?= 1 2 3 4
SPEED       ?= 8
export TMPDIR ?= /tmp

STAGE       := $(PYTHON) scripts/stage.py
NODE_INPUTS := @rtl/node.f sim/ecp5/DP16KD.v syn/node/synth.sh

.PHONY: all ci test lint test-ref test-host model synth pack pnr paths release release-pins units unit-resources unit-growth unit-features netlist-sim full full-checks coverage clean

all: ci

# every check that CI runs
ci test:
	$(PYTHON) scripts/run_checks.py --group ci

lint:
	scripts/lint.sh

test-ref:
	PYTHONPATH=ref $(PYTHON) -m pytest -q tests/ref

test-host:
	$(PYTHON) -m pytest -q tests/host

model:
	$(MAKE) -C model

# whole-node synthesis, redone when a source changes in content
synth:
	$(STAGE) $(BUILD)/node/synth.stamp --inputs $(NODE_INPUTS) \
	  --outputs $(BUILD)/node/node.json --command "OUT=$(abspath $(BUILD))/node bash syn/node/synth.sh"

# packing only, for CI
pack: synth
	nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --json $(BUILD)/node/node.json \
	  --lpf constraints/node.lpf --pack-only --log $(BUILD)/node/pack.log

# the smoke test of the node testbench on the synthesized netlist, without
# the bound reset checks, which need the RTL modules
NETLIST := $(abspath $(BUILD))/netlist

netlist-sim: synth
	$(STAGE) $(NETLIST)/netlist.stamp --inputs $(BUILD)/node/node.json tests/netlist/write_netlist.sh \
	  --outputs $(NETLIST)/node_netlist.v $(NETLIST)/netlist.f --command "OUT=$(NETLIST) NODE=$(abspath $(BUILD))/node bash tests/netlist/write_netlist.sh"
	$(MAKE) -C tests/top ci TESTS=top_ci BUILD=$(NETLIST)/top FILELIST=$(NETLIST)/netlist.f ASSERTIONS= \
	  EXTRA_FLAGS="-DNETLIST $$(cat $(NETLIST)/cells.flags)"

# place and route on every seed side by side
pnr: synth
	for seed in $(SEEDS); do \
	  $(STAGE) $(BUILD)/node/grade$(SPEED)_seed$$seed.stamp \
	    --inputs $(BUILD)/node/node.json constraints/node.lpf syn/node/pnr.sh syn/node/globals.py syn/node/check_globals.py syn/node/macro_floorplan.py \
	      syn/node/reset_globals.py \
	    --outputs $(BUILD)/node/grade$(SPEED)_seed$$seed/report.json \
	    --command "OUT=$(abspath $(BUILD))/node bash syn/node/pnr.sh $$seed $(SPEED) > $(BUILD)/node/pnr_$(SPEED)_$$seed.out 2>&1" & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status
	$(PYTHON) syn/node/summary.py $(BUILD)/node --speed $(SPEED) --seeds $(SEEDS)
	$(PYTHON) scripts/plot_placement.py $(BUILD)/node/grade$(SPEED)_seed$(firstword $(SEEDS))/node_routed.json \
	  $(BUILD)/node/placement_grade$(SPEED).png --scale 3

# worst paths of the two fabric clocks of every routed seed, from its SDF
paths:
	for seed in $(SEEDS); do \
	  run=$(BUILD)/node/grade$(SPEED)_seed$$seed; \
	  $(STAGE) $$run/paths.stamp --inputs $$run/node_routed.json scripts/timing_paths.py \
	    --outputs $$run/paths.md \
	    --command "nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --json $$run/node_routed.json \
	      --no-pack --no-place --no-route --sdf $$run/node.sdf --log $$run/sdf.log > /dev/null 2>&1 && \
	      $(PYTHON) scripts/timing_paths.py --sdf $$run/node.sdf --routed $$run/node_routed.json \
	      --log $$run/nextpnr.log --clock bf_clk --clock link_clk > $$run/paths.md" & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status

# grade 8 and grade 7 on the first seed must share pins and clock plan
release-pins:
	$(PYTHON) scripts/check_release_pins.py $(BUILD)/node/grade8_seed$(firstword $(SEEDS)) \
	  $(BUILD)/node/grade7_seed$(firstword $(SEEDS))

# synthesis that keeps every instance of node_top as its own module, for
# exact figures per unit; the release netlist stays the flattened one
units:
	$(STAGE) $(BUILD)/units/synth.stamp --inputs $(NODE_INPUTS) syn/node/synth_units.sh \
	  --outputs $(BUILD)/units/units.json --command "OUT=$(abspath $(BUILD))/units bash syn/node/synth_units.sh"

# LUTs, flip-flops, EBRs and multipliers per unit, and the difference in
# total from the flattened netlist; with BASELINE set (a netlist of make
# units, or a commit), the growth of each unit from it, failing above 10 %
unit-resources: synth units
	baseline="$(BASELINE)"; \
	if [ -n "$$baseline" ] && [ ! -f "$$baseline" ]; then \
	  bash syn/node/unit_tree.sh $$baseline $$baseline || exit 1; \
	  baseline=$(BUILD)/units-$$baseline/units.json; \
	fi; \
	$(PYTHON) scripts/unit_resources.py $${baseline:-$(BUILD)/units/units.json} \
	  $(if $(BASELINE),$(BUILD)/units/units.json --flat - --label $(BASELINE)) \
	  --label $$(git rev-parse --short HEAD) --flat $(BUILD)/node/node.json

# growth of each unit from the first grade-8 bitstream to the grade-7
# closure and to the release commit, each tree in a scratch worktree with
# its flattened netlist; writes runs/unit_growth.json
GROWTH_FROM := 231bedb
GROWTH_TO   := 67053e6 64bf5c8

unit-growth:
	for commit in $(GROWTH_FROM) $(GROWTH_TO); do \
	  FLAT=1 bash syn/node/unit_tree.sh $$commit $$commit > $(BUILD)/unit_tree_$$commit.out 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status
	$(PYTHON) scripts/unit_resources.py $(foreach commit,$(GROWTH_FROM) $(GROWTH_TO),$(BUILD)/units-$(commit)/units.json \
	  --flat $(BUILD)/units-$(commit)/flat/node.json --label $(commit)) --report-only --json runs/unit_growth.json

# cost of each release 1.2 feature per unit against release 1.0: each
# branch that has commits of its own is merged alone, and then all of them,
# into the release commit in a scratch worktree
RELEASE_1_0 := 67053e6
RELEASE_TAG := 64bf5c8
FEATURES    ?= trim tsrc replies

unit-features:
	set -o pipefail; bash syn/node/unit_features.sh $(RELEASE_1_0) $(RELEASE_TAG) $(FEATURES) | tee $(BUILD)/unit_features.md

# every full-size result from committed files; the checks come last because
# the crossing delays read the routed runs of both grades
full: model pnr
	$(MAKE) pnr SPEED=7
	$(MAKE) paths
	$(MAKE) paths SPEED=7
	$(MAKE) full-checks

full-checks:
	$(PYTHON) scripts/run_checks.py --group full

# Release: every grade on RELEASE_SEEDS side by side without
# --timing-allow-fail, the checks on the committed seed of each grade, and a
# record per grade. The seeds are fixed before the runs: the committed seed
# and three others. A run still routing after RELEASE_ROUTE_LIMIT seconds is
# stopped by scripts/route_limit.py and reported as not met. The committed
# seed must meet every clock and pass every check, and one other seed must
# meet every clock. RELEASE_SEEDS=committed runs the committed seeds only.
RELEASE_SEED_8      := 4
RELEASE_SEED_7      := 2
RELEASE_SEEDS       ?= 1 2 3 4
RELEASE_ROUTE_LIMIT := 12600
GRADES              ?= 8 7
RELEASE             := $(abspath $(BUILD))/release
COMMITTED           := $(foreach grade,$(GRADES),$(grade):$(RELEASE_SEED_$(grade)))
RELEASE_INPUTS := $(BUILD)/node/node.json constraints/node.lpf constraints/pins.csv syn/node/pnr.sh \
  syn/node/release_run.sh syn/node/globals.py syn/node/check_globals.py syn/node/macro_floorplan.py \
  syn/node/reset_globals.py syn/io_test/check_placement.py
RECORD_FLAGS   := $(if $(ALLOW_DIRTY),--allow-dirty) $(if $(filter committed,$(RELEASE_SEEDS)),--repeat)

release: synth
	$(PYTHON) scripts/release_record.py --tree-only $(RECORD_FLAGS)
	mkdir -p $(RELEASE)
	git rev-parse HEAD > $(RELEASE)/commit.txt
	ln -sfn $(abspath $(BUILD))/node/node.json $(RELEASE)/node.json
	$(PYTHON) scripts/route_limit.py --release $(RELEASE) --limit $(RELEASE_ROUTE_LIMIT) \
	  > $(RELEASE)/route_limit.out 2>&1 & watch=$$!; pids=; \
	for pair in $(COMMITTED); do \
	  grade=$${pair%%:*}; seeds="$(RELEASE_SEEDS)"; \
	  test -n "$${pair#*:}" || { echo "release: no committed seed for grade $$grade"; kill $$watch; exit 1; }; \
	  test "$$seeds" = committed && seeds=$${pair#*:}; \
	  for seed in $$seeds; do \
	    run=$(RELEASE)/grade$${grade}_seed$$seed; \
	    $(PYTHON) scripts/route_limit.py --ended $$run || rm -f $$run.stamp; \
	    ( $(STAGE) $$run.stamp --inputs $(RELEASE_INPUTS) --outputs $$run/status.txt \
	      --command "OUT=$(RELEASE) bash syn/node/release_run.sh $$seed $$grade" || rm -f $$run/status.txt ) & \
	    pids="$$pids $$!"; \
	  done; \
	done; wait $$pids; kill $$watch
	{ make -s -C tests/ram_drivers node NODE=$(abspath $(BUILD))/node; echo "exit $$?"; } > $(RELEASE)/ram_drivers.out 2>&1
	for pair in $(COMMITTED); do \
	  grade=$${pair%%:*}; run=grade$${grade}_seed$${pair#*:}; \
	  { make -s -C tests/crossings routed NODE=$(abspath $(BUILD))/node RUNDIR=$(RELEASE) RUNS=$$run \
	    BUILD=$(RELEASE)/crossings_grade$$grade; echo "exit $$?"; } > $(RELEASE)/grade$${grade}_crossings.out 2>&1 & \
	done; wait
	status=0; for pair in $(COMMITTED); do \
	  grade=$${pair%%:*}; seeds="$(RELEASE_SEEDS)"; \
	  test "$$seeds" = committed && seeds=$${pair#*:}; \
	  $(PYTHON) scripts/release_record.py --release $(RELEASE) --netlist $(BUILD)/node/node.json --grade $$grade \
	    --committed $${pair#*:} --seeds $$seeds --route-limit $(RELEASE_ROUTE_LIMIT) $(RECORD_FLAGS) \
	    --output $(RELEASE)/record_grade$$grade.md || status=1; \
	done; exit $$status

# line coverage of rtl/ by the CI sets of every testbench, in build/coverage
coverage:
	$(PYTHON) scripts/coverage.py run --jobs 9

clean:
	rm -rf $(BUILD)/*
