#!/usr/bin/env python3
"""One run of the testbench on a copy of the sources made by eco/copy.py, in the four-state simulator."""

import argparse
import json
import os
import re
import subprocess
import sys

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", required=True, help="the copy, with its own design.json")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", required=True, help="command that runs: WORK TOP FILELIST PLUSARGS...")
    parser.add_argument("plusargs", nargs="+", help="the run, such as +test=registers")
    args = parser.parse_args()

    with open(os.path.join(args.sources, "design.json")) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        out.write("+define+FUNCTIONAL\n")
        for path in KIT_MODELS + design["files"] + design["bench"]["files"]:
            out.write(os.path.abspath(path) + "\n")

    log = os.path.join(args.out, "simulation.log")
    command = args.simulator.split() + [args.out, design["bench"]["top"], file_list] + args.plusargs
    command += [f"+case_root={args.sources}/tests/cases", f"+period_ns={period}"]
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()

    # the bench's own errors and the design's assertions, the first few of each
    bench_errors = re.findall(r"^ERROR \[.*$", text, re.MULTILINE)
    assertions = [line for line in re.findall(r"^ERROR: .*$", text, re.MULTILINE) if line not in bench_errors]
    for line in assertions[:3] + bench_errors[:5]:
        print(line)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.MULTILINE)
    if not verdicts:
        print(f"bench run: NO VERDICT (simulator exit {status}, see {log})")
        return 2
    passed = status == 0 and verdicts[-1] == "PASS" and not assertions
    print(f"bench run: {'PASS' if passed else 'FAIL'} ({len(assertions)} assertion failures, "
          f"{len(bench_errors)} bench errors, simulator exit {status})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
