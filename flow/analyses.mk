# ANALYSES
# Pictures and figures for the chip top, read from a finished sign-off folder and
# the final netlist. These targets never start a layout stage or a sign-off run.
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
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

# POWER BY UNIT AND KIND
# Only commit 4c214f1 builds release 1.1's layout, so its two power runs are made once in
# a checkout of that commit and copied here with power-baseline, which refuses any other
# layout. power-release-1-1-record reduces them to runs/power_release_1_1.csv, which is
# committed, and the comparison reads release 1.1 from there. Revision C's runs are the
# sign-off folders of ssu and ssu_idle.
POWER := build/power
RELEASE_1_1 := $(POWER)/release_1_1
RELEASE_1_1_DEF := 227ef2b641cc8a718f4ba33851bc5d7522cb2cbed71fdbb2bfbeba1ae9159301
RELEASE_1_1_RECORD := runs/power_release_1_1.csv
POWER_AFTER ?= build/signoff/ssu
POWER_AFTER_IDLE ?= build/signoff/ssu_idle

.PHONY: power-baseline power-release-1-1-record power-release-1-1 power-compare power-compare-bad

power-baseline:
	@test -n "$(BASELINE_WORKLOAD)" -a -n "$(BASELINE_IDLE)" \
	    || (echo "power baseline: FAIL, give BASELINE_WORKLOAD and BASELINE_IDLE, release 1.1's sign-off folders"; exit 1)
	for window in workload idle; do \
	  source=$$(test $$window = workload && echo "$(BASELINE_WORKLOAD)" || echo "$(BASELINE_IDLE)"); \
	  grep -q '\.def": "$(RELEASE_1_1_DEF)"' $$source/report.json \
	      || { echo "power baseline: FAIL, $$source was not run on release 1.1's layout"; exit 1; }; \
	  rm -rf $(RELEASE_1_1)/$$window; \
	  mkdir -p $(RELEASE_1_1)/$$window/power $(RELEASE_1_1)/$$window/layout; \
	  cp $$source/report.json $(RELEASE_1_1)/$$window/ || exit 1; \
	  cp $$source/power/instances.tsv $(RELEASE_1_1)/$$window/power/ || exit 1; \
	  cp $$source/layout/final.v $(RELEASE_1_1)/$$window/layout/ || exit 1; \
	done

power-release-1-1-record:
	for window in workload idle; do \
	  grep -q '\.def": "$(RELEASE_1_1_DEF)"' $(RELEASE_1_1)/$$window/report.json \
	      || { echo "power record: FAIL, $(RELEASE_1_1)/$$window was not run on release 1.1's layout"; exit 1; }; \
	done
	python3 -B flow/power_compare.py --record $(RELEASE_1_1_RECORD) "commit 4c214f1" \
	    "release 1.1" workload $(RELEASE_1_1)/workload "release 1.1" idle $(RELEASE_1_1)/idle

power-release-1-1:
	python3 -B flow/power_compare.py $(POWER)/release_1_1.txt \
	    "release 1.1" workload $(RELEASE_1_1_RECORD) "release 1.1" idle $(RELEASE_1_1_RECORD)

power-compare:
	python3 -B flow/power_compare.py $(POWER)/power_compare.txt \
	    "release 1.1" workload $(RELEASE_1_1_RECORD) "revision C" workload $(POWER_AFTER) \
	    "release 1.1" idle $(RELEASE_1_1_RECORD) "revision C" idle $(POWER_AFTER_IDLE)

# The comparison once on broken copies of the record and of revision C's runs, where it
# must fail.
power-compare-bad:
	flow/power_compare_bad.sh $(RELEASE_1_1_RECORD) $(POWER_AFTER) $(POWER_AFTER_IDLE) $(POWER)/bad
