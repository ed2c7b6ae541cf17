#!/usr/bin/env python3
"""Directed runs on the RTL: early samples, core reset across register and weight accesses, and the
design's assertions in scan shift."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
]
BENCH = "tb/pnc_fault_tb.sv"
TOP = "pnc_fault_tb"
RUNS = ["early:6.667", "reset_access:6.667", "scan_shift:6.667", "weight_reset:6.667",
        "reset_access:7.407", "early:7.407"]


# the bench's own first error, else the simulator's
def first_failure(text):
    for pattern in (r"^ERROR \[", r"error|assert|fail"):
        for line in text.splitlines():
            if re.search(pattern, line, re.IGNORECASE):
                return line.strip()
    return text.strip().splitlines()[-1] if text.strip() else "no output"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", required=True, help="command that runs: WORK TOP FILELIST PLUSARGS...")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir", help="folder that holds the RTL files in place of the design's own")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run may take")
    parser.add_argument("--run", action="append", help="TEST:PERIOD_NS, repeated; default every run")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    files = design["files"]
    if args.rtl_dir:
        files = [os.path.join(args.rtl_dir, os.path.basename(path)) for path in files]
    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        out.write("+define+FUNCTIONAL\n")
        for path in KIT_MODELS + files + [BENCH]:
            if not os.path.isfile(path):
                print(f"fault bench: DID NOT RUN (no file {path})")
                return 2
            out.write(os.path.abspath(path) + "\n")

    failed = 0
    for run in args.run or RUNS:
        test, period = run.split(":")
        name = f"{test}_{period.replace('.', 'p')}"
        log = os.path.join(args.out, f"{name}.log")
        command = args.simulator.split() + [os.path.join(args.out, "work"), TOP, file_list, f"+test={test}",
                                            f"+period_ns={period}", f"+case_root={args.cases}"]
        start = time.time()
        with open(log, "w") as handle:
            try:
                status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                status = "time-out"
        seconds = time.time() - start
        with open(log) as handle:
            text = handle.read()
        verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.MULTILINE)
        if status == 0 and verdicts == ["PASS"]:
            print(f"fault bench {test} at {period} ns: PASS ({seconds:.0f} s)")
        elif verdicts:
            failed = max(failed, 1)
            print(f"fault bench {test} at {period} ns: FAIL (simulator exit {status}, {seconds:.0f} s, see {log}): "
                  f"{first_failure(text)}")
        else:
            # A run that stopped before its verdict tells nothing of the design.
            failed = 2
            print(f"fault bench {test} at {period} ns: DID NOT RUN (simulator exit {status}, {seconds:.0f} s, see {log}): "
                  f"{first_failure(text)}")
    return failed


if __name__ == "__main__":
    sys.exit(main())
