.PHONY: picture-units

# CELLS BY UNIT
# The placed layout is drawn unless UNITS_DEF names another one, such as a
# routed layout.
UNITS_DEF ?= $(BUILD)/placed.def

picture-units: $(UNITS_DEF) flow/picture_units.py
	@mkdir -p $(BUILD)
	$(PYTHON_EXE) flow/picture_units.py $(UNITS_DEF) $(BUILD)/units.png
