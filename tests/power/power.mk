# LOAD-ENABLE DUTY
# The workload run on the RTL with a monitor on every core register group that
# has a load enable. The table goes to build/power/enable_duty.txt.
.PHONY: enable-duty enable-duty-bad

enable-duty:
	tests/power/enable_duty.sh rtl build/power/enable_duty build/power/enable_duty.txt

enable-duty-bad:
	tests/power/enable_duty_bad.sh build/power/enable_duty_bad

# POWER OF A STAGE
# The workload run on the netlist of a saved stage, and the power with its activity:
# POWER_STAGE=cts with placement wires, or final with the hand-off's typical SPEF.
POWER_STAGE ?= cts
STAGE_POWER_DIR := $(BUILD)/power_$(POWER_STAGE)
STAGE_POWER_SPEF := $(if $(filter final,$(POWER_STAGE)),$(BUILD)/handoff/ssu_typ.spef)

.PHONY: stage-power

stage-power: $(BUILD)/$(POWER_STAGE).odb $(STAGE_POWER_SPEF)
	@mkdir -p $(STAGE_POWER_DIR)
	STAGE_POWER_ODB=$< STAGE_POWER_DIR=$(STAGE_POWER_DIR) $(LAYOUT_RUN) tests/power/stage_netlist.tcl \
	    > $(STAGE_POWER_DIR)/netlist.log 2>&1 || (tail -5 $(STAGE_POWER_DIR)/netlist.log; exit 1)
	tests/power/stage_workload.sh $(STAGE_POWER_DIR)
	STAGE_POWER_ODB=$< STAGE_POWER_DIR=$(STAGE_POWER_DIR) $(if $(STAGE_POWER_SPEF),STAGE_POWER_SPEF=$(STAGE_POWER_SPEF)) \
	    $(LAYOUT_RUN) tests/power/stage_power.tcl > $(STAGE_POWER_DIR)/power.log 2>&1 \
	    || (tail -5 $(STAGE_POWER_DIR)/power.log; exit 1)
	@grep -E "^Annotated [1-9][0-9]* pin activities" $(STAGE_POWER_DIR)/power.log \
	    || (echo "stage power: FAIL, no activity annotated"; exit 1)
	@grep "^stage power:" $(STAGE_POWER_DIR)/power.log
