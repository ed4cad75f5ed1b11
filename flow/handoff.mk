.PHONY: handoff pins timing-summary check-handoff check-handoff-bad

HANDOFF := $(BUILD)/handoff
VIEWS_WORK := $(BUILD)/views
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := hr lr shift
HANDOFF_VIEWS := ssu.gds ssu.lef ssu.v ssu_physical.v $(HANDOFF_CORNERS:%=ssu_%.lib) $(HANDOFF_CORNERS:%=ssu_%.spef) \
    $(HANDOFF_MODES:%=ssu_%.sdc) ssu_pins.csv ssu_timing.txt

handoff: $(HANDOFF)/manifest.csv
pins: $(HANDOFF)/ssu_pins.csv
timing-summary: $(HANDOFF)/ssu_timing.txt

VIEWS_RUN = $(LAYOUT_RUN) flow/views.tcl
TIMING_SUMMARY_RUN = $(LAYOUT_RUN) flow/timing_summary.tcl
RECORD_VIEW = python3 flow/manifest.py record $(VIEWS_WORK)/records

# CONTENT STAMPS
INPUTS_handoff = $(BUILD)/final.odb $(BUILD)/final/ssu.v $(SDC) flow/settings.tcl flow/checks.tcl flow/views.tcl
INPUTS_timing_summary = $(BUILD)/final.odb $(SDC) flow/settings.tcl flow/checks.tcl \
    flow/timing_summary.tcl flow/timing_summary.py
INPUTS_pins = $(BUILD)/final/ssu.def flow/pin_order.py

$(BUILD)/stamps/handoff.hash: $(BUILD)/final/ssu.def
$(BUILD)/stamps/timing_summary.hash: $(BUILD)/final/ssu.def
$(BUILD)/stamps/pins.hash: $(BUILD)/final/ssu.def

# CONSTRAINTS, ABSTRACT AND NETLISTS
# The corners' timing views are made from the constraints written here.
$(HANDOFF)/ssu.lef $(HANDOFF)/ssu.v $(HANDOFF)/ssu_physical.v $(HANDOFF_MODES:%=$(HANDOFF)/ssu_%.sdc) \
        $(VIEWS_WORK)/ssu_model.sdc &: $(BUILD)/stamps/handoff.hash
	SSU_VIEW=constraints $(VIEWS_RUN) > $(BUILD)/views_constraints.log 2>&1 \
	    || { tail -20 $(BUILD)/views_constraints.log; exit 1; }
	$(RECORD_VIEW) constraints $(BUILD)/final.odb "SSU_VIEW=constraints $(VIEWS_RUN)" \
	    $(HANDOFF)/ssu.lef $(HANDOFF)/ssu_physical.v $(HANDOFF_MODES:%=$(HANDOFF)/ssu_%.sdc)
	cp $(BUILD)/final/ssu.v $(HANDOFF)/ssu.v
	$(RECORD_VIEW) netlist $(BUILD)/final/ssu.v "$(LAYOUT_RUN) flow/finish.tcl, copied from $(BUILD)/final/ssu.v" \
	    $(HANDOFF)/ssu.v

# TIMING VIEWS AND PARASITICS
# One session for each corner: with several corners loaded, the fast view would
# take the clock-to-output times of the slow one.
$(HANDOFF)/ssu_%.lib $(HANDOFF)/ssu_%.spef: $(BUILD)/stamps/handoff.hash $(VIEWS_WORK)/ssu_model.sdc
	SSU_VIEW=$* $(VIEWS_RUN) > $(BUILD)/views_$*.log 2>&1 || { tail -20 $(BUILD)/views_$*.log; exit 1; }
	$(RECORD_VIEW) $* $(BUILD)/final.odb "SSU_VIEW=$* $(VIEWS_RUN)" $(HANDOFF)/ssu_$*.lib $(HANDOFF)/ssu_$*.spef

# GDS
$(HANDOFF)/ssu.gds: $(BUILD)/final/ssu.gds
	@mkdir -p $(HANDOFF)
	cp $< $@
	$(RECORD_VIEW) gds $(BUILD)/final/ssu.def "$(PYTHON_EXE) flow/gds.py $(BUILD)/final/ssu.def $<, copied" $@

# PIN ORDER
$(HANDOFF)/ssu_pins.csv: $(BUILD)/stamps/pins.hash
	@mkdir -p $(HANDOFF)
	python3 flow/pin_order.py $(BUILD)/final/ssu.def $@
	$(RECORD_VIEW) pins $(BUILD)/final/ssu.def "python3 flow/pin_order.py $(BUILD)/final/ssu.def $@" $@

# TIMING SUMMARY
# One session for each corner on the hand-off SPEF, with all three modes.
$(HANDOFF)/ssu_timing.txt: $(BUILD)/stamps/timing_summary.hash $(HANDOFF_CORNERS:%=$(HANDOFF)/ssu_%.spef)
	for corner in $(HANDOFF_CORNERS); do \
	    SSU_CORNER=$$corner $(TIMING_SUMMARY_RUN) > $(BUILD)/timing_summary_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/timing_summary_$$corner.log; exit 1; }; \
	done
	python3 flow/timing_summary.py $(VIEWS_WORK) $@
	$(RECORD_VIEW) timing_summary $(BUILD)/final.odb \
	    "SSU_CORNER=<corner> $(TIMING_SUMMARY_RUN) for each of $(HANDOFF_CORNERS), then python3 flow/timing_summary.py $(VIEWS_WORK) $@" $@

# MANIFEST
$(HANDOFF)/manifest.csv: $(HANDOFF_VIEWS:%=$(HANDOFF)/%) flow/manifest.py
	python3 flow/manifest.py write $(HANDOFF) $(VIEWS_WORK)/records

# READ-BACK
# The hand-off folder is read as it stands, as the chip top reads it; these
# targets never start a layout stage.
check-handoff:
	LAYOUT_RUN="$(LAYOUT_RUN)" PYTHON_EXE="$(PYTHON_EXE)" tests/handoff/readback.sh $(HANDOFF) $(BUILD)/readback

check-handoff-bad:
	LAYOUT_RUN="$(LAYOUT_RUN)" PYTHON_EXE="$(PYTHON_EXE)" tests/handoff/readback_bad.sh $(HANDOFF) $(BUILD)/readback_bad
