# SYNTHESIS
SYNTHESIS := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS_RUN = $(SYNTHESIS) $(SYNTHESIS_SCRIPT)
# the closing line of a run: cells, area and slack
SYNTHESIS_SUMMARY = grep "FLOW-040"

# PLACE AND ROUTE
LAYOUT := laypnr
LAYOUT_RUN = $(LAYOUT) -exit

# LAYOUT VIEWS (GDS merge)
PYTHON_EXE ?= /opt/eda/bin/python
