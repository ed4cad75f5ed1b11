# EQUIVALENCE
.PHONY: equiv equiv_bad

equiv: build/ssu/placed.def
	LAYOUT_RUN="$(LAYOUT_RUN)" SYNTHESIS="$(SYNTHESIS)" tools/equiv.sh

equiv_bad: build/ssu/placed.def
	LAYOUT_RUN="$(LAYOUT_RUN)" SYNTHESIS="$(SYNTHESIS)" tools/equiv_bad.sh
