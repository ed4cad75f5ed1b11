# REVISION B: OWN CHECKS ON ITS LAYOUT
# The release's own checks, run on the revision's final DEF, netlist and chain file.
# None of these targets names a layout file as a prerequisite, so none of them can
# start a layout stage of the release or the revision. A missing input fails the check.
CONE_LOCK ?= build/cone_lock
CONE_LOCK_SOURCE ?= $(CONE_LOCK)/source
CONE_LOCK_DEF := $(CONE_LOCK)/final/ssu.def
CONE_LOCK_NETLIST := $(CONE_LOCK)/final/ssu.v
CONE_LOCK_SYNTH_NETLIST := $(CONE_LOCK)/synth/ssu.synth.v
CONE_LOCK_CHAINS := $(CONE_LOCK)/scan_chains.txt
CONE_LOCK_REPORT := $(CONE_LOCK)/reports/cone_lock.rpt
CONE_LOCK_SPEF_DIR ?= $(CONE_LOCK)/handoff
CONE_LOCK_CHECKS := $(CONE_LOCK)/checks
CONE_LOCK_ANALYSES := $(CONE_LOCK)/analyses
CONE_LOCK_LABEL ?= ssu_cone_lock

# The lock flop is the spare that the change put on a chain, as its report names it.
CONE_LOCK_FLOP_QUERY = awk '$$1 == "cell" && $$2 == "lock_flop" { print $$3 }' $(CONE_LOCK_REPORT)
CONE_LOCK_NET_QUERY = awk -v pin="$$lock/Q" '$$1 == "pin" && $$2 == pin { print $$3 }' $(CONE_LOCK_REPORT)

.PHONY: cone-lock-check-req8-routed cone-lock-check-clock-tree cone-lock-check-scan cone-lock-check-xstate \
    cone-lock-check-floorplan cone-lock-check-floorplan-bad cone-lock-check-sram-inputs cone-lock-check-gates \
    cone-lock-scan-figures cone-lock-own-checks

# REQUIREMENT 8 ON THE ROUTED LAYOUT
# A SPEF of release 1.0 would also annotate the revision's netlist, with a few nets
# left bare, so each file must name the lock flop's output net before it is used.
cone-lock-check-req8-routed:
	lock=$$($(CONE_LOCK_FLOP_QUERY)); net=$$($(CONE_LOCK_NET_QUERY)); \
	test -n "$$lock" && test -n "$$net" || { echo "rate switch: FAIL, no lock flop in $(CONE_LOCK_REPORT)"; exit 1; }; \
	spef_net=$$(printf '%s' "$$net" | sed 's/[].[]/\\&/g'); \
	test -n "$$spef_net" || { echo "rate switch: FAIL, no SPEF name for $$net"; exit 1; }; \
	for corner in slow fast; do \
	  spef=$(CONE_LOCK_SPEF_DIR)/ssu_$$corner.spef; \
	  test -s $$spef || { echo "rate switch: FAIL, missing parasitics $$spef"; exit 1; }; \
	  grep -qF "$$spef_net" $$spef || { echo "rate switch: FAIL, $$spef has no net $$net, so it is not the revision's"; exit 1; }; \
	done
	tests/clock/rate_switch.sh $(CONE_LOCK_NETLIST) $(CONE_LOCK_CHECKS)/rate_switch_slow $(CONE_LOCK_SPEF_DIR)/ssu_slow.spef slow
	tests/clock/rate_switch.sh $(CONE_LOCK_NETLIST) $(CONE_LOCK_CHECKS)/rate_switch_fast $(CONE_LOCK_SPEF_DIR)/ssu_fast.spef fast

# CLOCK TREE FIGURES
# With auto, the revision's own SPEF files are used once they are newer than its DEF.
# Before that the routed DEF is extracted, but the extracted wires do not reach the
# timer, so every tree net is reported bare and the check fails until the SPEF exists.
CONE_LOCK_CLOCK_PARASITICS ?= auto

