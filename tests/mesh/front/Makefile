# Mesh front end testbench: two mesh_front instances pad to pad

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/mesh_front/sim
RTL   ?= $(ROOT)/rtl
SIM   ?= $(ROOT)/sim/ecp5
JOBS  ?= 3
TESTS ?= encoder deskew link no_jitter wide_skew close_markers code_error wander_inside wander_beyond retrain io_reset link_reset
export TMPDIR ?= /tmp

# COVERAGE=1 builds with line coverage, and every run writes its own data file
COVERAGE ?=

SOURCES := $(RTL)/common/reset_sync.sv $(RTL)/common/bit_sync.sv $(RTL)/common/async_fifo.sv \
           $(RTL)/io/lvds_rx_x2.sv $(RTL)/io/lvds_tx_x2.sv $(RTL)/digitizer/dig_decode_8b10b.sv \
           $(RTL)/mesh/mesh_encode_8b10b.sv $(RTL)/mesh/mesh_lane_align.sv $(RTL)/mesh/mesh_lane_fifo.sv \
           $(RTL)/mesh/mesh_deskew.sv $(RTL)/mesh/mesh_gear_receive.sv $(RTL)/mesh/mesh_gear_transmit.sv \
           $(RTL)/mesh/mesh_delay_control.sv $(RTL)/mesh/mesh_fabric.sv $(RTL)/mesh/mesh_front.sv \
           $(SIM)/DELAYF.sv $(SIM)/IDDRX2F.sv $(SIM)/ODDRX2F.sv \
           $(ROOT)/tests/mesh/front/tb_mesh_front.sv

.PHONY: test build planted

build:
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style $(if $(COVERAGE),--coverage-line) --top-module tb_mesh_front \
	  --Mdir $(BUILD)/obj -o tb $(SOURCES) > $(BUILD)/verilator.log 2>&1 || (tail -30 $(BUILD)/verilator.log; false)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style $(if $(COVERAGE),--coverage-line) --top-module tb_mesh_deskew \
	  --Mdir $(BUILD)/deskew -o tb $(RTL)/mesh/mesh_lane_fifo.sv $(RTL)/mesh/mesh_deskew.sv \
	  $(ROOT)/tests/mesh/front/tb_mesh_deskew.sv > $(BUILD)/verilator_deskew.log 2>&1 || (tail -30 $(BUILD)/verilator_deskew.log; false)

# every test runs; the last line gives the totals and the exit status follows them
test: build
	@passed=0; failed=0; \
	for name in $(TESTS); do \
	  binary=$(BUILD)/obj/tb; [ $$name = deskew ] && binary=$(BUILD)/deskew/tb; \
	  if timeout 1200 $$binary +test=$$name $(if $(COVERAGE),+verilator+coverage+file+$(BUILD)/coverage_$$name.dat) > $(BUILD)/$$name.log 2>&1 && grep -qx "PASS $$name" $(BUILD)/$$name.log; then \
	    passed=$$((passed + 1)); echo "pass  $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name"; grep -E "FAIL|time-out" $(BUILD)/$$name.log | head -5; \
	  fi; \
	  grep -E "^$$name: " $(BUILD)/$$name.log | sed 's/^/      /'; \
	done; \
	echo "mesh front: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# each planted fault must make its test fail
planted:
	/usr/bin/python3 planted.py
