HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := hr lr shift
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=ssu_$(mode)_%.lib))
HANDOFF_VIEWS := ssu.gds ssu.lef ssu.v ssu_physical.v $(HANDOFF_LIBS) $(HANDOFF_CORNERS:%=ssu_%.spef) \
    $(HANDOFF_MODES:%=ssu_%.sdc) ssu_pins.csv ssu_scan_chains.txt ssu_timing.txt
HANDOFF_THREADS ?= 4

# CONTENT STAMPS
# The hand-off reads a finished layout as it stands and never starts a layout stage:
# its stamps hash the layout's files but name no rule that makes them, and fail where
# one is missing.
HANDOFF_INPUTS_views = $(1)/final.odb $(SDC) /opt/signoff/sdc.tcl flow/settings.tcl flow/levels/$(LEVEL).tcl \
    flow/checks.tcl flow/views.tcl
HANDOFF_INPUTS_copies = $(1)/final/ssu.v $(1)/final/ssu.gds $(1)/scan_chains.txt
HANDOFF_INPUTS_pins = $(1)/final/ssu.def flow/pin_order.py
HANDOFF_INPUTS_summary = $(1)/final.odb $(SDC) /opt/signoff/sdc.tcl flow/settings.tcl flow/levels/$(LEVEL).tcl \
    flow/checks.tcl flow/timing_summary.tcl flow/timing_summary.py

# HAND-OFF OF ONE BUILD FOLDER
# $(1) is the build folder with final.odb, final/ssu.def, ssu.v, ssu.gds and
# scan_chains.txt, and $(2) the prefix of the target names.
define HANDOFF_RULES
.PHONY: $(2)handoff $(2)pins $(2)timing-summary $(2)check-handoff $(2)check-handoff-bad

$(2)handoff: $(1)/handoff/manifest.csv
$(2)pins: $(1)/handoff/ssu_pins.csv
$(2)timing-summary: $(1)/handoff/ssu_timing.txt

$(1)/views/stamps/%.hash: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(call HANDOFF_INPUTS_$$*,$(1)) > $$@.list || { rm -f $$@.list; echo "handoff: an input of $$* is missing in $(1)"; exit 1; }
	@sha256sum < $$@.list > $$@.new && rm $$@.list
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: inputs of the hand-off's $$* changed in $(1)"; fi

# CONSTRAINTS, ABSTRACT AND PHYSICAL NETLIST
$(1)/handoff/ssu.lef $(1)/handoff/ssu_physical.v $(HANDOFF_MODES:%=$(1)/handoff/ssu_%.sdc) \
        $(HANDOFF_MODES:%=$(1)/views/ssu_model_%.sdc) &: $(1)/views/stamps/views.hash
	@mkdir -p $(1)/views/logs
	SSU_BUILD=$(1) SSU_THREADS=$(HANDOFF_THREADS) SSU_VIEW=constraints $$(LAYOUT_RUN) flow/views.tcl \
	    > $(1)/views/logs/constraints.log 2>&1 || { tail -20 $(1)/views/logs/constraints.log; exit 1; }
	python3 flow/manifest.py record $(1)/views/records $(1)/final.odb \
	    "SSU_BUILD=$(1) SSU_VIEW=constraints $$(LAYOUT_RUN) flow/views.tcl" \
	    $(1)/handoff/ssu.lef $(1)/handoff/ssu_physical.v $(HANDOFF_MODES:%=$(1)/handoff/ssu_%.sdc)

# PARASITICS
$(1)/handoff/ssu_%.spef: $(1)/views/stamps/views.hash
	@mkdir -p $(1)/views/logs
	SSU_BUILD=$(1) SSU_THREADS=$(HANDOFF_THREADS) SSU_VIEW=parasitics SSU_CORNER=$$* $$(LAYOUT_RUN) flow/views.tcl \
	    > $(1)/views/logs/parasitics_$$*.log 2>&1 || { tail -20 $(1)/views/logs/parasitics_$$*.log; exit 1; }
	python3 flow/manifest.py record $(1)/views/records $(1)/final.odb \
	    "SSU_BUILD=$(1) SSU_VIEW=parasitics SSU_CORNER=$$* $$(LAYOUT_RUN) flow/views.tcl" $$@

