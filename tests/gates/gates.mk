# ENGINE CLOCK GATES
# The bench runs on the RTL with a monitor bound into ssu, which the sign-off's
# bench may not hold. The workload run's closed-gate shares go to the analyses.
.PHONY: check-gates check-gates-bad

check-gates:
	tests/gates/gates.sh rtl build/checks/gates $(BUILD)/analyses/gate_shares.txt

check-gates-bad:
	tests/gates/gates_bad.sh rtl build/checks/gates_bad
