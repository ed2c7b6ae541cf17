#!/usr/bin/env python3
"""One run of the testbench on a layout netlist, with the kit's cell and memory models and no delays."""

import argparse
import os
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [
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
    parser.add_argument("netlist")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", default="pnc_tb")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", required=True, help="command that runs: WORK TOP FILELIST PLUSARGS...")
    parser.add_argument("plusargs", nargs="*", help="plusargs of the run, after --")
    args = parser.parse_intermixed_args()

    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        for path in MODELS + [args.netlist, args.bench]:
            if not os.path.isfile(path):
                sys.exit(f"bench on gates: FAIL, {path} is missing")
            handle.write(os.path.abspath(path) + "\n")

    log = os.path.join(args.out, "run.log")
    with open(log, "w") as output:
        status = subprocess.call(args.simulator.split() + [args.out, args.top, file_list] + args.plusargs,
                                 stdout=output, stderr=subprocess.STDOUT)
    lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
    failed = [line for line in lines if "BENCH FAIL" in line]
    name = " ".join(args.plusargs)
    if status == 0 and not failed and lines and lines[-1] == "BENCH PASS":
        print(f"bench on gates: PASS {name} on {args.netlist}")
        return
    reason = failed[0] if failed else (lines[-1] if lines else "no output")
    print(f"bench on gates: FAIL {name} on {args.netlist} (simulator exit {status}: {reason}; see {log})")
    sys.exit(1)


if __name__ == "__main__":
    main()
