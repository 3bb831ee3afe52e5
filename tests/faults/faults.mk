# Damaged copies of the layout databases, for the own checks' faults
include Makefile

THREADS := 4

.PHONY: turned-macro pin-wrong-edge moved-outline trunk-on-m4 signal-on-m8 macro-off-grid supply-pin-open \
        final-floorplan-check over-slot index-bank-moved

turned-macro pin-wrong-edge moved-outline trunk-on-m4 signal-on-m8 macro-off-grid supply-pin-open \
over-slot index-bank-moved:
	$(PNR_RUN) tests/faults/$(subst -,_,$@).tcl

# The floorplan check on the final layout, as make signoff runs it
final-floorplan-check:
	CHECK_DB=$(FLOW)/6_final.odb CHECK_LEGAL=1 $(PNR_RUN) checks/floorplan_check.tcl
