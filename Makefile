include tools/tools.mk

# LEVELS
# ssu is release 2.1's block, ssu512 the derivative with the map of 512 crossings
# and ssu_wide release 2.1's block in a die 1,000 um tall. All build from the same
# RTL and stage scripts, each into its own folder, with the settings of flow/levels/.
LEVELS := ssu ssu512 ssu_wide
LEVEL ?= ssu
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif
include flow/levels/$(LEVEL).mk
BUILD := build/$(LEVEL)
export SSU_BUILD := $(BUILD)
export SSU_LEVEL := $(LEVEL)
export SSU_MAP_DEPTH := $(MAP_DEPTH)
LEVEL_SETTINGS := flow/levels/$(LEVEL).tcl

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/checks.tcl $(LEVEL_SETTINGS)
SCAN_SWAP := $(wildcard flow/scan_swap.tcl)
SCAN_STITCH := $(wildcard flow/scan_stitch.tcl)

.PHONY: synth units floorplan global_place detail_place place early pictures congestion FORCE

synth: $(BUILD)/synth/ssu.synth.v
units: $(BUILD)/units/cells.rpt
floorplan: $(BUILD)/floorplan.odb
global_place: $(BUILD)/global_place.odb
detail_place: $(BUILD)/detail_place.odb
place: $(BUILD)/placed.def

# CONTENT STAMPS
# Each stage depends on a stamp that holds the hash of its inputs. The stamp is
# rewritten only when that hash changes, so a stage is redone on new content and
# never on a new date alone.
INPUTS_synth := $(RTL) $(SDC) tools/synth.tcl tools/tools.mk flow/levels/$(LEVEL).mk
INPUTS_floorplan := $(BUILD)/synth/ssu.synth.v $(SDC) $(FLOW_COMMON) \
    flow/floorplan.tcl flow/macros.tcl flow/ties.tcl flow/pins.tcl $(PIN_FILE) flow/pdn.tcl $(SCAN_SWAP)
INPUTS_global_place := $(BUILD)/floorplan.odb $(SDC) $(FLOW_COMMON) flow/place.tcl flow/gates.tcl flow/spares.tcl $(SCAN_STITCH)
INPUTS_detail_place := $(BUILD)/global_place.odb $(SDC) $(FLOW_COMMON) flow/resize.tcl
INPUTS_repair := $(BUILD)/detail_place.odb $(SDC) $(FLOW_COMMON) flow/repair.tcl

$(BUILD)/stamps/%.hash: FORCE
	@mkdir -p $(dir $@)
	@(sha256sum $(INPUTS_$*); echo '$(SETTINGS_$*)') | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $* changed"; fi

$(BUILD)/stamps/floorplan.hash: $(BUILD)/synth/ssu.synth.v
$(BUILD)/stamps/global_place.hash: $(BUILD)/floorplan.odb
$(BUILD)/stamps/detail_place.hash: $(BUILD)/global_place.odb
$(BUILD)/stamps/repair.hash: $(BUILD)/detail_place.odb

# SYNTHESIS
$(BUILD)/synth/ssu.synth.v: $(BUILD)/stamps/synth.hash
	@mkdir -p $(BUILD)/synth
	$(SYNTHESIS_RUN) $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	$(SYNTHESIS_SUMMARY) $(BUILD)/synth/synth.log

# CELLS BY UNIT
# A second synthesis keeps the units apart to count their cells.
$(BUILD)/units/cells.rpt: $(BUILD)/stamps/synth.hash flow/unit_cells.py
	@mkdir -p $(BUILD)/units
	$(SYNTHESIS_RUN) $(BUILD)/units units > $(BUILD)/units/synth.log 2>&1 || (tail -20 $(BUILD)/units/synth.log; exit 1)
	python3 flow/unit_cells.py $@ > $(BUILD)/units/unit_cells.rpt
	cat $(BUILD)/units/unit_cells.rpt

# LAYOUT STAGES
$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan.hash
	$(LAYOUT_RUN) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; exit 1)

$(BUILD)/global_place.odb: $(BUILD)/stamps/global_place.hash
	$(LAYOUT_RUN) flow/place.tcl > $(BUILD)/global_place.log 2>&1 || (tail -20 $(BUILD)/global_place.log; exit 1)

$(BUILD)/detail_place.odb: $(BUILD)/stamps/detail_place.hash
	$(LAYOUT_RUN) flow/resize.tcl > $(BUILD)/detail_place.log 2>&1 || (tail -20 $(BUILD)/detail_place.log; exit 1)

$(BUILD)/placed.def: $(BUILD)/stamps/repair.hash
	$(LAYOUT_RUN) flow/repair.tcl > $(BUILD)/repair.log 2>&1 || (tail -20 $(BUILD)/repair.log; exit 1)

# EARLY SIGN-OFF
SIGNOFF_CONFIG := $(firstword $(SIGNOFF_CONFIGS))

early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out $(BUILD)/early

