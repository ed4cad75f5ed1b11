# EQUIVALENCE
.PHONY: equiv equiv_bad

equiv: $(BUILD)/placed.def
	LAYOUT_RUN="$(LAYOUT_RUN)" SYNTHESIS="$(SYNTHESIS)" tools/equiv.sh

equiv_bad: $(BUILD)/placed.def
	LAYOUT_RUN="$(LAYOUT_RUN)" SYNTHESIS="$(SYNTHESIS)" tools/equiv_bad.sh
