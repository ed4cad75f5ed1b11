# EQUIVALENCE
.PHONY: equiv equiv_bad

equiv: build/ssu/placed.def
	LAYOUT_RUN="$(LAYOUT_RUN)" SYNTHESIS="$(SYNTHESIS)" NUM_ENGINES="$(NUM_ENGINES)" tools/equiv.sh

equiv_bad: build/ssu/placed.def
	LAYOUT_RUN="$(LAYOUT_RUN)" SYNTHESIS="$(SYNTHESIS)" NUM_ENGINES="$(NUM_ENGINES)" tools/equiv_bad.sh
