# scan shift, reset simulation, power grid, clock tree and final netlist equivalence checks, each with its
# bad cases

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
FLOW_DIR ?= build/flow
# the layout that the checks judge, release 3.1's or the change's
CHECK_FLOW ?= $(FLOW_DIR)
SIGNOFF_RUN ?= build/signoff/pnc
RESET_DESIGN ?= design.json
CHECK_SIMULATE := tools/simulate.sh

# The checks judge the latest database that the flow has left, and never start the flow themselves, so
# the databases are not prerequisites.
newest_stage = $(firstword $(foreach stage,$(1),$(if $(wildcard $(CHECK_FLOW)/$(stage).odb),$(stage))))
SCAN_STAGE ?= $(call newest_stage,6_final 6_1_grt 5_cts 4_place)
CLOCK_STAGE ?= $(call newest_stage,6_final 6_1_grt 5_cts)
SCAN_NETLIST = $(CHECKS_DIR)/scan/$(SCAN_STAGE).v
CLOCK_DATABASE = $(CHECK_FLOW)/$(CLOCK_STAGE).odb

.PHONY: checks check-scan check-scan-cases check-reset check-reset-cases check-fault-bench check-fault-bench-cases \
    check-power check-power-cases \
    selftest-power selftest-window-cases check-antenna-rules check-antenna-rules-cases \
    check-clock check-clock-cases scan-netlist check-equivalence check-equivalence-cases equivalence-netlist

checks: check-scan check-reset check-fault-bench check-power check-clock check-equivalence

