# Release 3.2: CLAMP_HIGH and the new ID as a metal-only change on release 3.1's spare cells. Its RTL and
# testbench are patches to a copy of release 3.1's sources under the build folder.

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)

.PHONY: eco-src

# The copy is made again on every call, and the stages after it are redone only when its content changes.
eco-src:
	python3 eco/copy.py --out $(ECO_SRC) $(ECO_PATCHES)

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