# PICTURES
pictures: $(BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/pictures.tcl > $(BUILD)/pictures.log 2>&1

picture-final: $(BUILD)/final/ssu.def
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_final.tcl > $(BUILD)/picture_final.log 2>&1

# CONGESTION
congestion: $(BUILD)/placed.def
	$(LAYOUT_RUN) flow/congestion.tcl > $(BUILD)/congestion.log 2>&1 || (tail -20 $(BUILD)/congestion.log; exit 1)
	grep -i "overflow" $(BUILD)/congestion.log | tail -12

# LATER STAGES AND OWN CHECKS
include flow/backend.mk
include flow/handoff.mk
include flow/pictures.mk
include flow/analyses.mk
include tools/equiv.mk
include tests/checks.mk
include tests/floorplan/floorplan.mk
include tests/gates/gates.mk
include tests/antenna/antenna.mk
include tests/power/power.mk

# SIGN-OFF GROUPS
# Every run of the sign-off command gets its own folder, since a run empties it.
.PHONY: function ci ci-level

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function_$(LEVEL)

# FULL SIGN-OFF OF ONE LEVEL
# Rebuilds the level's layout to GDS through the ECO stage and the hand-off views,
# then runs the sign-off command on each of its configurations, the own checks and
# the analyses. The sign-off runs go one after the other, since each loads the
# machine on its own. Every step runs, and the target fails if any did.
SIGNOFF_OUT := build/signoff/$(LEVEL)
IDLE_CONFIG := signoff/ssu_idle.toml
IDLE_SIGNOFF_OUT := build/signoff/ssu_idle

.PHONY: signoff signoff-level

signoff-level: gds handoff equiv
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run $$config --out build/signoff/$$(basename $$config .toml) || failed=$$((failed + 1)); \
	done; \
	for check in $(OWN_CHECKS) $(ANALYSIS_STEPS); do \
	  $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(BUILD)/final/ssu.v || { failed=$$((failed + 1)); echo "signoff: $$check FAILED"; }; \
	done; \
	echo "signoff: $(LEVEL): $$failed steps failed"; \
	test $$failed -eq 0

# FULL SIGN-OFF
# Every level, then the checks that the released layouts of ssu and ssu512 came out
# unchanged. The levels run one after the other, or side by side under make -j,
# each into a log of its own that is printed when it ends.
SIGNOFF_LEVELS := $(addprefix signoff-of-,$(LEVELS))
.PHONY: $(SIGNOFF_LEVELS)

$(SIGNOFF_LEVELS): signoff-of-%:
	@mkdir -p build/signoff; \
	$(MAKE) --no-print-directory LEVEL=$* signoff-level > build/signoff/level_$*.log 2>&1; status=$$?; \
	cat build/signoff/level_$*.log; \
	echo $$status > build/signoff/level_$*.status

signoff: $(SIGNOFF_LEVELS)
	@failed=0; \
	for level in $(LEVELS); do \
	  test "$$(cat build/signoff/level_$$level.status 2>/dev/null)" = 0 || { failed=$$((failed + 1)); echo "signoff: level $$level FAILED"; }; \
	done; \
	$(MAKE) --no-print-directory check-ssu-frozen || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-ssu512-frozen || failed=$$((failed + 1)); \
	echo "signoff: $$failed steps failed"; \
	test $$failed -eq 0

# IR-DROP FEED POINTS
# Written from the routed DEF into the level's sign-off configuration.
.PHONY: power-sources

power-sources: $(BUILD)/final/ssu.def
	python3 flow/power_sources.py $(BUILD)/final/ssu.def signoff/$(LEVEL).power.toml $(POWER_STRAPS)

# RELEASED LAYOUTS UNCHANGED
# The final DEF of ssu must equal release 2.1's and that of ssu512 release 3.0's,
# so that nothing made for a later level moves a block whose views were handed off.
FROZEN_DEF := tests/frozen/ssu_release_2_1.sha256
FROZEN_DEF_512 := tests/frozen/ssu512_release_3_0.sha256

.PHONY: check-ssu-frozen check-ssu-frozen-bad check-ssu512-frozen check-ssu512-frozen-bad

check-ssu-frozen:
	tests/frozen/check_frozen.sh $(FROZEN_DEF) build/ssu/final/ssu.def

check-ssu-frozen-bad:
	tests/frozen/check_frozen_bad.sh $(FROZEN_DEF) build/ssu/final/ssu.def build/ssu/checks/frozen_bad

check-ssu512-frozen:
	tests/frozen/check_frozen.sh $(FROZEN_DEF_512) build/ssu512/final/ssu.def

check-ssu512-frozen-bad:
	tests/frozen/check_frozen_bad.sh $(FROZEN_DEF_512) build/ssu512/final/ssu.def build/ssu512/checks/frozen_bad

# SAME NETLIST AS ssu
# A level built from ssu's RTL without a define must synthesize to ssu's netlist of
# release 2.1, byte for byte.
FROZEN_NETLIST := tests/frozen/ssu_netlist_release_2_1.sha256

.PHONY: check-netlist-same check-netlist-same-bad

check-netlist-same: $(BUILD)/synth/ssu.synth.v
	tests/frozen/check_frozen.sh $(FROZEN_NETLIST) $(BUILD)/synth/ssu.synth.v

check-netlist-same-bad: $(BUILD)/synth/ssu.synth.v
	tests/frozen/check_frozen_bad.sh $(FROZEN_NETLIST) $(BUILD)/synth/ssu.synth.v $(BUILD)/checks/netlist_bad

# CONTINUOUS INTEGRATION
# For each level: the function checks, the flow through placement with its own
# checks, early sign-off of the placed layout and equivalence of its netlist with
# the RTL.
ci:
	@mkdir -p build; passed=0; failed=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level ci-level > build/ci_$$level.log 2>&1; status=$$?; \
	  cat build/ci_$$level.log; \
	  passed=$$((passed + $$(grep -c '^ci: .* passed$$' build/ci_$$level.log))); \
	  failed=$$((failed + $$(grep -c '^ci: .* FAILED$$' build/ci_$$level.log))); \
	  test $$status -eq 0 || grep -q '^ci: .* FAILED$$' build/ci_$$level.log || failed=$$((failed + 1)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-level:
	@failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $(LEVEL) $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "ci: $(LEVEL) $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $(LEVEL) $$step FAILED"; fi; \
	done; \
	test $$failed -eq 0
include tests/clock_tree/clock_tree.mk
include tests/clock_tree/duty_table.mk
