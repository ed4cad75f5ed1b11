# CLOCK TREE FIGURES
# Skew and insertion delay of both trees with the macro clock pins, the core latency
# at the frm_* registers and the lead of each macro's read clock, from the layout as
# it stands. These targets never start a layout stage.
CLOCK_TREE_DEF ?= $(BUILD)/final/ssu.def
CLOCK_TREE_PARASITICS ?= auto
CLOCK_TREE_BUILD := $(BUILD)/clock_figures

.PHONY: check-clock-tree check-clock-tree-bad check-clock-tree-estimate

check-clock-tree:
	tests/clock_tree/clock_figures.sh $(CLOCK_TREE_DEF) $(CLOCK_TREE_BUILD) $(CLOCK_TREE_PARASITICS)

check-clock-tree-bad:
	tests/clock_tree/clock_figures_bad.sh $(CLOCK_TREE_DEF) $(CLOCK_TREE_BUILD)/bad $(CLOCK_TREE_PARASITICS)

# Before routing, the tree is measured on the clock tree database with wires
# estimated from placement, so its figures are estimates.
check-clock-tree-estimate:
	@test -n "$(LAYOUT_RUN)" || (echo "clock figures: LAYOUT_RUN is not set, include tools/tools.mk"; exit 1)
	@test -f $(BUILD)/cts.odb || (echo "clock figures: no $(BUILD)/cts.odb"; exit 1)
	@mkdir -p $(CLOCK_TREE_BUILD)/estimate
	CLOCK_FIGURES_ODB=$(BUILD)/cts.odb CLOCK_FIGURES_DEF=$(CLOCK_TREE_BUILD)/estimate/cts.def \
	    $(LAYOUT_RUN) tests/clock_tree/write_def.tcl > $(CLOCK_TREE_BUILD)/estimate/write_def.log 2>&1 \
	    || (cat $(CLOCK_TREE_BUILD)/estimate/write_def.log; exit 1)
	tests/clock_tree/clock_figures.sh $(CLOCK_TREE_BUILD)/estimate/cts.def $(CLOCK_TREE_BUILD)/estimate placement

# CLOCK PHASES
# Both phases of the core clock at every clock pin of the core tree, registers,
# clock gates and macros, in hr and lr at both corners, against the bar and
# requirement 8 of tests/clock/phase_limits.txt, with the stages to each kind's
# worst pin (also in shift). The layout's build folder gives the parasitics
# (handoff/ssu_slow.spef and ssu_fast.spef).
CLOCK_PHASES_LAYOUT ?= $(BUILD)
CLOCK_PHASES_BUILD ?= $(BUILD)/phases

.PHONY: check-clock-phases check-clock-phases-bad

check-clock-phases:
	tests/clock_tree/clock_phases.sh $(CLOCK_TREE_DEF) $(CLOCK_PHASES_LAYOUT) $(CLOCK_PHASES_BUILD)

check-clock-phases-bad:
	tests/clock_tree/clock_phases_bad.sh $(CLOCK_TREE_DEF) $(CLOCK_PHASES_LAYOUT) $(CLOCK_PHASES_BUILD)/bad

# READ-PATH BUDGET
# The specification's tables of the read path and the bar, from the kit's Liberty. It
# fails where tests/clock/read_lead.txt gives another bar.
.PHONY: read-budget

read-budget:
	python3 tests/clock_tree/read_budget.py
