# NETLIST CHECKS
# These read the synthesized netlist as it stands and never start synthesis.
CHECKS_NETLIST ?= $(BUILD)/synth/ssu.synth.v
CHECKS_BUILD := $(BUILD)/checks
REQ8_BUILD ?= $(CHECKS_BUILD)

.PHONY: check-req8 check-req8-bad check-xstate check-xstate-bad

check-req8:
	tests/clock/rate_switch.sh $(CHECKS_NETLIST) $(REQ8_BUILD)/rate_switch

check-req8-bad:
	tests/clock/rate_switch_bad.sh $(CHECKS_NETLIST) $(REQ8_BUILD)/rate_switch_bad

check-xstate:
	tests/xstate/xstate.sh $(CHECKS_NETLIST) $(CHECKS_BUILD)/xstate

check-xstate-bad:
	tests/xstate/xstate_bad.sh $(CHECKS_NETLIST) $(CHECKS_BUILD)/xstate_bad

# SCAN FLUSH
# Runs on the netlist written with the chains stitched.
SCAN_NETLIST ?= $(BUILD)/equiv/ssu.placed.v

.PHONY: check-scan check-scan-bad

check-scan:
	tests/scan/scan_flush.sh $(SCAN_NETLIST) $(BUILD)/scan_chains.txt $(CHECKS_BUILD)/scan_flush

check-scan-bad:
	tests/scan/scan_flush_bad.sh $(SCAN_NETLIST) $(BUILD)/scan_chains.txt $(CHECKS_BUILD)/scan_flush_bad

# SCAN OUTPUTS OF THE RTL
# The RTL ties scan_out low until the chains are stitched. A four-state run of the RTL,
# with the files and defines of the level's design description (GATES_DESIGN, in
# tests/gates/gates.mk), must read 8'h00 on scan_out through the resets, functional
# operation, scan shift and scan capture. Synthesis ties an output that the RTL leaves
# undriven low, so the netlists and the layout are the same without the RTL's tie, and
# only a run of the RTL can show it missing.
.PHONY: check-scan-ports check-scan-ports-bad

check-scan-ports:
	tests/scan/scan_ports.sh rtl $(CHECKS_BUILD)/scan_ports $(GATES_DESIGN)

check-scan-ports-bad:
	tests/scan/scan_ports_bad.sh rtl $(CHECKS_BUILD)/scan_ports_bad $(GATES_DESIGN)

# MACRO INPUT REGISTERS
# No register in front of a macro's address, data or enable pins may have a
# live asynchronous reset.
.PHONY: check-sram-inputs check-sram-inputs-bad

check-sram-inputs:
	python3 tests/sram_inputs/check_sram_inputs.py $(SCAN_NETLIST)

check-sram-inputs-bad:
	tests/sram_inputs/check_sram_inputs_bad.sh $(SCAN_NETLIST) $(CHECKS_BUILD)/sram_inputs_bad

# REQUIREMENT 8 ON THE ROUTED LAYOUT
# The same switches on the final netlist, with the built trees and extracted
# wires, at the slow and the fast corner. Both corners run even where the first fails.
ROUTED_NETLIST ?= $(BUILD)/final/ssu.v
ROUTED_PARASITICS ?= $(BUILD)/handoff

.PHONY: check-req8-routed

check-req8-routed:
	@failed=0; \
	for corner in slow fast; do \
	  echo "check-req8-routed: $$corner corner"; \
	  tests/clock/rate_switch.sh $(ROUTED_NETLIST) $(REQ8_BUILD)/rate_switch_$$corner \
	    $(ROUTED_PARASITICS)/ssu_$$corner.spef $$corner || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0