# scan shift on the netlist written from the database
scan-netlist: THREADS = $(CHECK_THREADS)
scan-netlist:
	@test -n "$(SCAN_STAGE)" || { echo "no layout database in $(CHECK_FLOW)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan
	if [ ! $(SCAN_NETLIST) -nt $(CHECK_FLOW)/$(SCAN_STAGE).odb ]; then \
	    CHECK_DATABASE=$(CHECK_FLOW)/$(SCAN_STAGE).odb CHECK_NETLIST=$(SCAN_NETLIST) \
	        $(PNR) checks/write_netlist.tcl > $(CHECKS_DIR)/scan/$(SCAN_STAGE).log 2>&1; \
	fi

check-scan: scan-netlist
	SIM_THREADS=$(CHECK_THREADS) python3 checks/scan_shift.py $(SCAN_NETLIST) --out $(CHECKS_DIR)/scan/$(SCAN_STAGE) \
	    --simulator $(CHECK_SIMULATE)

# Each edit breaks one chain of the same netlist, and the check must fail on it.
SCAN_CASES := $(wildcard tests/cases/scan_shift/*.sed)
check-scan-cases: scan-netlist
	for case in $(SCAN_CASES); do \
	    name=$$(basename $$case .sed); netlist=$(CHECKS_DIR)/scan/case_$$name.v; \
	    sed -f $$case $(SCAN_NETLIST) > $$netlist; \
	    if cmp -s $(SCAN_NETLIST) $$netlist; then echo "$$name: the edit changed nothing"; exit 1; fi; \
	    if SIM_THREADS=$(CHECK_THREADS) python3 checks/scan_shift.py $$netlist --out $(CHECKS_DIR)/scan/case_$$name \
	        --simulator $(CHECK_SIMULATE) > $(CHECKS_DIR)/scan/case_$$name.log; then \
	        echo "$$name: the scan check passed a broken chain"; exit 1; \
	    fi; \
	    echo "$$name: $$(grep -m1 'scan shift: FAIL' $(CHECKS_DIR)/scan/case_$$name.log)"; \
	done

# both resets on the RTL
check-reset:
	SIM_THREADS=$(CHECK_THREADS) python3 checks/reset_sim.py --out $(CHECKS_DIR)/reset --simulator $(CHECK_SIMULATE) \
	    --design $(RESET_DESIGN)

RESET_CASES := $(wildcard tests/cases/reset_sim/*.args)
check-reset-cases:
	for case in $(RESET_CASES); do \
	    name=$$(basename $$case .args); \
	    if SIM_THREADS=$(CHECK_THREADS) python3 checks/reset_sim.py --out $(CHECKS_DIR)/reset_$$name --design $(RESET_DESIGN) \
	        --simulator $(CHECK_SIMULATE) -- $$(cat $$case) > $(CHECKS_DIR)/reset_$$name.log; then \
	        echo "$$name: the reset check passed"; exit 1; \
	    fi; \
	    echo "$$name: $$(grep -m1 'reset simulation: FAIL' $(CHECKS_DIR)/reset_$$name.log)"; \
	done

# drop and current density from the sign-off run's IR results
check-power:
	python3 checks/power_grid.py $(SIGNOFF_RUN)

# Each case copies the run with one file edited or removed. It must add a failure that the run itself does
# not have, so that a run which already fails still tests the case.
POWER_CASES := $(wildcard tests/cases/power_grid/*)
check-power-cases:
	@test -d $(SIGNOFF_RUN)/ir || { echo "no sign-off run with IR results in $(SIGNOFF_RUN)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/power
	python3 checks/power_grid.py $(SIGNOFF_RUN) > $(CHECKS_DIR)/power/run.log || true
	for case in $(POWER_CASES); do \
	    name=$$(basename $$case); work=$(CHECKS_DIR)/power/case_$$name; \
	    rm -rf $$work; mkdir -p $$work/ir; \
	    ln -s $$(realpath $(SIGNOFF_RUN)/layout) $$work/layout; \
	    for file in $(SIGNOFF_RUN)/ir/*.csv; do ln -s $$(realpath $$file) $$work/ir/; done; \
	    for edit in $$(ls $$case/*.sed 2>/dev/null); do \
	        file=$$(basename $$edit .sed); rm $$work/ir/$$file; sed -f $$edit $(SIGNOFF_RUN)/ir/$$file > $$work/ir/$$file; \
	    done; \
	    for gone in $$(ls $$case/*.remove 2>/dev/null); do rm $$work/ir/$$(basename $$gone .remove); done; \
	    if python3 checks/power_grid.py $$work > $$work.log; then echo "$$name: the power check passed"; exit 1; fi; \
	    new=$$(grep FAIL $$work.log | grep -v -x -F -f <(grep FAIL $(CHECKS_DIR)/power/run.log) | head -1); \
	    if [ -z "$$new" ]; then echo "$$name: no failure beyond the run's own"; exit 1; fi; \
	    echo "$$name: $$new"; \
	done

# skew, insertion and macro clock advance on the database after the tree, with the sign-off run's
# parasitics once that run is of the final database
SLOW_SPEF = $(firstword $(wildcard $(SIGNOFF_RUN)/parasitics/slow_*.spef))
TYPICAL_SPEF = $(firstword $(wildcard $(SIGNOFF_RUN)/parasitics/typ_*.spef))
CLOCK_SPEF = $(if $(filter 6_final,$(CLOCK_STAGE)),$(if $(SLOW_SPEF),CHECK_SPEF_SLOW=$(SLOW_SPEF)) \
    $(if $(TYPICAL_SPEF),CHECK_SPEF_TYPICAL=$(TYPICAL_SPEF)))

check-clock: THREADS = $(CHECK_THREADS)
check-clock:
	@test -n "$(CLOCK_STAGE)" || { echo "no database with a clock tree in $(CHECK_FLOW)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/clock
	CHECK_DATABASE=$(CLOCK_DATABASE) CHECK_ARRIVALS=$(CHECKS_DIR)/clock/$(CLOCK_STAGE).tsv $(CLOCK_SPEF) \
	    $(PNR) checks/clock_tree.tcl > $(CHECKS_DIR)/clock/$(CLOCK_STAGE).log 2>&1
	python3 checks/clock_tree.py $(CHECKS_DIR)/clock/$(CLOCK_STAGE).tsv

# Each edit moves clock pins in the loaded database before the measurement, and must add a failure.
CLOCK_CASES := $(wildcard tests/cases/clock_tree/*.tcl)
check-clock-cases: THREADS = $(CHECK_THREADS)
check-clock-cases:
	@test -n "$(CLOCK_STAGE)" || { echo "no database with a clock tree in $(CHECK_FLOW)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/clock
	CHECK_DATABASE=$(CLOCK_DATABASE) CHECK_ARRIVALS=$(CHECKS_DIR)/clock/run.tsv $(CLOCK_SPEF) \
	    $(PNR) checks/clock_tree.tcl > $(CHECKS_DIR)/clock/run.log 2>&1
	python3 checks/clock_tree.py $(CHECKS_DIR)/clock/run.tsv > $(CHECKS_DIR)/clock/run.txt || true
	for case in $(CLOCK_CASES); do \
	    name=$$(basename $$case .tcl); work=$(CHECKS_DIR)/clock/case_$$name; \
	    CHECK_EDIT=$$case CHECK_DATABASE=$(CLOCK_DATABASE) CHECK_ARRIVALS=$$work.tsv $(CLOCK_SPEF) \
	        $(PNR) checks/clock_tree.tcl > $$work.log 2>&1; \
	    if python3 checks/clock_tree.py $$work.tsv > $$work.txt; then echo "$$name: the clock check passed"; exit 1; fi; \
	    new=$$(awk 'NR == FNR { if (/FAIL/) seen[$$1 " " $$2]; next } /FAIL/ && !(($$1 " " $$2) in seen)' \
	        $(CHECKS_DIR)/clock/run.txt $$work.txt | head -1); \
	    if [ -z "$$new" ]; then echo "$$name: no failure beyond the database's own"; exit 1; fi; \
	    echo "$$name: $$new"; \
	done

# the final netlist against the RTL, with scan held off
EQUIVALENCE_DIR = $(CHECKS_DIR)/equivalence
EQUIVALENCE_NETLIST = $(EQUIVALENCE_DIR)/6_final.v

# The checker gives up at its own budget with no answer, which fails the step, and timeout ends a hang
# past that budget.
CHECK_EQUIV = timeout 1800 $(EQUIV)

# Fill cells and the antenna diode stay in the netlist. The checker drops cells that drive nothing and
# counts them in its verdict line.
equivalence-netlist: THREADS = $(CHECK_THREADS)
equivalence-netlist:
	@test -f $(CHECK_FLOW)/6_final.odb || { echo "no final database in $(CHECK_FLOW)"; exit 1; }
	@mkdir -p $(EQUIVALENCE_DIR)
	if [ ! $(EQUIVALENCE_NETLIST) -nt $(CHECK_FLOW)/6_final.odb ]; then \
	    CHECK_DATABASE=$(CHECK_FLOW)/6_final.odb CHECK_NETLIST=$(EQUIVALENCE_NETLIST) \
	        $(PNR) checks/write_netlist.tcl > $(EQUIVALENCE_DIR)/6_final.log 2>&1 \
	        || { rm -f $(EQUIVALENCE_NETLIST); tail -5 $(EQUIVALENCE_DIR)/6_final.log; exit 1; }; \
	fi

check-equivalence: equivalence-netlist
	$(CHECK_EQUIV) $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/final $(CHECK_THREADS) $(RTL_FILES) \
	    > $(EQUIVALENCE_DIR)/final.log 2>&1 || { tail -5 $(EQUIVALENCE_DIR)/final.log; exit 1; }
	tail -1 $(EQUIVALENCE_DIR)/final.log

# Each edit changes one gate of a copy of the final netlist in a way that shows at an output after reset.
# Only a difference found passes a case, because the proof also fails when it runs out of budget.
EQUIVALENCE_CASES := $(wildcard tests/cases/equivalence/*.sed)
check-equivalence-cases: equivalence-netlist
	@test -n "$(EQUIVALENCE_CASES)" || { echo "no bad cases in tests/cases/equivalence"; exit 1; }
	for case in $(EQUIVALENCE_CASES); do \
	    name=$$(basename $$case .sed); work=$(EQUIVALENCE_DIR)/case_$$name; \
	    sed -f $$case $(EQUIVALENCE_NETLIST) > $$work.v; \
	    if cmp -s $(EQUIVALENCE_NETLIST) $$work.v; then echo "$$name: the edit changed nothing"; exit 1; fi; \
	    status=0; $(CHECK_EQUIV) $$work.v $$work $(CHECK_THREADS) $(RTL_FILES) > $$work.log 2>&1 || status=$$?; \
	    verdict=$$(tail -1 $$work.log); \
	    if [ $$status -eq 0 ]; then echo "$$name: the proof passed a changed gate"; exit 1; fi; \
	    if [ $$status -eq 2 ]; then echo "$$name: the proof ended with no answer, so the difference was not found: $$verdict"; exit 1; fi; \
	    if [ $$status -ne 1 ]; then echo "$$name: the proof did not run to a verdict (exit $$status): $$verdict"; exit 1; fi; \
	    echo "$$name: $$verdict"; \
	done

# Drop and current at 1.25 times the self-test's activity: the bist run's self-test on working macros, from the
# release of rst_n to bist_done, as measured on the RTL, is the power window of a copy of the sign-off
# configuration. This is an analysis of the test mode beside the workload's figures.
SELFTEST_CONFIG ?= signoff/pnc.toml
SELFTEST_WORKLOAD ?= test=bist
SELFTEST_RUN ?= build/signoff/$(basename $(notdir $(SELFTEST_CONFIG)))-selftest
SELFTEST_THREADS ?= 4
selftest-power:
	@mkdir -p $(CHECKS_DIR)/selftest build/selftest
	python3 checks/selftest_window.py --out $(CHECKS_DIR)/selftest --simulator $(CHECK_SIMULATE) --design $(RESET_DESIGN) \
	    | tee $(CHECKS_DIR)/selftest/window.txt
	python3 checks/selftest_config.py $(SELFTEST_CONFIG) $(CHECKS_DIR)/selftest/window.txt --workload $(SELFTEST_WORKLOAD) \
	    > build/selftest/$(notdir $(SELFTEST_CONFIG))
	signoff run build/selftest/$(notdir $(SELFTEST_CONFIG)) --only power,ir -j $(SELFTEST_THREADS) --out $(SELFTEST_RUN) \
	    | tee $(CHECKS_DIR)/selftest/signoff.log
	grep -q '^PASS  ir' $(CHECKS_DIR)/selftest/signoff.log
	python3 checks/power_grid.py $(SELFTEST_RUN)

# A run without a self-test must leave the window unmeasured.
SELFTEST_CASES := $(wildcard tests/cases/selftest_window/*.args)
selftest-window-cases:
	for case in $(SELFTEST_CASES); do \
	    name=$$(basename $$case .args); \
	    if python3 checks/selftest_window.py --out $(CHECKS_DIR)/selftest_$$name --simulator $(CHECK_SIMULATE) \
	        --design $(RESET_DESIGN) --run "$$(cat $$case)" > $(CHECKS_DIR)/selftest_$$name.log; then \
	        echo "$$name: the window was measured"; exit 1; \
	    fi; \
	    echo "$$name: $$(cat $(CHECKS_DIR)/selftest_$$name.log)"; \
	done

# The kit's KLayout antenna rules on the final GDS. Sign-off's antenna check applies the technology LEF's
# rules to the routed wires, and these rules read the drawn layers instead.
ANTENNA_RULES_DIR = $(CHECKS_DIR)/antenna_rules
ANTENNA_THREADS ?= 1
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)
# The deck took 26 to 29 minutes on release 3.0's GDS, and beside two sign-off runs it is given 80.
ANTENNA_TIMEOUT ?= 4800
check-antenna-rules:
	@test -f $(CHECK_FLOW)/6_final.gds || { echo "no final GDS in $(CHECK_FLOW)"; exit 1; }
	$(ANTENNA_PYTHON) checks/antenna_rules.py $(CHECK_FLOW)/6_final.gds --out $(ANTENNA_RULES_DIR)/final \
	    --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT)

# Each script draws a small GDS whose markers the rules must find. A run that ends without its report
# does not pass a case.
ANTENNA_CASES := $(wildcard tests/cases/antenna_rules/*.py)
check-antenna-rules-cases:
	@test -n "$(ANTENNA_CASES)" || { echo "no bad cases in tests/cases/antenna_rules"; exit 1; }
	@mkdir -p $(ANTENNA_RULES_DIR)
	for case in $(ANTENNA_CASES); do \
	    name=$$(basename $$case .py); work=$(ANTENNA_RULES_DIR)/case_$$name; \
	    $(ANTENNA_PYTHON) $$case $$work.gds; \
	    status=0; $(ANTENNA_PYTHON) checks/antenna_rules.py $$work.gds --out $$work --threads 1 > $$work.log || status=$$?; \
	    if [ $$status -eq 0 ]; then echo "$$name: the antenna rules passed a bad layout"; exit 1; fi; \
	    if [ $$status -ne 1 ]; then echo "$$name: the rules did not run to a verdict: $$(cat $$work.log)"; exit 1; fi; \
	    echo "$$name: $$(cat $$work.log)"; \
	done

# Directed runs on the RTL: early samples against the reference model, a core reset across register and
# weight accesses, and scan shift with a self-test in test mode. The runs that depend on the clock period
# also run at the 135 MHz grade's.
FAULT_BENCH_DIR = $(CHECKS_DIR)/fault_bench
FAULT_BENCH = SIM_THREADS=$(CHECK_THREADS) python3 checks/fault_bench.py --simulator $(CHECK_SIMULATE) --design $(RESET_DESIGN)

check-fault-bench:
	$(FAULT_BENCH) --out $(FAULT_BENCH_DIR)/rtl

# Each edit puts one fault back into a copy of the RTL, and the run named on its first line must fail on
# it. A case shows nothing when that run already fails on the RTL itself, and a run that stops before its
# verdict (exit 2) does not pass a case.
FAULT_BENCH_CASES := $(wildcard tests/cases/fault_bench/*.sed)
check-fault-bench-cases:
	@test -n "$(FAULT_BENCH_CASES)" || { echo "no bad cases in tests/cases/fault_bench"; exit 1; }
	failed=0; \
	for case in $(FAULT_BENCH_CASES); do \
	    name=$$(basename $$case .sed); work=$(FAULT_BENCH_DIR)/case_$$name; \
	    read -r file run <<< "$$(sed -n '1s/^# //p' $$case)"; \
	    rm -rf $$work; mkdir -p $$work/rtl; cp rtl/*.v $$work/rtl/; \
	    sed -f $$case rtl/$$file > $$work/rtl/$$file; \
	    if cmp -s rtl/$$file $$work/rtl/$$file; then echo "$$name: the edit changed nothing"; failed=1; continue; fi; \
	    if ! $(FAULT_BENCH) --out $$work/base --run $$run > $$work.base.log; then \
	        echo "$$name: the $$run run fails on the RTL itself: $$(cat $$work.base.log)"; failed=1; continue; \
	    fi; \
	    status=0; $(FAULT_BENCH) --out $$work --rtl-dir $$work/rtl --run $$run > $$work.log || status=$$?; \
	    if [ $$status -eq 0 ]; then echo "$$name: the $$run run passed"; failed=1; continue; fi; \
	    if [ $$status -ne 1 ]; then echo "$$name: $$(cat $$work.log)"; failed=1; continue; fi; \
	    echo "$$name: $$(cat $$work.log)"; \
	done; \
	exit $$failed
