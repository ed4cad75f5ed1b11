# FLOORPLAN RULES
# The layout tool's databases are read through DEF copies in the check's own folder.
FLOORPLAN_CHECK_BUILD := $(BUILD)/floorplan_check
FLOORPLAN_CHECK_INPUTS := $(BUILD)/placed.def $(FLOORPLAN_CHECK_BUILD)/floorplan.def \
    $(FLOORPLAN_CHECK_BUILD)/global_place.def $(BUILD)/scan_chains.txt

.PHONY: check-floorplan check-floorplan-bad

$(FLOORPLAN_CHECK_BUILD)/%.def: $(BUILD)/%.odb tests/floorplan/export_def.tcl
	@test -n "$(LAYOUT_RUN)" || (echo "floorplan check: LAYOUT_RUN is not set, include tools/tools.mk"; exit 1)
	@mkdir -p $(dir $@)
	FLOORPLAN_CHECK_ODB=$< FLOORPLAN_CHECK_DEF=$@ $(LAYOUT_RUN) tests/floorplan/export_def.tcl \
	    > $(@:.def=.log) 2>&1 || (cat $(@:.def=.log); rm -f $@; exit 1)

check-floorplan: $(FLOORPLAN_CHECK_INPUTS)
	python3 tests/floorplan/check_floorplan.py --def $(BUILD)/placed.def \
	    --floorplan-def $(FLOORPLAN_CHECK_BUILD)/floorplan.def \
	    --regions-def $(FLOORPLAN_CHECK_BUILD)/global_place.def \
	    --chains $(BUILD)/scan_chains.txt > $(FLOORPLAN_CHECK_BUILD)/check_floorplan.rpt; \
	status=$$?; cat $(FLOORPLAN_CHECK_BUILD)/check_floorplan.rpt; exit $$status

check-floorplan-bad: $(FLOORPLAN_CHECK_INPUTS)
	tests/floorplan/check_floorplan_bad.sh $(BUILD)/placed.def $(FLOORPLAN_CHECK_BUILD)/floorplan.def \
	    $(FLOORPLAN_CHECK_BUILD)/global_place.def $(BUILD)/scan_chains.txt $(FLOORPLAN_CHECK_BUILD)/bad

# PIN ORDER
# The pins of a layout against the level's pin file, and against the sides and order
# of ssu's frozen pin order: the final layout where it exists, else the placed one.
PINS_DEF ?= $(firstword $(wildcard $(BUILD)/final/ssu.def) $(BUILD)/placed.def)

.PHONY: check-pins check-pins-bad

check-pins:
	tests/floorplan/check_pins.sh $(PINS_DEF) $(CHECKS_BUILD)/pins

check-pins-bad:
	tests/floorplan/check_pins_bad.sh $(PINS_DEF) $(CHECKS_BUILD)/pins_bad
