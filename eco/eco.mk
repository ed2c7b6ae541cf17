# Release 3.2: CLAMP_HIGH and the new ID as a metal-only change on release 3.1's spare cells. Its RTL and
# testbench are patches to a copy of release 3.1's sources under the build folder.

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)

.PHONY: eco-src eco-synth eco-changes eco-final check-release-3-1 check-release-3-1-case check-eco-spares check-eco-spares-cases ci-eco ci-eco-function ci-eco-reset eco-paths

# The copy is made again on every call, and the stages after it are redone only when its content changes.
eco-src:
	python3 eco/copy.py --out $(ECO_SRC) $(ECO_PATCHES)

# synthesis of the copy, as release 3.1's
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

eco-changes: $(ECO_FLOW)/reports/eco_changes.txt

# Release 3.1's layout must come out of this checkout exactly as run 95 signed it off, since the change
# starts from it.
RELEASE_3_1_DEF ?= $(FLOW_DIR)/6_final.def
check-release-3-1: $(FLOW_DIR)/6_final.odb
	@test "$$(sha256sum < $(RELEASE_3_1_DEF) | cut -d' ' -f1)" = "$$(cat eco/release_3_1_def.sha256)" \
	    || { echo "release 3.1: $(RELEASE_3_1_DEF) is not release 3.1's final layout"; exit 1; }
	@echo "release 3.1: $(RELEASE_3_1_DEF) has the SHA-256 of release 3.1's final layout"

# the check must refuse a layout that differs in one cell's place
check-release-3-1-case: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(ECO_DIR)
	sed '0,/+ PLACED ( \([0-9]*\)0 /s//+ PLACED ( \11 /' $(RELEASE_3_1_DEF) > $(ECO_DIR)/case_moved_cell.def
	! cmp -s $(RELEASE_3_1_DEF) $(ECO_DIR)/case_moved_cell.def
	if $(MAKE) --no-print-directory check-release-3-1 RELEASE_3_1_DEF=$(ECO_DIR)/case_moved_cell.def; then \
	    echo "moved_cell: the release 3.1 check passed a changed layout"; exit 1; fi
	echo "moved_cell: the release 3.1 check fails as it should"

# The change on release 3.1's routed database: the list joins the spare cells' pins to the logic, a scratch
# session routes the nets that it touched with every other net held, and their routes are spliced into the
# patched DEF, which becomes the database of the final stage.
ECO_LIST := eco/clamp_high.eco
ECO_COMMON := flow/setup.tcl flow/settings.tcl $(SDC_FILES)
ECO_STAMPS := $(ECO_DIR)/stamps

$(ECO_STAMPS)/patch.hash: $(FLOW_DIR)/6_final.odb $(ECO_LIST) flow/eco_spares.tcl $(ECO_COMMON) FORCE
	$(stamp)
$(ECO_FLOW)/7_1_eco_patch.odb: $(ECO_STAMPS)/patch.hash
	$(MAKE) --no-print-directory check-release-3-1
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	FLOW_IN=$(FLOW_DIR)/6_final.odb ECO_LIST=$(ECO_LIST) FLOW_RESULTS=$(ECO_FLOW) FLOW_REPORTS=$(ECO_FLOW)/reports \
	    $(PNR) flow/eco_spares.tcl > $(ECO_FLOW)/logs/7_1_eco_patch.log 2>&1 || { tail -5 $(ECO_FLOW)/logs/7_1_eco_patch.log; exit 1; }
	grep '^eco: [0-9]' $(ECO_FLOW)/logs/7_1_eco_patch.log

$(ECO_STAMPS)/route.hash: $(ECO_FLOW)/7_1_eco_patch.odb flow/eco_route.tcl $(ECO_COMMON) FORCE
	$(stamp)
$(ECO_FLOW)/7_2_eco_scratch.def: $(ECO_STAMPS)/route.hash
	ECO_PATCH_DEF=$(ECO_FLOW)/7_1_eco_patch.def ECO_NETS=$(ECO_FLOW)/reports/7_eco_nets.txt FLOW_RESULTS=$(ECO_FLOW) \
	    FLOW_REPORTS=$(ECO_FLOW)/reports $(PNR) flow/eco_route.tcl > $(ECO_FLOW)/logs/7_2_eco_route.log 2>&1 \
	    || { tail -5 $(ECO_FLOW)/logs/7_2_eco_route.log; exit 1; }
	grep -E '^eco route|DRT-0199|ANT-000' $(ECO_FLOW)/logs/7_2_eco_route.log | tail -4

$(ECO_STAMPS)/splice.hash: $(ECO_FLOW)/7_2_eco_scratch.def flow/eco_splice.py flow/eco_load.tcl $(ECO_COMMON) FORCE
	$(stamp)
