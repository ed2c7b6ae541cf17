# Release 1.2: the window delay hold-off, made as an ECO on release 1.1's routed database. The change's
# RTL, model, testbench and cases are patches to a copy of release 1.1's sources under the build folder.

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch eco/cases.patch)

.PHONY: eco-src eco-cases-patch ci-eco-model eco-synth eco-final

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
