# ANALYSES
# Pictures and figures for the chip top, read from a finished sign-off folder and
# the final netlist. These targets never start a layout stage or a sign-off run.
SIGNOFF_OUT ?= build/signoff/ssu
ANALYSES := $(BUILD)/analyses
ANALYSES_LABEL ?=

# The scripts import modules from flow/ and tests/scan/, so they run with -B to
# leave no bytecode caches in the tree.
.PHONY: ir-maps power-summary scan-figures analyses-bad

ir-maps:
	$(PYTHON_EXE) -B flow/ir_map.py $(SIGNOFF_OUT) $(ANALYSES) "$(ANALYSES_LABEL)"

# The engines' closed-gate shares come from the gate check (make check-gates), since
# the sign-off's bench cannot see the gates.
power-summary:
	python3 -B flow/power_summary.py $(SIGNOFF_OUT) $(BUILD)/final/ssu.v $(BUILD)/final/ssu.def \
	    $(BUILD)/analyses/gate_shares.txt $(ANALYSES)/power_summary.txt "$(ANALYSES_LABEL)"

scan-figures:
	python3 -B flow/scan_figures.py $(BUILD)/final/ssu.v $(BUILD)/scan_chains.txt \
	    $(ANALYSES)/scan_figures.txt "$(ANALYSES_LABEL)"

# Each script once on a broken copy of its inputs, where it must fail.
analyses-bad:
	flow/analyses_bad.sh $(SIGNOFF_OUT) $(BUILD) $(ANALYSES)/bad
