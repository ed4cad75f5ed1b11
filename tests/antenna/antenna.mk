# STRICT ANTENNA CHECK
# The kit's antenna deck lets a gate off when a diffusion sits anywhere on its
# net; the strict copy counts a diffusion only where it is joined through the
# layer being etched and those below it. Each run reads a final GDS as it stands
# and never starts a layout stage.
.PHONY: check-antenna-strict check-antenna-strict-bad

check-antenna-strict:
	KLAYOUT=klayout tests/antenna/antenna_strict.sh $(BUILD)/final/ssu.gds ssu \
	    $(CHECKS_BUILD)/antenna_strict $(LEVEL)

check-antenna-strict-bad:
	PYTHON_EXE="$(PYTHON_EXE)" tests/antenna/antenna_bad.sh $(CHECKS_BUILD)/antenna_strict_bad