$(ECO_FLOW)/7_3_eco.odb: $(ECO_STAMPS)/splice.hash
	python3 flow/eco_splice.py $(RELEASE_3_1_DEF) $(ECO_FLOW)/7_1_eco_patch.def $(ECO_FLOW)/7_2_eco_scratch.def \
	    $(ECO_FLOW)/reports/7_eco_nets.txt --out $(ECO_FLOW)/7_3_eco.def
	ECO_DEF=$(ECO_FLOW)/7_3_eco.def FLOW_RESULTS=$(ECO_FLOW) FLOW_REPORTS=$(ECO_FLOW)/reports \
	    $(PNR) flow/eco_load.tcl > $(ECO_FLOW)/logs/7_3_eco_load.log 2>&1 || { tail -5 $(ECO_FLOW)/logs/7_3_eco_load.log; exit 1; }
	grep '^eco load' $(ECO_FLOW)/logs/7_3_eco_load.log

$(ECO_STAMPS)/final.hash: $(ECO_FLOW)/7_3_eco.odb flow/final.tcl $(ECO_COMMON) FORCE
	$(stamp)
$(ECO_FLOW)/6_final.odb: $(ECO_STAMPS)/final.hash
	FLOW_IN=$(ECO_FLOW)/7_3_eco.odb FLOW_RESULTS=$(ECO_FLOW) FLOW_REPORTS=$(ECO_FLOW)/reports \
	    $(PNR) flow/final.tcl > $(ECO_FLOW)/logs/6_final.log 2>&1 || { tail -5 $(ECO_FLOW)/logs/6_final.log; exit 1; }
	grep -E '^(tns|wns|worst slack)' $(ECO_FLOW)/logs/6_final.log
	ANTENNA_DEF=$(ECO_FLOW)/6_final.def ANTENNA_REPORT=$(ECO_FLOW)/reports/6_final_antenna_open.rpt \
	    ANTENNA_PINS=$(ECO_FLOW)/reports/6_final_antenna_pins.txt $(ANTENNA_CHECK) > $(ECO_FLOW)/logs/6_final_antenna_check.log 2>&1
	grep '^antenna check: ' $(ECO_FLOW)/logs/6_final_antenna_check.log

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb flow/stream.py
	klayout -zz -rd def_file=$(ECO_FLOW)/6_final.def -rd gds_file=$@ -r flow/stream.py > $(ECO_FLOW)/logs/6_final_gds.log 2>&1 \
	    || { tail -5 $(ECO_FLOW)/logs/6_final_gds.log; exit 1; }
	tail -1 $(ECO_FLOW)/logs/6_final_gds.log

eco-final: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.gds

# Every cell must still be within the spare distance of an unused spare of each basic kind.
check-eco-spares:
	python3 checks/floorplan.py $(ECO_FLOW)/6_final.def --only spares --used $(ECO_FLOW)/reports/7_eco_cells.txt