cone-lock-check-clock-tree:
	CLOCK_FIGURES_SPEF_DIR=$(CONE_LOCK_SPEF_DIR) \
	    tests/clock_tree/clock_figures.sh $(CONE_LOCK_DEF) $(CONE_LOCK)/clock_figures $(CONE_LOCK_CLOCK_PARASITICS)

# SCAN FLUSH
cone-lock-check-scan:
	tests/scan/scan_flush.sh $(CONE_LOCK_NETLIST) $(CONE_LOCK_CHAINS) $(CONE_LOCK_CHECKS)/scan_flush

# FOUR-STATE CHECK
# On the synthesized netlist of the patched RTL, as the release runs it, and on the
# final netlist. Both run, and the target fails if either fails. The final netlist is
# simulated without delays, so its clock tree buffers add delta cycles only.
cone-lock-check-xstate:
	status=0; \
	tests/xstate/xstate.sh $(CONE_LOCK_SYNTH_NETLIST) $(CONE_LOCK_CHECKS)/xstate_synth || status=1; \
	tests/xstate/xstate.sh $(CONE_LOCK_NETLIST) $(CONE_LOCK_CHECKS)/xstate_final || status=1; \
	exit $$status

# FLOORPLAN AND SCAN RULES
# The change left the floorplan and the placement of every cell as they were, so the
# floorplan and region items read release 1.0's exported DEFs. The placement and scan items read the revision's final DEF, the only
# one in which the lock flop is stitched into its chain.
CONE_LOCK_FLOORPLAN := $(CONE_LOCK_CHECKS)/floorplan
CONE_LOCK_BASE_DEFS := --floorplan-def build/floorplan_check/floorplan.def \
    --regions-def build/floorplan_check/global_place.def

# The DEF copies are those of the release's own floorplan check, exported here
# where they are missing.
cone-lock-check-floorplan: $(filter %.def,$(CONE_LOCK_BASE_DEFS))
	lock=$$($(CONE_LOCK_FLOP_QUERY)); test -n "$$lock" || { echo "floorplan: FAIL, no lock flop in $(CONE_LOCK_REPORT)"; exit 1; }; \
	for file in $(CONE_LOCK_DEF) $(filter %.def,$(CONE_LOCK_BASE_DEFS)); do \
	  test -s $$file || { echo "floorplan: FAIL, missing $$file"; exit 1; }; \
	done; \
	mkdir -p $(CONE_LOCK_FLOORPLAN); \
	python3 tests/floorplan/check_floorplan.py --def $(CONE_LOCK_DEF) $(CONE_LOCK_BASE_DEFS) \
	    --chains $(CONE_LOCK_CHAINS) --scan-spare $$lock > $(CONE_LOCK_FLOORPLAN)/check_floorplan.rpt; \
	status=$$?; cat $(CONE_LOCK_FLOORPLAN)/check_floorplan.rpt; exit $$status

# The check must fail on the revision's DEF with release 1.0's chain file, and with
# the revision's chain file when the lock flop is not named. Each case must fail on
# exactly the scan items listed, and the layout edits of the release's bad case must
# still be caught with the lock flop named.
CONE_LOCK_BAD_RELEASE_CHAINS := scan-master scan-membership scan-ports
CONE_LOCK_BAD_UNNAMED := scan-membership scan-ports scan-trees

