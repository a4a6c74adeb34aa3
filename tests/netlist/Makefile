# Whole-node four-state run in Icarus and the DP16KD model check, each also on
# a planted fault

ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/netlist
PYTHON ?= /usr/bin/python3

.PHONY: test four-state planted rams rams-planted

# The two node runs take one core each and go side by side
test:
	$(MAKE) -j2 four-state planted
	$(MAKE) rams rams-planted

four-state:
	$(PYTHON) four_state.py --build $(BUILD)/four_state

# The planted run must fail on exactly the pins its fault reaches
planted:
	$(PYTHON) four_state.py --build $(BUILD)/four_state_planted --plant mdio_oe_without_reset

rams:
	bash ram_models.sh

rams-planted:
	bash ram_models.sh planted
