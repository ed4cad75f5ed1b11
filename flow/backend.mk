.PHONY: cts route final gds handoff

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final/ssu.def
gds: $(BUILD)/final/ssu.gds
handoff: $(BUILD)/views/ssu_fast.lib

# CONTENT STAMPS
# Each stage starts from the database that the stage before it saved.
INPUTS_cts = $(BUILD)/placed.odb $(SDC) $(FLOW_COMMON) flow/cts.tcl
INPUTS_route = $(BUILD)/cts.odb $(SDC) $(FLOW_COMMON) flow/route.tcl
INPUTS_final = $(BUILD)/route.odb $(SDC) $(FLOW_COMMON) flow/finish.tcl
INPUTS_gds = $(BUILD)/final/ssu.def flow/gds.py
INPUTS_handoff = $(BUILD)/final.odb $(BUILD)/final/ssu.v $(SDC) flow/settings.tcl flow/checks.tcl flow/views.tcl

$(BUILD)/stamps/cts.hash: $(BUILD)/placed.def
$(BUILD)/stamps/route.hash: $(BUILD)/cts.odb
$(BUILD)/stamps/final.hash: $(BUILD)/route.odb
$(BUILD)/stamps/gds.hash: $(BUILD)/final/ssu.def
$(BUILD)/stamps/handoff.hash: $(BUILD)/final/ssu.def

# CLOCK TREE, HOLD
$(BUILD)/cts.odb: $(BUILD)/stamps/cts.hash
	$(LAYOUT_RUN) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || (tail -20 $(BUILD)/cts.log; exit 1)

# GLOBAL AND DETAILED ROUTE
$(BUILD)/route.odb: $(BUILD)/stamps/route.hash
	$(LAYOUT_RUN) flow/route.tcl > $(BUILD)/route.log 2>&1 || (tail -20 $(BUILD)/route.log; exit 1)

# FILL AND FINAL DATABASE
$(BUILD)/final/ssu.def: $(BUILD)/stamps/final.hash
	$(LAYOUT_RUN) flow/finish.tcl > $(BUILD)/final.log 2>&1 || (tail -20 $(BUILD)/final.log; exit 1)

# GDS
$(BUILD)/final/ssu.gds: $(BUILD)/stamps/gds.hash
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final/ssu.def $@ > $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; exit 1)

# HAND-OFF VIEWS
# Constraints first, since the corners' timing views are made from them.
$(BUILD)/views/ssu_fast.lib: $(BUILD)/stamps/handoff.hash
	for view in constraints slow typ fast; do \
	    SSU_VIEW=$$view $(LAYOUT_RUN) flow/views.tcl > $(BUILD)/views_$$view.log 2>&1 || { tail -20 $(BUILD)/views_$$view.log; exit 1; }; \
	done
