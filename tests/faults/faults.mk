# Damaged copies of the layout databases, for the own checks' faults
include Makefile

THREADS := 4

.PHONY: turned-macro pin-wrong-edge moved-outline trunk-on-m4

turned-macro pin-wrong-edge moved-outline trunk-on-m4:
	$(PNR_RUN) tests/faults/$(subst -,_,$@).tcl
