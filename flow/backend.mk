.PHONY: cts route eco final gds

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final/ssu.def
gds: $(BUILD)/final/ssu.gds

# CONTENT STAMPS
# Each stage starts from the database that the stage before it saved.
INPUTS_cts = $(BUILD)/placed.odb $(SDC) $(FLOW_COMMON) flow/cts.tcl flow/spare_clocks.tcl flow/clock_duty.tcl flow/clock_latency.tcl flow/read_clock.tcl
INPUTS_route = $(BUILD)/cts.odb $(SDC) $(FLOW_COMMON) flow/route.tcl flow/route_layers.tcl flow/timing.tcl flow/band_count.tcl
INPUTS_eco = $(BUILD)/route.odb $(SDC) $(FLOW_COMMON) flow/eco.tcl flow/timing.tcl
INPUTS_final = $(BUILD)/eco.odb $(SDC) $(FLOW_COMMON) flow/finish.tcl
INPUTS_gds = $(BUILD)/final/ssu.def flow/gds.py

$(BUILD)/stamps/cts.hash: $(BUILD)/placed.def
$(BUILD)/stamps/route.hash: $(BUILD)/cts.odb
$(BUILD)/stamps/eco.hash: $(BUILD)/route.odb
$(BUILD)/stamps/final.hash: $(BUILD)/eco.odb
$(BUILD)/stamps/gds.hash: $(BUILD)/final/ssu.def

# CLOCK TREE, HOLD
$(BUILD)/cts.odb: $(BUILD)/stamps/cts.hash
	$(LAYOUT_RUN) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || (tail -20 $(BUILD)/cts.log; exit 1)

# GLOBAL AND DETAILED ROUTE
$(BUILD)/route.odb: $(BUILD)/stamps/route.hash
	$(LAYOUT_RUN) flow/route.tcl > $(BUILD)/route.log 2>&1 || (tail -20 $(BUILD)/route.log; exit 1)

# ECO
# Repairs what the extracted wires still show in any mode and corner, on the routed database.
$(BUILD)/eco.odb: $(BUILD)/stamps/eco.hash
	$(LAYOUT_RUN) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || (tail -20 $(BUILD)/eco.log; exit 1)

# FILL AND FINAL DATABASE
$(BUILD)/final/ssu.def: $(BUILD)/stamps/final.hash
	$(LAYOUT_RUN) flow/finish.tcl > $(BUILD)/final.log 2>&1 || (tail -20 $(BUILD)/final.log; exit 1)

# GDS
$(BUILD)/final/ssu.gds: $(BUILD)/stamps/gds.hash
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final/ssu.def $@ > $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; exit 1)

# FRM_READY PATHS AT PLACEMENT
.PHONY: frm-ready-path

frm-ready-path: $(BUILD)/placed.def flow/frm_ready_path.tcl
	$(LAYOUT_RUN) flow/frm_ready_path.tcl > $(BUILD)/frm_ready_path.log 2>&1 || (tail -20 $(BUILD)/frm_ready_path.log; exit 1)
	grep "frm_ready path:" $(BUILD)/frm_ready_path.log
	cat $(BUILD)/reports/placed_frm_ready_ends.rpt

# TREE TRIALS
# The clock tree stage on one placement with other cells and passes, each in a
# folder of its own, with the spread of the high phase and the skew of each.
TRIALS_BUILD := $(BUILD)/trials

.PHONY: tree-trials

tree-trials: $(BUILD)/placed.def
	@mkdir -p $(TRIALS_BUILD)
	@printf '%s\n' $(TREE_TRIALS) | xargs -P 3 -I {} sh -c 'mkdir -p $(TRIALS_BUILD)/{} && \
	    cp $(BUILD)/placed.odb $(TRIALS_BUILD)/{}/ && \
	    SSU_BUILD=$(TRIALS_BUILD)/{} SSU_TREE_TRIAL={} $(LAYOUT_RUN) flow/tree_trial.tcl \
	    > $(TRIALS_BUILD)/{}/cts.log 2>&1; echo "trial {}: exit $$?"'
	@for trial in $(TREE_TRIALS); do \
	  echo "== $$trial"; \
	  grep -E 'clock duty: (built|final) all|clock latency: [0-9]+ buffers|clock latency: (built|passes|final) |cts: the core clock pins spread|CTS-0912|read clock: .*(lead|skew)' \
	    $(TRIALS_BUILD)/$$trial/cts.log || echo "trial $$trial: no figures"; \
	done
