# CLOCK GATES
# The bench runs on the RTL with monitors bound into ssu and its units, which the
# sign-off's bench may not hold: the engine gates against their open window, every
# other gate against the loads of its registers. The workload run's closed-gate shares
# of the engines go to the analyses.
# The bench runs are those of the design description that the level's sign-off names.
GATES_DESIGN = $(shell sed -n 's/^design = "\(.*\)"$$/\1/p' $(firstword $(SIGNOFF_CONFIGS)))

.PHONY: check-gates check-gates-bad

check-gates:
	tests/gates/gates.sh rtl $(CHECKS_BUILD)/gates $(BUILD)/analyses/gate_shares.txt . $(GATES_DESIGN)

check-gates-bad:
	tests/gates/gates_bad.sh rtl $(CHECKS_BUILD)/gates_bad
