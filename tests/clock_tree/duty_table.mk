# DUTY TABLE
# The phase check's stage traces, cell by cell, against the kit's Liberty. The traces
# are those that check-clock-phases left, so these targets run after it and never
# start a timer session of their own.
DUTY_TRACES ?= $(CLOCK_PHASES_BUILD)
DUTY_NETLIST ?= $(BUILD)/synth/ssu.synth.v
DUTY_BUILD := $(BUILD)/duty
DUTY_SCRIPT := tests/clock_tree/liberty_duty.py

.PHONY: check-duty check-duty-bad duty-table

check-duty:
	python3 $(DUTY_SCRIPT) check $(DUTY_TRACES)

check-duty-bad:
	@mkdir -p $(DUTY_BUILD)
	python3 $(DUTY_SCRIPT) bad $(DUTY_TRACES) $(DUTY_BUILD)/bad

# The synthesized run's columns take the tree figures and the port drivers from the
# files that set up that run.
duty-table:
	python3 $(DUTY_SCRIPT) table $(DUTY_TRACES) tests/clock/ideal_tree.txt $(DUTY_NETLIST) \
	    tests/clock/read_netlist.tcl doc/duty_table.rst duty-table
