# LOAD-ENABLE DUTY
# The workload run on the RTL with a monitor on every core register group that
# has a load enable. The table goes to build/power/enable_duty.txt.
.PHONY: enable-duty enable-duty-bad

enable-duty:
	tests/power/enable_duty.sh rtl build/power/enable_duty build/power/enable_duty.txt

enable-duty-bad:
	tests/power/enable_duty_bad.sh build/power/enable_duty_bad
