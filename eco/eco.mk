# Release 1.2: the window delay hold-off, made as an ECO on release 1.1's routed database. The change's
# RTL, model, testbench and cases are patches to a copy of release 1.1's sources under the build folder.

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch eco/cases.patch)

.PHONY: eco-src eco-cases-patch ci-eco-model ci-eco-function ci-eco-reset ci-eco eco-synth eco-final eco-signoff check-release-1-1 check-release-1-1-case check-holdoff-gates check-holdoff-gates-case

# The copy is made again on every call, and the stages after it are redone only when its content changes.
eco-src:
	python3 eco/copy.py --out $(ECO_SRC) $(ECO_PATCHES)

# Every stream case is rebuilt by the changed model, and the difference to release 1.1's cases is kept
# as a patch.
eco-cases-patch:
	python3 eco/copy.py --out $(ECO_DIR)/cases-base > /dev/null
	python3 eco/copy.py --out $(ECO_DIR)/cases-new $(filter-out eco/cases.patch,$(ECO_PATCHES)) > /dev/null
	cd $(ECO_DIR)/cases-new && python3 model/make_cases.py --out tests/cases
	python3 eco/diff.py $(ECO_DIR)/cases-base $(ECO_DIR)/cases-new tests/cases > eco/cases.patch
	grep -c '^diff ' eco/cases.patch

