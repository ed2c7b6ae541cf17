SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
include tools/tools.mk
include checks/checks.mk

FLOW_DIR ?= build/flow
# The RTL files come from a design description, read when they are first used, so that a sub-make can be
# pointed at a patched copy that does not exist yet when the caller is parsed.
DESIGN_FILE ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
# the 135 MHz grade's constraints are read only at sign-off
SDC_FILES := $(filter-out %_135.sdc,$(wildcard constraints/*.sdc))
SIGNOFF_CONFIGS := signoff/pnc.toml signoff/pnc_135.toml
LOGS := $(FLOW_DIR)/logs
REPORTS := $(FLOW_DIR)/reports
STAMPS := $(FLOW_DIR)/stamps
FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(SDC_FILES) $(wildcard $(PNR_HOOKS)/*.tcl)

export FLOW_RESULTS := $(FLOW_DIR)
export FLOW_REPORTS := $(REPORTS)
export FLOW_HOOKS := $(PNR_HOOKS)

.PHONY: all synth unit-cells floorplan place cts global_route route gds final eco signoff power-split handoff flow-check-cases check-signed-grade-cases cases ci ci-function ci-model ci-flow ci-equivalence ci-early ci-floorplan clean FORCE

all: place

# A stage is redone only when the content of its inputs changes: each stamp holds their sums and is
# rewritten only when these differ.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(STAMPS)/synth.hash: $(RTL_FILES) $(wildcard rtl/*.v) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(LOGS) $(REPORTS)
	SYNTH_TOP=pnc SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/pnc_func.sdc SYNTH_OUT=$@ \
	SYNTH_REPORTS=$(REPORTS)/synth SYNTH_THREADS=$(THREADS) $(SYNTH) > $(LOGS)/1_synth.log 2>&1
	grep -E '^(cells|registers|area|worst slack)' $(LOGS)/1_synth.log
	awk '$$3 ~ /^sg13g2_/ && $$3 !~ /^sg13g2_(buf|tie)/ { logic += $$1 } $$3 ~ /^sg13g2_.*df/ { flops += $$1 } \
	    END { printf "logic cells %d (buffers and ties aside), flops %d\n", logic, flops }' \
	    $(REPORTS)/synth/cell_usage.rpt | tee $(REPORTS)/synth/cell_count.txt

synth: $(FLOW_DIR)/1_synth.v

# cells by unit, from a synthesis that keeps every module and is never laid out
UNITS_DIR := build/units
unit-cells: $(STAMPS)/synth.hash
	@mkdir -p $(UNITS_DIR)
	SYNTH_TOP=pnc SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/pnc_func.sdc SYNTH_OUT=$(UNITS_DIR)/units.v \
	SYNTH_REPORTS=$(UNITS_DIR)/reports SYNTH_THREADS=$(THREADS) $(SYNTH_UNITS) > $(UNITS_DIR)/synth.log 2>&1
	python3 flow/unit_cells.py $(UNITS_DIR)/units.v

# layout stages, each from the database before it
$(STAMPS)/floorplan.hash: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	FLOW_NETLIST=$(FLOW_DIR)/1_synth.v $(PNR) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1

$(STAMPS)/scan_swap.hash: $(FLOW_DIR)/2_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/2_scan.odb: $(STAMPS)/scan_swap.hash
	FLOW_IN=$(FLOW_DIR)/2_floorplan.odb $(PNR) flow/scan_swap.tcl > $(LOGS)/2_scan.log 2>&1

$(STAMPS)/pdn.hash: $(FLOW_DIR)/2_scan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/3_pdn.odb: $(STAMPS)/pdn.hash
	FLOW_IN=$(FLOW_DIR)/2_scan.odb $(PNR) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1

$(STAMPS)/place.hash: $(FLOW_DIR)/3_pdn.odb flow/place.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/4_1_place.odb: $(STAMPS)/place.hash
	FLOW_IN=$(FLOW_DIR)/3_pdn.odb $(PNR) flow/place.tcl > $(LOGS)/4_1_place.log 2>&1

# spare groups in the free rows and channels, before the chains and the tree
$(STAMPS)/spares.hash: $(FLOW_DIR)/4_1_place.odb flow/spares.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/4_1_spares.odb: $(STAMPS)/spares.hash
	FLOW_IN=$(FLOW_DIR)/4_1_place.odb $(PNR) flow/spares.tcl > $(LOGS)/4_1_spares.log 2>&1
	grep '^spares: ' $(LOGS)/4_1_spares.log

$(STAMPS)/stitch.hash: $(FLOW_DIR)/4_1_spares.odb flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/4_2_stitch.odb: $(STAMPS)/stitch.hash
	FLOW_IN=$(FLOW_DIR)/4_1_spares.odb $(PNR) flow/scan_stitch.tcl > $(LOGS)/4_2_stitch.log 2>&1

$(STAMPS)/place_timing.hash: $(FLOW_DIR)/4_2_stitch.odb flow/place_timing.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/4_place.odb: $(STAMPS)/place_timing.hash
	FLOW_IN=$(FLOW_DIR)/4_2_stitch.odb $(PNR) flow/place_timing.tcl > $(LOGS)/4_place.log 2>&1
	grep -E '^(tns|wns|worst slack)' $(LOGS)/4_place.log
	python3 flow/gate_report.py $(FLOW_DIR)/4_place.def > $(REPORTS)/4_place_gates.txt
	head -3 $(REPORTS)/4_place_gates.txt

# Every endpoint must be timed in some mode, every constraint must find its objects, and the macros and
# supplies must be legal.
MODES := func bist shift
ci-flow: $(FLOW_DIR)/4_place.odb
	for mode in $(MODES); do \
	    FLOW_IN=$< CHECK_SDC=constraints/pnc_$$mode.sdc CHECK_ENDPOINTS=$(REPORTS)/unconstrained_$$mode.txt \
	        $(PNR) flow/check.tcl > $(LOGS)/check_$$mode.log 2>&1 || { tail -20 $(LOGS)/check_$$mode.log; exit 1; }; \
	done
	! grep -H -E 'STA-[0-9]+\] .*(not found|does nothing)' $(LOGS)/check_*.log $(LOGS)/4_place.log
	sort $(REPORTS)/unconstrained_func.txt > $(REPORTS)/unconstrained.txt
	for mode in $(filter-out func,$(MODES)); do \
	    sort $(REPORTS)/unconstrained_$$mode.txt | comm -12 $(REPORTS)/unconstrained.txt - > $(REPORTS)/unconstrained.new; \
	    mv $(REPORTS)/unconstrained.new $(REPORTS)/unconstrained.txt; \
	done
	if [ -s $(REPORTS)/unconstrained.txt ]; then \
	    echo "$$(wc -l < $(REPORTS)/unconstrained.txt) endpoints are timed in no mode:"; head $(REPORTS)/unconstrained.txt; exit 1; \
	fi
	$(MAKE) --no-print-directory flow-check-cases

# Each bad case must trip the check: three edit the database, one constraint file names an object that
# is not there, and one leaves the clk ports without their budgets.
FLOW_CASES := tests/cases/flow_check
flow-check-cases: $(FLOW_DIR)/4_place.odb
	for edit in macro_overlap supply_open supply_short; do \
	    if FLOW_IN=$< CHECK_SDC=constraints/pnc_func.sdc CHECK_EDIT=$(FLOW_CASES)/$$edit.tcl CHECK_ENDPOINTS=/dev/null \
	        $(PNR) flow/check.tcl > $(LOGS)/case_$$edit.log 2>&1; then echo "$$edit: the check passed a bad case"; exit 1; fi; \
	    echo "$$edit: $$(grep -m1 '^check: ' $(LOGS)/case_$$edit.log)"; \
	done
	FLOW_IN=$< CHECK_SDC=$(FLOW_CASES)/unknown_object.sdc CHECK_ENDPOINTS=/dev/null \
	    $(PNR) flow/check.tcl > $(LOGS)/case_unknown_object.log 2>&1
	grep -m1 -E 'STA-[0-9]+\] .*(not found|does nothing)' $(LOGS)/case_unknown_object.log
	FLOW_IN=$< CHECK_SDC=$(FLOW_CASES)/ports_undelayed.sdc CHECK_ENDPOINTS=$(REPORTS)/case_ports_undelayed.txt \
	    $(PNR) flow/check.tcl > $(LOGS)/case_ports_undelayed.log 2>&1
	grep -m1 "^out_i" $(REPORTS)/case_ports_undelayed.txt

# the placed netlist against the RTL, with scan held off
ci-equivalence: $(FLOW_DIR)/4_place.odb
	$(EQUIV) $(FLOW_DIR)/4_place.v $(FLOW_DIR)/equiv $(THREADS) $(RTL_FILES) > $(LOGS)/equiv.log 2>&1 \
	    || { tail -5 $(LOGS)/equiv.log; exit 1; }
	tail -1 $(LOGS)/equiv.log

# constraints and taps by the sign-off command, on the placed layout
ci-early: $(FLOW_DIR)/4_place.odb
	signoff run signoff/pnc.toml --early $(FLOW_DIR)/4_place.def

# Floorplan and scan targets on the placed layout, then each bad case, which must fail its own check.
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_check/*.sed)
ci-floorplan: $(FLOW_DIR)/4_place.odb
	python3 checks/floorplan.py $(FLOW_DIR)/4_place.def --settings flow/settings.tcl
	for case in $(FLOORPLAN_CASES); do \
	    name=$$(basename $$case .sed); check=$${name%%_*}; \
	    sed -f $$case $(FLOW_DIR)/4_place.def > $(FLOW_DIR)/case.def; \
	    if python3 checks/floorplan.py $(FLOW_DIR)/case.def --only $$check > $(LOGS)/case_$$name.log; then \
	        echo "$$name: the $$check check passed a bad input"; exit 1; \
	    fi; \
	    grep -q "^$$check *FAIL" $(LOGS)/case_$$name.log || { cat $(LOGS)/case_$$name.log; exit 1; }; \
	    echo "$$name: $$check fails as it should"; \
	done
	rm -f $(FLOW_DIR)/case.def

# function: the locked limits, the design's description, the bench on the RTL, its coverage and its mutants,
# and the bench again at the 135 MHz grade's clock
ci-function:
	signoff run signoff/pnc.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-function
	signoff run signoff/pnc_135.toml --only lock,design,bench -j $(THREADS) --out build/signoff-function-135

# The model checks itself, fails on a corrupted reference, and rebuilds the committed cases exactly.
cases:
	python3 model/make_cases.py --out tests/cases

ci-model:
	python3 model/pnc_model.py --selftest
	! python3 model/pnc_model.py --selftest-bad > /dev/null
	python3 model/check_window_centre.py
	python3 model/gen_twiddle_rom.py --output build/pnc_twiddle_rom.v && cmp build/pnc_twiddle_rom.v rtl/pnc_twiddle_rom.v
	python3 model/gen_twiddle_rom.py --coverage-exclusions 8 > build/twiddle_exclusions.toml
	for config in $(SIGNOFF_CONFIGS); do \
	    python3 -c 'import sys, tomllib; included = tomllib.load(open(sys.argv[1], "rb")).get("include", []); \
	        names = [sys.argv[1]] + ([included] if isinstance(included, str) else included); \
	        sys.exit(open(sys.argv[2]).read() not in "".join(open(name).read() for name in names))' \
	        $$config build/twiddle_exclusions.toml \
	        || { echo "$$config lacks the twiddle tables' coverage exclusion that the generator writes"; exit 1; }; \
	done
	! python3 model/check_window_centre.py --no-sweep > /dev/null
	rm -rf build/cases && mkdir -p build/cases
	python3 model/make_cases.py --out build/cases > /dev/null
	for folder in build/cases/*/; do \
	    name=$$(basename $$folder); \
	    diff -r $$folder tests/cases/$$name || { echo "tests/cases/$$name differs from its generator"; exit 1; }; \
	done

ci: ci-function ci-model ci-flow ci-equivalence ci-early ci-floorplan check-reset check-reset-cases check-fault-bench \
    check-fault-bench-cases check-scan check-scan-cases

# Picture of the final layout, drawn without a window. Cells under a pixel are not drawn, so the view is
# taken at about 3 um a pixel and then scaled down.
doc/layout.png: $(FLOW_DIR)/6_final.odb flow/picture.tcl flow/picture_view.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_HEIGHT=820 PICTURE_PNG=$(FLOW_DIR)/layout.png \
	    openroad -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	convert $(FLOW_DIR)/layout.png -resize 75% -colors 32 $@

$(STAMPS)/cts.hash: $(FLOW_DIR)/4_place.odb flow/cts.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/5_cts.odb: $(STAMPS)/cts.hash
	FLOW_IN=$(FLOW_DIR)/4_place.odb $(PNR) flow/cts.tcl > $(LOGS)/5_cts.log 2>&1
	grep -E '^(tns|wns|worst slack)' $(LOGS)/5_cts.log

$(STAMPS)/grt.hash: $(FLOW_DIR)/5_cts.odb flow/route.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/6_1_grt.odb: $(STAMPS)/grt.hash
	FLOW_IN=$(FLOW_DIR)/5_cts.odb $(PNR) flow/route.tcl > $(LOGS)/6_1_grt.log 2>&1
	grep -E '^(global route|tns|wns|worst slack)' $(LOGS)/6_1_grt.log

$(STAMPS)/route.hash: $(FLOW_DIR)/6_1_grt.odb flow/detail_route.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/6_2_route.odb: $(STAMPS)/route.hash
	FLOW_IN=$(FLOW_DIR)/6_1_grt.odb $(PNR) flow/detail_route.tcl > $(LOGS)/6_2_route.log 2>&1
	grep -E 'DRT-0199|ANT-0002' $(LOGS)/6_2_route.log | tail -3

# The router's own antenna check leaves out wire on a macro pin's own layer, so OpenROAD checks the routed
# layout again, and each pin that it finds gets a diode.
ANTENNA_CHECK = openroad -exit flow/antenna_check.tcl
$(FLOW_DIR)/6_2_antenna_pins.txt: $(FLOW_DIR)/6_2_route.odb flow/antenna_check.tcl
	ANTENNA_DEF=$(FLOW_DIR)/6_2_route.def ANTENNA_REPORT=$(REPORTS)/6_2_antenna_open.rpt ANTENNA_PINS=$@ \
	    $(ANTENNA_CHECK) > $(LOGS)/6_2_antenna_check.log 2>&1
	grep '^antenna check: ' $(LOGS)/6_2_antenna_check.log

$(STAMPS)/antenna.hash: $(FLOW_DIR)/6_2_route.odb $(FLOW_DIR)/6_2_antenna_pins.txt flow/antenna_diodes.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/6_2_antenna.odb: $(STAMPS)/antenna.hash
	FLOW_IN=$(FLOW_DIR)/6_2_route.odb ANTENNA_PINS=$(FLOW_DIR)/6_2_antenna_pins.txt \
	    $(PNR) flow/antenna_diodes.tcl > $(LOGS)/6_2_antenna.log 2>&1

$(STAMPS)/fill.hash: $(FLOW_DIR)/6_2_antenna.odb flow/fill.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/6_3_fill.odb: $(STAMPS)/fill.hash
	FLOW_IN=$(FLOW_DIR)/6_2_antenna.odb $(PNR) flow/fill.tcl > $(LOGS)/6_3_fill.log 2>&1

# Power recovery on the routed database. Cells on paths with setup margin are downsized in the mission
# mode, and the self-test and scan shift modes are then timed on the input and on the result, so that
# none ends below its setup bound or with a hold violation, or below where it started.
RECOVER_MODES := bist shift
$(STAMPS)/recover.hash: $(FLOW_DIR)/6_3_fill.odb flow/recover.tcl flow/recover_check.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/6_3_recover.odb: $(STAMPS)/recover.hash
	FLOW_IN=$(FLOW_DIR)/6_3_fill.odb FLOW_SPEF=$(FLOW_DIR)/6_3_fill.spef \
	    $(PNR) flow/recover.tcl > $(LOGS)/6_3_recover.log 2>&1 || { grep '^recover: ' $(LOGS)/6_3_recover.log; tail -3 $(LOGS)/6_3_recover.log; exit 1; }
	grep '^recover: ' $(LOGS)/6_3_recover.log
	for mode in $(RECOVER_MODES); do \
	    FLOW_IN=$(FLOW_DIR)/6_3_fill.odb FLOW_SPEF=$(FLOW_DIR)/6_3_fill.spef CHECK_MODE=$$mode \
	        CHECK_FIGURES=$(REPORTS)/6_3_recover_$$mode.txt $(PNR) flow/recover_check.tcl > $(LOGS)/6_3_recover_$${mode}_before.log 2>&1; \
	    FLOW_IN=$@ FLOW_SPEF=$(FLOW_DIR)/6_3_recover.spef CHECK_MODE=$$mode CHECK_BEFORE=$(REPORTS)/6_3_recover_$$mode.txt \
	        $(PNR) flow/recover_check.tcl > $(LOGS)/6_3_recover_$$mode.log 2>&1 \
	        || { tail -3 $(LOGS)/6_3_recover_$$mode.log; exit 1; }; \
	    grep -h '^recover: ' $(LOGS)/6_3_recover_$${mode}_before.log $(LOGS)/6_3_recover_$$mode.log; \
	done

# Repair on the routed database, the mission mode first, then the self-test and scan shift, whose hold the
# earlier stages never see. Each round reroutes only the nets whose cells changed, and copies the database through when
# nothing fails.
$(STAMPS)/eco.hash: $(FLOW_DIR)/6_3_recover.odb flow/eco.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/6_4_eco.odb: $(STAMPS)/eco.hash
	FLOW_IN=$(FLOW_DIR)/6_3_recover.odb FLOW_SPEF=$(FLOW_DIR)/6_3_recover.spef ECO_MODE=func ECO_STAGE=6_4_eco \
	    $(PNR) flow/eco.tcl > $(LOGS)/6_4_eco.log 2>&1
	grep '^eco: ' $(LOGS)/6_4_eco.log

$(STAMPS)/eco_bist.hash: $(FLOW_DIR)/6_4_eco.odb flow/eco.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/6_5_eco_bist.odb: $(STAMPS)/eco_bist.hash
	FLOW_IN=$(FLOW_DIR)/6_4_eco.odb FLOW_SPEF=$(FLOW_DIR)/6_4_eco.spef ECO_MODE=bist ECO_STAGE=6_5_eco_bist \
	    $(PNR) flow/eco.tcl > $(LOGS)/6_5_eco_bist.log 2>&1
	grep '^eco: ' $(LOGS)/6_5_eco_bist.log

$(STAMPS)/eco_shift.hash: $(FLOW_DIR)/6_5_eco_bist.odb flow/eco.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/6_6_eco_shift.odb: $(STAMPS)/eco_shift.hash
	FLOW_IN=$(FLOW_DIR)/6_5_eco_bist.odb FLOW_SPEF=$(FLOW_DIR)/6_5_eco_bist.spef ECO_MODE=shift ECO_STAGE=6_6_eco_shift \
	    $(PNR) flow/eco.tcl > $(LOGS)/6_6_eco_shift.log 2>&1
	grep '^eco: ' $(LOGS)/6_6_eco_shift.log

$(STAMPS)/final.hash: $(FLOW_DIR)/6_6_eco_shift.odb flow/final.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(FLOW_DIR)/6_final.odb: $(STAMPS)/final.hash
	FLOW_IN=$(FLOW_DIR)/6_6_eco_shift.odb $(PNR) flow/final.tcl > $(LOGS)/6_final.log 2>&1
	grep -E '^(tns|wns|worst slack)' $(LOGS)/6_final.log
	ANTENNA_DEF=$(FLOW_DIR)/6_final.def ANTENNA_REPORT=$(REPORTS)/6_final_antenna_open.rpt \
	    ANTENNA_PINS=$(REPORTS)/6_final_antenna_pins.txt $(ANTENNA_CHECK) > $(LOGS)/6_final_antenna_check.log 2>&1
	grep '^antenna check: ' $(LOGS)/6_final_antenna_check.log

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/stream.py
	klayout -zz -rd def_file=$(FLOW_DIR)/6_final.def -rd gds_file=$@ -r flow/stream.py > $(LOGS)/6_final_gds.log 2>&1 \
	    || { tail -5 $(LOGS)/6_final_gds.log; exit 1; }
	tail -1 $(LOGS)/6_final_gds.log

# The whole sign-off: the layout from committed files, the sign-off command at both grades on that one
# layout with the kit's antenna rules beside them, then the project's own checks, once for the layout and
# once more for the grid at the 135 MHz grade's power. SIGNOFF_ARGS takes the sign-off command's own
# options, such as --release or --record, and goes to both runs. A recording run writes its figures under
# its configuration's name in runs/signoff.csv and keeps the others' rows.
SIGNOFF_ARGS ?=

# The two runs and the deck share the machine's 15 cores. The deck works on one core whatever it is given
# (26 to 31 minutes on the 256-point GDS), so each run takes 7 threads and the deck 1.
SIGNOFF_THREADS ?= 7

ifndef MAKE_START
MAKE_START := $(shell date +%s)
export MAKE_START
endif
elapsed = echo "make $@: $$(( ($$(date +%s) - $(MAKE_START)) / 60 )) min"

signoff: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target \
	    $(addprefix signoff-run-,$(basename $(notdir $(SIGNOFF_CONFIGS)))) check-antenna-rules || { $(elapsed); exit 1; }
	$(MAKE) --no-print-directory checks check-scan-cases check-reset-cases check-power-cases check-clock-cases \
	    check-equivalence-cases check-antenna-rules-cases check-fault-bench-cases selftest-power selftest-window-cases \
	    || { $(elapsed); exit 1; }
	$(MAKE) --no-print-directory check-power SIGNOFF_RUN=build/signoff/pnc_135 || { $(elapsed); exit 1; }
	$(MAKE) --no-print-directory power-split || { $(elapsed); exit 1; }
	@$(elapsed)

# Power by class and by unit, from each grade's sign-off run of the final layout
power-split:
	@mkdir -p $(REPORTS)
	for run in pnc pnc_135; do \
	    python3 flow/power_split.py build/signoff/$$run $(FLOW_DIR)/6_final.v > $(REPORTS)/power_split_$$run.txt \
	        || { cat $(REPORTS)/power_split_$$run.txt; exit 1; }; \
	    echo "$$run: $$(grep '^total ' $(REPORTS)/power_split_$$run.txt | head -1)"; \
	done

# The sourced mode bodies are hashed before each run and again after it, so that the hand-off can tell
# whether sign-off timed the constraints as they stand.
signoff-run-%:
	@mkdir -p $(LOGS)
	python3 flow/signed_grade.py signoff/$*.toml --sources-now > $(LOGS)/signoff_$*.sources.start
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) | tee $(LOGS)/signoff_$*.log
	python3 flow/signed_grade.py signoff/$*.toml --sources-now | cmp - $(LOGS)/signoff_$*.sources.start \
	    || { echo "a sourced constraint file changed during the sign-off of $*"; exit 1; }
	python3 flow/signed_grade.py signoff/$*.toml --sources-now --run build/signoff/$* > $(LOGS)/signoff_$*.sources

# Views for the chip integrator, from the final database and both grades' sign-off runs of that layout.
# The GDS, abstract, netlists, parasitics and timing views are the layout's and serve both grades. Each
# grade gets its constraints for every mode and corner, and its grid figures. The constraints of a mode and
# corner are written in a session of their own, on the parasitics that sign-off timed at that corner, then
# timed again as plain SDC and compared port by port with the project's.
HANDOFF_DIR ?= build/handoff
HANDOFF_FLOW ?= $(FLOW_DIR)
HANDOFF_SIGNOFF ?= $(SIGNOFF_RUN)
HANDOFF_SIGNOFF_135 ?= build/signoff/pnc_135
HANDOFF_LOGS = $(HANDOFF_DIR)-logs
HANDOFF_GRADES = signoff/pnc.toml:$(HANDOFF_SIGNOFF): signoff/pnc_135.toml:$(HANDOFF_SIGNOFF_135):_135
HANDOFF_CORNERS := slow:slow_1p08V_125C:max typical:typ_1p20V_25C:nominal fast:fast_1p32V_m40C:min
HANDOFF_SDC := $(foreach mode,$(MODES),$(foreach corner,slow typical fast,pnc_$(mode)_$(corner).sdc))
HANDOFF_POWER := grid_1p25x.txt $(foreach net,VDD VSS,$(addprefix workload_1x/$(net).,voltage.csv current.csv log))
HANDOFF_FILES := pnc.gds pnc.lef pnc_logical.v pnc_physical.v pnc_pins.csv \
    pnc_slow.lib pnc_typical.lib pnc_fast.lib \
    pnc_bist_slow.lib pnc_bist_typical.lib pnc_bist_fast.lib \
    pnc_shift_slow.lib pnc_shift_typical.lib pnc_shift_fast.lib \
    pnc_rc_max.spef pnc_rc_nominal.spef pnc_rc_min.spef \
    $(addprefix constraints/,$(HANDOFF_SDC)) $(addprefix constraints_135/,$(HANDOFF_SDC)) \
    $(addprefix power/,$(HANDOFF_POWER)) $(addprefix power_135/,$(HANDOFF_POWER))
handoff: $(HANDOFF_FLOW)/6_final.odb $(HANDOFF_FLOW)/6_final.gds flow/abstract.tcl flow/timing_view.tcl \
    flow/port_constraints.tcl flow/signed_grade.py
	@for grade in $(HANDOFF_GRADES); do \
	    IFS=: read config run suffix <<< "$$grade"; \
	    python3 flow/signed_grade.py $$config $$run $(HANDOFF_FLOW)/6_final.def \
	        --sources $(HANDOFF_FLOW)/logs/signoff_$$(basename $$config .toml).sources > /dev/null || exit 1; \
	done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	$(MAKE) --no-print-directory check-signed-grade-cases


	cp $(HANDOFF_FLOW)/6_final.gds $(HANDOFF_DIR)/pnc.gds
	FLOW_IN=$(HANDOFF_FLOW)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_COMMIT=$$(git describe --always --dirty) \
	    HANDOFF_LAYOUT=$$(sha256sum < $(HANDOFF_FLOW)/6_final.def | cut -d' ' -f1) \
	    $(PNR) flow/abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/abstract.log; exit 1; }
	grep '^physical-only cells placed' $(HANDOFF_LOGS)/abstract.log

	for entry in $(HANDOFF_CORNERS); do \
	    IFS=: read corner parasitics rc <<< "$$entry"; \
	    cp $(HANDOFF_SIGNOFF)/parasitics/$$parasitics.spef $(HANDOFF_DIR)/pnc_rc_$$rc.spef; \
	done

	for grade in $(HANDOFF_GRADES); do \
	    IFS=: read config run suffix <<< "$$grade"; \
	    mkdir -p $(HANDOFF_DIR)/constraints$$suffix; \
	    python3 flow/signed_grade.py $$config $$run $(HANDOFF_FLOW)/6_final.def > $(HANDOFF_LOGS)/modes$$suffix.txt; \
	    for entry in $(HANDOFF_CORNERS); do \
	        IFS=: read corner parasitics rc <<< "$$entry"; \
	        spef=$(HANDOFF_DIR)/pnc_rc_$$rc.spef; \
	        for pair in $$(tr ' ' : < $(HANDOFF_LOGS)/modes$$suffix.txt); do \
	            IFS=: read mode sdc <<< "$$pair"; \
	            name=$${mode}_$$corner$$suffix; plain=$(HANDOFF_DIR)/constraints$$suffix/pnc_$${mode}_$$corner.sdc; \
	            FLOW_IN=$(HANDOFF_FLOW)/6_final.odb FLOW_SPEF=$$spef VIEW_CORNER=$$corner VIEW_SDC=$$sdc \
	                VIEW_SDC_OUT=$$plain VIEW_SLACKS=$(HANDOFF_LOGS)/port_slack_$$name.txt \
	                $(PNR) flow/port_constraints.tcl > $(HANDOFF_LOGS)/constraints_$$name.log 2>&1 \
	                || { tail -5 $(HANDOFF_LOGS)/constraints_$$name.log; exit 1; }; \
	            grep '^mean register clock arrival' $(HANDOFF_LOGS)/constraints_$$name.log | sed "s/^/$$mode$$suffix: /"; \
	            FLOW_IN=$(HANDOFF_FLOW)/6_final.odb FLOW_SPEF=$$spef VIEW_CORNER=$$corner VIEW_SDC=$$plain \
	                VIEW_SLACKS=$(HANDOFF_LOGS)/port_slack_$${name}_plain.txt VIEW_SLACKS_PROJECT=$(HANDOFF_LOGS)/port_slack_$$name.txt \
	                $(PNR) flow/port_constraints.tcl > $(HANDOFF_LOGS)/plain_$$name.log 2>&1 \
	                || { tail -5 $(HANDOFF_LOGS)/plain_$$name.log; exit 1; }; \
	            grep '^port slack' $(HANDOFF_LOGS)/plain_$$name.log | sed "s/^/$$mode$$suffix: /" \
	                | tee -a $(HANDOFF_LOGS)/port_slack$$suffix.txt; \
	            [ -z "$$suffix" ] || continue; \
	            view=pnc_$${mode}_$$corner; [ $$mode != func ] || view=pnc_$$corner; \
	            FLOW_IN=$(HANDOFF_FLOW)/6_final.odb FLOW_SPEF=$$spef VIEW_CORNER=$$corner VIEW_SDC=$$plain \
	                VIEW_SDC_OUT=$(HANDOFF_LOGS)/view_$$name.sdc VIEW_LIB=$(HANDOFF_DIR)/$$view.lib \
	                $(PNR) flow/timing_view.tcl > $(HANDOFF_LOGS)/view_$$name.log 2>&1 \
	                || { tail -5 $(HANDOFF_LOGS)/view_$$name.log; exit 1; }; \
	        done; \
	    done; \
	done

	for grade in $(HANDOFF_GRADES); do \
	    IFS=: read config run suffix <<< "$$grade"; \
	    power=$(HANDOFF_DIR)/power$$suffix; \
	    mkdir -p $$power/workload_1x; \
	    python3 checks/power_grid.py $$run > $$power/grid_1p25x.txt || { cat $$power/grid_1p25x.txt; exit 1; }; \
	    cp $$run/ir/*.csv $$run/ir/*.log $$power/workload_1x/; \
	done

	for file in $(HANDOFF_FILES); do \
	    test -s $(HANDOFF_DIR)/$$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	! grep -H -m1 -E '^\s*source\s|-reference_pin' $(HANDOFF_DIR)/constraints*/*.sdc
	! grep -H -m1 -E '^set_(driving_cell|load|timing_derate|clock_uncertainty)\s' $(HANDOFF_LOGS)/view_*.sdc
	cd $(HANDOFF_DIR) && ls -l $(HANDOFF_FILES)

