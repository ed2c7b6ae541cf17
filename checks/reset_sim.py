#!/usr/bin/env python3
"""Four-state simulation of both resets on the RTL: no control output may be unknown once reset has acted."""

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
BENCH = "tb/pnc_reset_tb.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", required=True, help="command that runs: WORK TOP FILELIST PLUSARGS...")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("plusargs", nargs="*", help="more plusargs for the bench, after --")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        out.write("+define+FUNCTIONAL\n")
        for path in KIT_MODELS + design["files"] + [BENCH]:
            out.write(os.path.abspath(path) + "\n")

    log = os.path.join(args.out, "simulation.log")
    with open(log, "w") as handle:
        status = subprocess.call(args.simulator.split() + [args.out, "pnc_reset_tb", file_list] + args.plusargs,
                                 stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if re.match(r"[\d.]+ ns: |\d+ cycles checked|the identifier read", line):
            print(line)
    passed = status == 0 and re.search(r"^RESET PASS$", text, re.MULTILINE) is not None
    print(f"reset simulation: {'PASS' if passed else f'FAIL (simulator exit {status}, see {log})'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
