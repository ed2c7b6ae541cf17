# Release 3.2: CLAMP_HIGH and the new ID as a metal-only change on release 3.1's spare cells. Its RTL and
# testbench are patches to a copy of release 3.1's sources under the build folder.

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)

.PHONY: eco-src

# The copy is made again on every call, and the stages after it are redone only when its content changes.
eco-src:
	python3 eco/copy.py --out $(ECO_SRC) $(ECO_PATCHES)