# Each case edits a copy of the list of sourced files that the 150 MHz run wrote, and the hand-off's check
# must refuse it.
SIGNED_GRADE_CASES := $(wildcard tests/cases/signed_grade/*.sed)
check-signed-grade-cases:
	@test -n "$(SIGNED_GRADE_CASES)" || { echo "no bad cases in tests/cases/signed_grade"; exit 1; }
	@mkdir -p $(HANDOFF_LOGS)
	for case in $(SIGNED_GRADE_CASES); do \
	    name=$$(basename $$case .sed); listed=$(HANDOFF_LOGS)/case_$$name.sources; \
	    sed -f $$case $(HANDOFF_FLOW)/logs/signoff_pnc.sources > $$listed; \
	    if cmp -s $$listed $(HANDOFF_FLOW)/logs/signoff_pnc.sources; then echo "$$name: the edit changed nothing"; exit 1; fi; \
	    if python3 flow/signed_grade.py signoff/pnc.toml $(HANDOFF_SIGNOFF) $(HANDOFF_FLOW)/6_final.def \
	        --sources $$listed > $(HANDOFF_LOGS)/case_$$name.log 2>&1; then echo "$$name: the check passed"; exit 1; fi; \
	    echo "$$name: $$(tail -1 $(HANDOFF_LOGS)/case_$$name.log)"; \
	done

floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb
global_route: $(FLOW_DIR)/6_1_grt.odb
route: $(FLOW_DIR)/6_2_route.odb
eco: $(FLOW_DIR)/6_6_eco_shift.odb
gds: $(FLOW_DIR)/6_final.gds
final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds

FORCE:

clean:
	rm -rf $(FLOW_DIR)