cone-lock-check-floorplan-bad: $(filter %.def,$(CONE_LOCK_BASE_DEFS))
	lock=$$($(CONE_LOCK_FLOP_QUERY)); test -n "$$lock" || { echo "floorplan bad: FAIL, no lock flop in $(CONE_LOCK_REPORT)"; exit 1; }; \
	mkdir -p $(CONE_LOCK_FLOORPLAN)/bad; \
	failed=0; \
	for case in release_chains unnamed; do \
	  if [ $$case = release_chains ]; then \
	    chains=build/ssu/scan_chains.txt; option="--scan-spare $$lock"; expected="$(CONE_LOCK_BAD_RELEASE_CHAINS)"; \
	  else \
	    chains=$(CONE_LOCK_CHAINS); option=""; expected="$(CONE_LOCK_BAD_UNNAMED)"; \
	  fi; \
	  report=$(CONE_LOCK_FLOORPLAN)/bad/$$case.rpt; \
	  python3 tests/floorplan/check_floorplan.py --def $(CONE_LOCK_DEF) $(CONE_LOCK_BASE_DEFS) \
	      --chains $$chains $$option > $$report 2>&1; \
	  status=$$?; \
	  found=$$(grep '^FAILED ' $$report | awk '{ print $$3 }' | sort | tr '\n' ' '); \
	  grep -A1 -E '^ *[0-9]+ FAIL ' $$report; \
	  if [ $$status -eq 1 ] && [ "$$found" = "$$expected " ]; then \
	    echo "floorplan bad, $$case: failed as expected on $$found"; \
	  else \
	    echo "floorplan bad, $$case: FAIL, exit $$status with failures '$$found', expected '$$expected'"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	tests/floorplan/check_floorplan_bad.sh $(CONE_LOCK_DEF) $(filter %.def,$(CONE_LOCK_BASE_DEFS)) \
	    $(CONE_LOCK_CHAINS) $(CONE_LOCK_FLOORPLAN)/bad/layout --scan-spare $$lock || failed=$$((failed + 1)); \
	echo "floorplan bad: $$failed cases not as expected"; \
	test $$failed -eq 0

# MACRO INPUT REGISTERS
cone-lock-check-sram-inputs:
	python3 tests/sram_inputs/check_sram_inputs.py $(CONE_LOCK_NETLIST)

# ENGINE CLOCK GATES
# The patched RTL with the revision's own bench and design.json from its source copy.
cone-lock-check-gates:
	tests/gates/gates.sh $(CONE_LOCK_SOURCE)/rtl $(CONE_LOCK_CHECKS)/gates $(CONE_LOCK_ANALYSES)/gate_shares.txt \
	    $(CONE_LOCK_SOURCE)

# SCAN FIGURES
# The traced chains are then compared with release 1.0's: the chain that holds the
# lock flop must be exactly one flop longer and every other chain as long as before.
cone-lock-scan-figures:
	python3 -B flow/scan_figures.py $(CONE_LOCK_NETLIST) $(CONE_LOCK_CHAINS) \
	    $(CONE_LOCK_ANALYSES)/scan_figures.txt "$(CONE_LOCK_LABEL)"
	lock=$$($(CONE_LOCK_FLOP_QUERY)); test -n "$$lock" || { echo "scan figures: FAIL, no lock flop in $(CONE_LOCK_REPORT)"; exit 1; }; \
	awk -v lock="$$lock" ' \
	    FNR == 1 { file++ } \
	    /^chain / { chain = $$2; flops[file, chain] = $$3; chains[chain] = 1; next } \
	    file == 2 && $$0 == lock { home = chain } \
	    END { \
	        for (chain in chains) { \
	            grown = flops[2, chain] - flops[1, chain]; \
	            if (grown != (chain == home ? 1 : 0)) { print "scan figures: FAIL, chain " chain " grew by " grown; wrong++ } \
	        } \
	        if (home == "") { print "scan figures: FAIL, " lock " is on no traced chain"; exit 1 } \
	        if (wrong) exit 1; \
	        print "scan figures: chain " home " holds " lock " and is one flop longer than in release 1.0, the others are unchanged" \
	    }' build/ssu/scan_chains.txt $(CONE_LOCK_ANALYSES)/scan_figures_traced_chains.txt

# ALL OWN CHECKS
# Every check runs, and the target fails if any did.
CONE_LOCK_OWN_CHECKS := cone-lock-check-floorplan cone-lock-check-floorplan-bad cone-lock-check-sram-inputs \
    cone-lock-scan-figures cone-lock-check-scan cone-lock-check-xstate cone-lock-check-clock-tree \
    cone-lock-check-gates cone-lock-check-req8-routed cone-lock-check-antenna-strict

cone-lock-own-checks:
	@failed=0; \
	for check in $(CONE_LOCK_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "cone lock checks: $$check FAILED"; }; \
	done; \
	echo "cone lock checks: $$failed of $(words $(CONE_LOCK_OWN_CHECKS)) failed"; \
	test $$failed -eq 0
