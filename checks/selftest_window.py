#!/usr/bin/env python3
"""Times at which the bist run's self-test on working macros starts and ends, for its power window."""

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
PROBE = "checks/selftest_window.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", required=True, help="command that runs: WORK TOP FILELIST PLUSARGS...")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--run", default="+test=bist", help="the bench's run")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        out.write("+define+FUNCTIONAL\n")
        for path in KIT_MODELS + design["files"] + design["bench"]["files"] + [PROBE]:
            out.write(os.path.abspath(path) + "\n")

    # The probe stands beside the bench as a second top, so that the locked bench is run unchanged.
    log = os.path.join(args.out, "simulation.log")
    command = args.simulator.split() + [args.out, "pnc_tb selftest_window", file_list]
    command += args.run.split() + [f"+period_ns={period}"]
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    starts = [float(value) for value in re.findall(r"^self-test starts +([\d.]+) ns$", text, re.MULTILINE)]
    ends = [float(value) for value in re.findall(r"^self-test ends +([\d.]+) ns$", text, re.MULTILINE)]
    if status != 0 or not re.search(r"^BENCH PASS$", text, re.MULTILINE) or not starts or not ends:
        print(f"self-test window: FAIL (simulator exit {status}, {len(starts)} starts, {len(ends)} ends, see {log})")
        return 1
    start = starts[0]
    end = min((value for value in ends if value > start), default=None)
    if end is None:
        print(f"self-test window: FAIL, no end after the start at {start} ns (see {log})")
        return 1
    print(f"self-test window: {start:.3f} {end:.3f} ns, {(end - start) / period:.0f} cycles of {period} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
