.PHONY: handoff

handoff: $(BUILD)/views/ssu_fast.lib

INPUTS_handoff = $(BUILD)/final.odb $(BUILD)/final/ssu.v $(SDC) flow/settings.tcl flow/checks.tcl flow/views.tcl

$(BUILD)/stamps/handoff.hash: $(BUILD)/final/ssu.def

# HAND-OFF VIEWS
# Constraints first, since the corners' timing views are made from them.
$(BUILD)/views/ssu_fast.lib: $(BUILD)/stamps/handoff.hash
	for view in constraints slow typ fast; do \
	    SSU_VIEW=$$view $(LAYOUT_RUN) flow/views.tcl > $(BUILD)/views_$$view.log 2>&1 || { tail -20 $(BUILD)/views_$$view.log; exit 1; }; \
	done

.PHONY: pins timing-summary

pins: $(BUILD)/final/ssu.def
	@mkdir -p $(BUILD)/views
	python3 flow/pin_order.py $(BUILD)/final/ssu.def $(BUILD)/views/ssu_pins.csv

timing-summary:
	python3 flow/timing_summary.py $(SIGNOFF_OUT)/report.json $(BUILD)/views/ssu_timing.txt