# TIMING VIEWS
# One session for each mode and corner, from that mode's hand-off constraints and
# that corner's SPEF. The stem is MODE_CORNER.
$(1)/handoff/ssu_%.lib: $(1)/views/stamps/views.hash $(HANDOFF_MODES:%=$(1)/views/ssu_model_%.sdc) \
        $(HANDOFF_CORNERS:%=$(1)/handoff/ssu_%.spef)
	@mkdir -p $(1)/views/logs
	SSU_BUILD=$(1) SSU_THREADS=$(HANDOFF_THREADS) SSU_VIEW=timing \
	    SSU_MODE=$$(firstword $$(subst _, ,$$*)) SSU_CORNER=$$(lastword $$(subst _, ,$$*)) \
	    $$(LAYOUT_RUN) flow/views.tcl > $(1)/views/logs/timing_$$*.log 2>&1 \
	    || { tail -20 $(1)/views/logs/timing_$$*.log; exit 1; }
	python3 flow/manifest.py record $(1)/views/records $(1)/final.odb \
	    "SSU_BUILD=$(1) SSU_VIEW=timing SSU_MODE=$$(firstword $$(subst _, ,$$*)) SSU_CORNER=$$(lastword $$(subst _, ,$$*)) $$(LAYOUT_RUN) flow/views.tcl" $$@

# COPIES OF THE LAYOUT'S OWN FILES
$(1)/handoff/ssu.v $(1)/handoff/ssu.gds $(1)/handoff/ssu_scan_chains.txt &: $(1)/views/stamps/copies.hash
	@mkdir -p $(1)/handoff
	cp $(1)/final/ssu.v $(1)/handoff/ssu.v
	python3 flow/manifest.py record $(1)/views/records $(1)/final/ssu.v "copied from $(1)/final/ssu.v" $(1)/handoff/ssu.v
	cp $(1)/final/ssu.gds $(1)/handoff/ssu.gds
	python3 flow/manifest.py record $(1)/views/records $(1)/final/ssu.gds "copied from $(1)/final/ssu.gds" \
	    $(1)/handoff/ssu.gds
	cp $(1)/scan_chains.txt $(1)/handoff/ssu_scan_chains.txt
	python3 flow/manifest.py record $(1)/views/records $(1)/scan_chains.txt "copied from $(1)/scan_chains.txt" \
	    $(1)/handoff/ssu_scan_chains.txt

# PIN ORDER
$(1)/handoff/ssu_pins.csv: $(1)/views/stamps/pins.hash
	@mkdir -p $(1)/handoff
	python3 flow/pin_order.py $(1)/final/ssu.def $$@
	python3 flow/manifest.py record $(1)/views/records $(1)/final/ssu.def \
	    "python3 flow/pin_order.py $(1)/final/ssu.def $$@" $$@

# TIMING SUMMARY
# One session for each corner on the hand-off SPEF, with all three modes.
$(1)/handoff/ssu_timing.txt: $(1)/views/stamps/summary.hash $(HANDOFF_CORNERS:%=$(1)/handoff/ssu_%.spef)
	@mkdir -p $(1)/views/logs
	for corner in $(HANDOFF_CORNERS); do \
	    SSU_BUILD=$(1) SSU_THREADS=$(HANDOFF_THREADS) SSU_CORNER=$$$$corner $$(LAYOUT_RUN) flow/timing_summary.tcl \
	        > $(1)/views/logs/summary_$$$$corner.log 2>&1 \
	        || { tail -20 $(1)/views/logs/summary_$$$$corner.log; exit 1; }; \
	done
	python3 flow/timing_summary.py $(1)/views $$@
	python3 flow/manifest.py record $(1)/views/records $(1)/final.odb \
	    "SSU_BUILD=$(1) SSU_CORNER=<corner> $$(LAYOUT_RUN) flow/timing_summary.tcl for each of $(HANDOFF_CORNERS), then python3 flow/timing_summary.py $(1)/views $$@" $$@

# MANIFEST
$(1)/handoff/manifest.csv: $(HANDOFF_VIEWS:%=$(1)/handoff/%) flow/manifest.py
	python3 flow/manifest.py write $(1)/handoff $(1)/views/records $(HANDOFF_VIEWS)

# READ-BACK
# The hand-off folder is read as it stands, as the chip top reads it; these
# targets never start a layout stage.
$(2)check-handoff:
	LAYOUT_RUN="$$(LAYOUT_RUN)" PYTHON_EXE="$$(PYTHON_EXE)" tests/handoff/readback.sh $(1)/handoff $(1)/readback

$(2)check-handoff-bad:
	LAYOUT_RUN="$$(LAYOUT_RUN)" PYTHON_EXE="$$(PYTHON_EXE)" tests/handoff/readback_bad.sh $(1)/handoff $(1)/readback_bad
endef

# HAND-OFF OF THE BLOCK
$(eval $(call HANDOFF_RULES,$(BUILD),))