# The changed model checks itself and rebuilds the patched cases exactly.
ci-eco-model: eco-src
	cd $(ECO_SRC) && python3 model/pnc_model.py --selftest
	rm -rf $(ECO_DIR)/cases && mkdir -p $(ECO_DIR)/cases
	cd $(ECO_SRC) && python3 model/make_cases.py --out $(abspath $(ECO_DIR))/cases > /dev/null
	for folder in $(ECO_DIR)/cases/*/; do \
	    name=$$(basename $$folder); \
	    diff -r $$folder $(ECO_SRC)/tests/cases/$$name > /dev/null \
	        || { echo "the patched case $$name differs from the changed model's"; exit 1; }; \
	done

# synthesis of the copy, as release 1.1's
ECO_FLOW := $(ECO_DIR)/flow
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

$(ECO_DIR)/stamps/synth.hash: eco-src tools/synth.tcl tools/tools.mk $(SDC_FILES) FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_SRC)/rtl/*.v tools/synth.tcl tools/tools.mk $(SDC_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/1_synth.v: $(ECO_DIR)/stamps/synth.hash
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	SYNTH_TOP=pnc SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=constraints/pnc_func.sdc SYNTH_OUT=$@ \
	SYNTH_REPORTS=$(ECO_FLOW)/reports/synth SYNTH_THREADS=$(THREADS) $(SYNTH) > $(ECO_FLOW)/logs/1_synth.log 2>&1
	grep -E '^(cells|registers|area|worst slack)' $(ECO_FLOW)/logs/1_synth.log

eco-synth: $(ECO_FLOW)/1_synth.v

# the registers whose next state the change alters, from the two synthesized netlists
$(ECO_FLOW)/reports/eco_changes.txt: $(FLOW_DIR)/1_synth.v $(ECO_FLOW)/1_synth.v
	$(COMPARE_NETLISTS) $(FLOW_DIR)/1_synth.v $(ECO_FLOW)/1_synth.v $(ECO_DIR)/compare $(THREADS) > $@.new
	mv $@.new $@
	cat $@

# the change on release 1.1's routed database
ECO_COMMON := flow/setup.tcl flow/settings.tcl flow/eco_settings.tcl $(SDC_FILES)
$(ECO_DIR)/stamps/change.hash: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(ECO_FLOW)/reports/eco_changes.txt \
    flow/eco_holdoff.tcl $(ECO_COMMON) FORCE
	$(stamp)
$(ECO_FLOW)/7_2_route.odb: $(ECO_DIR)/stamps/change.hash
	FLOW_IN=$(FLOW_DIR)/6_final.odb FLOW_SPEF=$(FLOW_DIR)/6_final.spef ECO_CHANGES=$(ECO_FLOW)/reports/eco_changes.txt \
	FLOW_RESULTS=$(ECO_FLOW) FLOW_REPORTS=$(ECO_FLOW)/reports $(PNR) flow/eco_holdoff.tcl > $(ECO_FLOW)/logs/7_eco.log 2>&1
	grep '^eco: ' $(ECO_FLOW)/logs/7_eco.log

$(ECO_DIR)/stamps/final.hash: $(ECO_FLOW)/7_2_route.odb flow/final.tcl $(ECO_COMMON) FORCE
	$(stamp)
$(ECO_FLOW)/6_final.odb: $(ECO_DIR)/stamps/final.hash
	FLOW_IN=$(ECO_FLOW)/7_2_route.odb FLOW_RESULTS=$(ECO_FLOW) FLOW_REPORTS=$(ECO_FLOW)/reports \
	    $(PNR) flow/final.tcl > $(ECO_FLOW)/logs/6_final.log 2>&1
	grep -E '^(tns|wns|worst slack)' $(ECO_FLOW)/logs/6_final.log
	ANTENNA_DEF=$(ECO_FLOW)/6_final.def ANTENNA_REPORT=$(ECO_FLOW)/reports/6_final_antenna_open.rpt \
	    ANTENNA_PINS=$(ECO_FLOW)/reports/6_final_antenna_pins.txt $(ANTENNA_CHECK) > $(ECO_FLOW)/logs/6_final_antenna_check.log 2>&1
	grep '^antenna check: ' $(ECO_FLOW)/logs/6_final_antenna_check.log

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb flow/stream.py
	klayout -zz -rd def_file=$(ECO_FLOW)/6_final.def -rd gds_file=$@ -r flow/stream.py > $(ECO_FLOW)/logs/6_final_gds.log 2>&1 \
	    || { tail -5 $(ECO_FLOW)/logs/6_final_gds.log; exit 1; }
	tail -1 $(ECO_FLOW)/logs/6_final_gds.log

eco-final: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.gds

# Release 1.1's layout must come out of this checkout exactly as it was signed off, since the ECO
# starts from it.
RELEASE_1_1_DEF ?= $(FLOW_DIR)/6_final.def
check-release-1-1: $(FLOW_DIR)/6_final.odb
	@test "$$(sha256sum < $(RELEASE_1_1_DEF) | cut -d' ' -f1)" = "$$(cat eco/release_1_1_def.sha256)" \
	    || { echo "release 1.1: $(RELEASE_1_1_DEF) is not release 1.1's final layout"; exit 1; }
	@echo "release 1.1: $(RELEASE_1_1_DEF) has the SHA-256 of release 1.1's final layout"

# the check must refuse a layout that differs in one cell's place
check-release-1-1-case: $(FLOW_DIR)/6_final.odb
	sed '0,/+ PLACED ( \([0-9]*\)0 /s//+ PLACED ( \11 /' $(RELEASE_1_1_DEF) > $(ECO_DIR)/case_moved_cell.def
	! cmp -s $(RELEASE_1_1_DEF) $(ECO_DIR)/case_moved_cell.def
	if $(MAKE) --no-print-directory check-release-1-1 RELEASE_1_1_DEF=$(ECO_DIR)/case_moved_cell.def; then \
	    echo "moved_cell: the release 1.1 check passed a changed layout"; exit 1; fi
	echo "moved_cell: the release 1.1 check fails as it should"

# The hold-off run on the ECO's final netlist, and on release 1.1's, where it must fail. The netlist starts
# from random register values, as sign-off's gate-level runs do, since a four-state start leaves the
# registers without a reset unknown.
ECO_CHECKS_DIR := build/checks-eco
ECO_SIGNOFF_RUN := build/signoff/pnc_eco
HOLDOFF_RUN := +test=holdoff +case_root=$(ECO_SRC)/tests/cases
HOLDOFF_START := SIM_RANDOM_START=1 SIM_RANDOM_MODULE=pnc
check-holdoff-gates: eco-src
	$(MAKE) --no-print-directory equivalence-netlist FLOW_DIR=$(ECO_FLOW) CHECKS_DIR=$(ECO_CHECKS_DIR)
	SIM_THREADS=$(CHECK_THREADS) $(HOLDOFF_START) python3 checks/bench_gates.py $(ECO_CHECKS_DIR)/equivalence/6_final.v \
	    --bench $(ECO_SRC)/tb/pnc_tb.sv --out $(ECO_CHECKS_DIR)/holdoff --simulator $(CHECK_SIMULATE) -- $(HOLDOFF_RUN)
check-holdoff-gates-case: eco-src
	$(MAKE) --no-print-directory equivalence-netlist CHECKS_DIR=$(ECO_CHECKS_DIR)/release_1_1
	if SIM_THREADS=$(CHECK_THREADS) $(HOLDOFF_START) python3 checks/bench_gates.py $(ECO_CHECKS_DIR)/release_1_1/equivalence/6_final.v \
	    --bench $(ECO_SRC)/tb/pnc_tb.sv --out $(ECO_CHECKS_DIR)/holdoff_release_1_1 --simulator $(CHECK_SIMULATE) \
	    -- $(HOLDOFF_RUN) > $(ECO_CHECKS_DIR)/holdoff_release_1_1.log; then \
	    echo "release_1_1: the hold-off run passed on release 1.1's netlist"; exit 1; fi
	echo "release_1_1: $$(cat $(ECO_CHECKS_DIR)/holdoff_release_1_1.log)"

# the ECO's sign-off and the project's own checks on its layout, each with its bad inputs
# ECO_SIGNOFF_ARGS, such as --record, apply to this run alone.
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
eco-signoff: eco-final check-release-1-1 check-release-1-1-case
	signoff run signoff/pnc_eco.toml -j $(SIGNOFF_THREADS) $(ECO_SIGNOFF_ARGS) | tee $(ECO_FLOW)/logs/signoff.log
	$(MAKE) --no-print-directory checks check-scan-cases check-reset-cases check-power-cases check-clock-cases \
	    check-equivalence-cases FLOW_DIR=$(ECO_FLOW) SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) CHECKS_DIR=$(ECO_CHECKS_DIR) \
	    RESET_DESIGN=$(ECO_SRC)/design.json RTL_FILES="$(ECO_RTL_FILES)"
	$(MAKE) --no-print-directory -j 2 check-holdoff-gates check-holdoff-gates-case

# continuous integration of the change: the patched model and cases, the patched benches with their
# coverage and the mutants of the changed module, and the reset simulation of the patched RTL
ci-eco-function: eco-src
	signoff run signoff/pnc_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-eco-function
ci-eco-reset: eco-src
	$(MAKE) --no-print-directory check-reset RESET_DESIGN=$(ECO_SRC)/design.json CHECKS_DIR=$(ECO_DIR)/checks-ci
ci-eco: ci-eco-model ci-eco-function ci-eco-reset

# picture of the change: the new cells and the nets they touch, over the cells around them
doc/eco_change.png: $(ECO_FLOW)/6_final.odb flow/picture_eco.tcl flow/picture_eco_view.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FLOW)/6_final.def PICTURE_CELLS=$(ECO_FLOW)/reports/7_eco_cells.txt \
	    PICTURE_NETS=$(ECO_FLOW)/reports/7_eco_nets.txt PICTURE_HEIGHT=900 PICTURE_PNG=$(ECO_FLOW)/eco_change.png \
	    openroad -exit flow/picture_eco.tcl > $(ECO_FLOW)/logs/picture.log 2>&1
	convert $(ECO_FLOW)/eco_change.png -resize 75% -colors 32 $@
