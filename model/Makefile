# Murphi models of the mesh link protocol and the reorder slot pipeline

BUILD := $(abspath $(CURDIR)/../build/model)
CHECK := sh $(CURDIR)/check.sh

.PHONY: all link reorder check-faults

all: link reorder

link:
	$(CHECK) link 0 - $(BUILD)

reorder:
	$(CHECK) reorder 0 - $(BUILD)

# Every planted fault must be reported with the property it breaks
check-faults:
	$(CHECK) link 1 "alignment lost without a lost frame" $(BUILD)
	$(CHECK) link 2 "good block discarded" $(BUILD)
	$(CHECK) link 3 "rejoin within one interval plus training" $(BUILD)
	$(CHECK) link 4 "block above the credit window" $(BUILD)
	$(CHECK) link 5 "BSN restored from the peer" $(BUILD)
	$(CHECK) link 6 "alignment lost without a lost frame" $(BUILD)
	$(CHECK) reorder 1 "slot taken during its read" $(BUILD)
	$(CHECK) reorder 2 "word of an uncommitted frame read" $(BUILD)
	$(CHECK) reorder 3 "slot reopened before its read ended" $(BUILD)
	$(CHECK) reorder 4 "write into a slot being read" $(BUILD)
