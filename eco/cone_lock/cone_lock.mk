# REVISION B: CONE-TABLE LOCK
# The release's sources are copied under the revision's build folder and patched
# there, so that the release itself never changes.
CONE_LOCK := build/cone_lock
CONE_LOCK_SOURCE := $(CONE_LOCK)/source
CONE_LOCK_PATCHES := eco/cone_lock/rtl.patch eco/cone_lock/model.patch eco/cone_lock/testbench.patch \
    eco/cone_lock/interface.patch
CONE_LOCK_CONFIG := signoff/ssu_cone_lock.toml

.PHONY: cone-lock-source cone-lock-function

cone-lock-source: $(CONE_LOCK)/design.json

$(CONE_LOCK)/design.json: $(CONE_LOCK_PATCHES) eco/cone_lock/design_json.py $(RTL) $(SDC) design.json \
    $(wildcard model/* tb/* doc/*)
	rm -rf $(CONE_LOCK_SOURCE)
	mkdir -p $(CONE_LOCK_SOURCE)
	cp -r rtl model tb doc constraints design.json $(CONE_LOCK_SOURCE)/
	for patch in $(CONE_LOCK_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(CONE_LOCK_SOURCE) < $$patch || exit 1; \
	done
	python3 eco/cone_lock/design_json.py $(CONE_LOCK_SOURCE)/design.json $(CONE_LOCK_SOURCE) $@

cone-lock-function: $(CONE_LOCK)/design.json
	signoff run $(CONE_LOCK_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/cone_lock_function

# SYNTHESIS OF THE PATCHED RTL
# Synthesis runs inside the source copy, whose rtl/ and constraints/ it reads. Its
# netlist is what the revision's layout is proved against.
CONE_LOCK_SYNTH := $(CONE_LOCK)/synth/ssu.synth.v

.PHONY: cone-lock-synth cone-lock-eco cone-lock-gds

cone-lock-synth: $(CONE_LOCK_SYNTH)

$(CONE_LOCK)/stamps/%.hash: FORCE
	@mkdir -p $(dir $@)
	@(sha256sum $(INPUTS_$*); echo '$(SETTINGS_$*)') | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $* changed"; fi

INPUTS_cone_lock_synth = $(CONE_LOCK)/design.json $(CONE_LOCK_SOURCE)/rtl/*.sv $(SDC) tools/synth.tcl tools/tools.mk
$(CONE_LOCK)/stamps/cone_lock_synth.hash: $(CONE_LOCK)/design.json

$(CONE_LOCK_SYNTH): $(CONE_LOCK)/stamps/cone_lock_synth.hash
	@mkdir -p $(CONE_LOCK)/synth
	cd $(CONE_LOCK_SOURCE) && $(SYNTHESIS) $(abspath $(SYNTHESIS_SCRIPT)) $(abspath $(CONE_LOCK)/synth) \
	    > $(abspath $(CONE_LOCK)/synth/synth.log) 2>&1 || (tail -20 $(CONE_LOCK)/synth/synth.log; exit 1)
	$(SYNTHESIS_SUMMARY) $(CONE_LOCK)/synth/synth.log

# METAL-ONLY CHANGE
# The cut point is traced in release 1.0's final netlist; the script then works on
# release 1.0's final database, which it checks by the hash of its DEF.
INPUTS_cone_lock_eco = build/ssu/final/ssu.def build/ssu/final/ssu.v build/ssu/scan_chains.txt $(SDC) \
    $(FLOW_COMMON) eco/cone_lock/find_cut.py eco/cone_lock/eco.tcl eco/cone_lock/compare_def.py flow/netlist.py
$(CONE_LOCK)/stamps/cone_lock_eco.hash: build/ssu/final/ssu.def

cone-lock-eco: $(CONE_LOCK)/final/ssu.def

$(CONE_LOCK)/final/ssu.def: $(CONE_LOCK)/stamps/cone_lock_eco.hash
	@mkdir -p $(CONE_LOCK)/reports
	python3 eco/cone_lock/find_cut.py build/ssu/final/ssu.v $(CONE_LOCK)/cut_point.txt
	SSU_BUILD=$(CONE_LOCK) $(LAYOUT_RUN) eco/cone_lock/eco.tcl > $(CONE_LOCK)/eco.log 2>&1 \
	    || (tail -20 $(CONE_LOCK)/eco.log; exit 1)
	python3 eco/cone_lock/compare_def.py $(CONE_LOCK)/start.def $@ > $(CONE_LOCK)/reports/cone_lock_changes.rpt \
	    || (cat $(CONE_LOCK)/reports/cone_lock_changes.rpt; exit 1)
	tail -1 $(CONE_LOCK)/reports/cone_lock_changes.rpt

# The script must refuse any other start, such as release 1.0's database before fill.
.PHONY: cone-lock-eco-bad

cone-lock-eco-bad:
	@test -s build/ssu/eco.odb || (echo "cone lock bad start: FAIL, no build/ssu/eco.odb"; exit 1)
	@mkdir -p $(CONE_LOCK)/bad_start
	@if CONE_LOCK_START=build/ssu/eco.odb SSU_BUILD=$(CONE_LOCK)/bad_start $(LAYOUT_RUN) eco/cone_lock/eco.tcl \
	    > $(CONE_LOCK)/bad_start/eco.log 2>&1; then \
	  echo "cone lock bad start: FAIL, the change was made on the database before fill"; exit 1; \
	fi
	@grep -q "is not release 1.0's final layout" $(CONE_LOCK)/bad_start/eco.log \
	    || (echo "cone lock bad start: FAIL, stopped for another reason"; tail -5 $(CONE_LOCK)/bad_start/eco.log; exit 1)
	@echo "cone lock bad start: refused, $$(grep -o 'DEF sha256 [0-9a-f]*' $(CONE_LOCK)/bad_start/eco.log)"

cone-lock-gds: $(CONE_LOCK)/final/ssu.gds

$(CONE_LOCK)/final/ssu.gds: $(CONE_LOCK)/final/ssu.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ > $(CONE_LOCK)/gds.log 2>&1 || (tail -20 $(CONE_LOCK)/gds.log; exit 1)

# TIMING OF THE CHANGE
# Worst slack in every mode at both corners, and the lock flop's own paths: its load
# path, its path to the cone entries, both new chain links and its reset.
.PHONY: cone-lock-timing

cone-lock-timing: $(CONE_LOCK)/final/ssu.def
	SSU_BUILD=$(CONE_LOCK) $(LAYOUT_RUN) eco/cone_lock/timing.tcl > $(CONE_LOCK)/timing.log 2>&1 \
	    || (tail -20 $(CONE_LOCK)/timing.log; exit 1)
	cat $(CONE_LOCK)/reports/cone_lock_timing.rpt
	! grep -E '^(load|lock|chain).* -[0-9]+\.[0-9]+' $(CONE_LOCK)/reports/cone_lock_timing.rpt

# PICTURE OF THE CHANGE
.PHONY: cone-lock-picture

cone-lock-picture: $(CONE_LOCK)/final/ssu.def eco/cone_lock/picture.py
	$(PYTHON_EXE) eco/cone_lock/picture.py $< $(CONE_LOCK)/reports/cone_lock_changes.rpt $(CONE_LOCK)/cone_lock.png