# Each case names more spares as used, as a later change might, and the check must fail.
ECO_SPARE_CASES := $(wildcard tests/cases/eco_spares/*.txt)
check-eco-spares-cases:
	@test -n "$(ECO_SPARE_CASES)" || { echo "no bad cases in tests/cases/eco_spares"; exit 1; }
	for case in $(ECO_SPARE_CASES); do \
	    name=$$(basename $$case .txt); used=$(ECO_DIR)/case_$$name.txt; \
	    cat $(ECO_FLOW)/reports/7_eco_cells.txt $$case > $$used; \
	    if python3 checks/floorplan.py $(ECO_FLOW)/6_final.def --only spares --used $$used > $(ECO_DIR)/case_$$name.log; then \
	        echo "$$name: the spare check passed"; exit 1; \
	    fi; \
	    echo "$$name: $$(grep -A1 '^spares *FAIL' $(ECO_DIR)/case_$$name.log | tail -1)"; \
	done

# continuous integration of the change: the lock, the patched RTL's description, the patched bench with its
# coverage and the mutants of the changed units, the bench at the 135 MHz grade's clock, and the reset
# simulation of the patched RTL
ci-eco-function: eco-src
	signoff run signoff/pnc_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-eco-function
	signoff run signoff/pnc_eco_135.toml --only lock,design,bench -j $(THREADS) --out build/signoff-eco-function-135
ci-eco-reset: eco-src
	$(MAKE) --no-print-directory check-reset RESET_DESIGN=$(ECO_SRC)/design.json CHECKS_DIR=$(ECO_DIR)/checks-ci
ci-eco: ci-eco-function ci-eco-reset eco-bench-cases

# Each edit of the patched RTL must fail the registers run in the simulator, and the unedited copy must pass
# it. The run shows a failure as the bench's own errors or as the register unit's assertion, and both are
# printed.
ECO_CASES := $(wildcard tests/cases/clamp_high/*.sed)
ECO_CASES_DIR := $(ECO_DIR)/cases

.PHONY: eco-bench-cases

eco-bench-cases: eco-src
	@test -n "$(ECO_CASES)" || { echo "no bad cases in tests/cases/clamp_high"; exit 1; }
	SIM_THREADS=$(CHECK_THREADS) python3 eco/bench_run.py --sources $(ECO_SRC) --out $(ECO_CASES_DIR)/unedited \
	    --simulator $(CHECK_SIMULATE) +test=registers
	for case in $(ECO_CASES); do \
	    name=$$(basename $$case .sed); copy=$(ECO_CASES_DIR)/$$name/src; \
	    python3 eco/copy.py --out $$copy $(ECO_PATCHES) > /dev/null; \
	    edited=0; \
	    for file in $$copy/rtl/*.v; do \
	        sed -f $$case $$file > $$file.edited; \
	        cmp -s $$file $$file.edited || edited=1; \
	        mv $$file.edited $$file; \
	    done; \
	    if [ $$edited -eq 0 ]; then echo "$$name: the edit changed nothing"; exit 1; fi; \
	    status=0; SIM_THREADS=$(CHECK_THREADS) python3 eco/bench_run.py --sources $$copy --out $(ECO_CASES_DIR)/$$name \
	        --simulator $(CHECK_SIMULATE) +test=registers > $(ECO_CASES_DIR)/$$name.log || status=$$?; \
	    if [ $$status -eq 0 ]; then echo "$$name: the registers run passed a bad edit"; exit 1; fi; \
	    if [ $$status -ne 1 ]; then echo "$$name: $$(tail -1 $(ECO_CASES_DIR)/$$name.log)"; exit 1; fi; \
	    sed "s/^/$$name: /" $(ECO_CASES_DIR)/$$name.log; \
	done

# picture of the change: the used spare cells and the nets they touch, over the cells around them
doc/eco_change.png: $(ECO_FLOW)/6_final.odb flow/picture_eco.tcl flow/picture_eco_view.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FLOW)/6_final.def PICTURE_CELLS=$(ECO_FLOW)/reports/7_eco_cells.txt \
	    PICTURE_NETS=$(ECO_FLOW)/reports/7_eco_nets.txt PICTURE_HEIGHT=900 PICTURE_PNG=$(ECO_FLOW)/eco_change.png \
	    openroad -exit flow/picture_eco.tcl > $(ECO_FLOW)/logs/picture.log 2>&1
	convert $(ECO_FLOW)/eco_change.png -resize 75% -colors 32 $@

# spares used and left, and the changed nets' wire by layer in both layouts
runs/eco_report.txt: $(ECO_FLOW)/6_final.odb flow/eco_report.py
	python3 flow/eco_report.py $(RELEASE_3_1_DEF) $(ECO_FLOW)/6_final.def $(ECO_FLOW)/reports/7_eco_nets.txt \
	    $(ECO_FLOW)/reports/7_eco_cells.txt > $@

# Setup, hold and transition at each input of the change's cells, at both grades and every corner, on the
# flow's own extraction, read before sign-off.
ECO_PATH_GRADES := 150:constraints/pnc_func.sdc 135:constraints/pnc_func_135.sdc
eco-paths: THREADS = $(CHECK_THREADS)
eco-paths: $(ECO_FLOW)/6_final.odb flow/eco_paths.tcl
	@mkdir -p $(ECO_FLOW)/paths
	for grade in $(ECO_PATH_GRADES); do \
	    IFS=: read clock sdc <<< "$$grade"; \
	    for corner in slow typical fast; do \
	        name=$(ECO_FLOW)/paths/$${clock}_$$corner; \
	        FLOW_IN=$(ECO_FLOW)/6_final.odb FLOW_SPEF=$(ECO_FLOW)/6_final.spef VIEW_CORNER=$$corner VIEW_SDC=$$sdc \
	            ECO_CELLS=$(ECO_FLOW)/reports/7_eco_cells.txt ECO_REGISTERS='u_regs.read_data[0]$$_DFF_P_ u_regs.read_data[5]$$_DFF_P_' \
	            VIEW_SLACKS=$$name.txt $(PNR) flow/eco_paths.tcl > $$name.log 2>&1 || { tail -5 $$name.log; exit 1; }; \
	        echo "$$clock MHz $$corner: worst setup $$(awk '$$4 != "INF" {print $$4}' $$name.txt | sort -g | head -1) ns," \
	            "hold $$(awk '$$6 != "INF" {print $$6}' $$name.txt | sort -g | head -1) ns," \
	            "transition $$(awk '{print $$8}' $$name.txt | sort -g | tail -1) ns"; \
	    done; \
	done
