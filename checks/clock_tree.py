#!/usr/bin/env python3
"""Clock skew and insertion delay at the register sinks, and the macro clock pins' advance over them."""

import argparse
import sys
from collections import defaultdict

MAX_SKEW_NS = 0.300
ADVANCE_NS = (0.6, 1.0)
ADVANCE_CORNER = "slow"
CORNERS = ("slow", "typical")
CLOCKS = ("clk", "reg_clk")


def read_arrivals(path):
    arrivals = defaultdict(dict)
    kinds = {}
    parasitics = "unknown"
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("# parasitics:"):
                parasitics = line.split(":", 1)[1].strip()
                continue
            fields = line.rstrip("\n").split("\t")
            if number <= 2 and fields[0] == "clock":
                continue
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            clock, corner, kind, pin, arrival = fields
            kinds[pin] = kind
            if arrival:
                arrivals[(clock, corner)][pin] = float(arrival)
    return arrivals, kinds, parasitics


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", help="table written by clock_tree.tcl")
    args = parser.parse_args()

    try:
        arrivals, kinds, parasitics = read_arrivals(args.arrivals)
    except (OSError, ValueError) as error:
        print(f"clock tree: FAIL, {error}")
        return 1

    failed = False
    print(f"arrivals of the rising edge without derates, parasitics: {parasitics}")
    print(f"{'clock':<8} {'corner':<8} {'sinks':>6} {'min (ns)':>8} {'mean (ns)':>9} {'max (ns)':>8} "
          f"{'skew (ps)':>9}  result")
    means = {}
    for clock in CLOCKS:
        for corner in CORNERS:
            registers = {pin: value for pin, value in arrivals[(clock, corner)].items() if kinds[pin] == "register"}
            if not registers:
                print(f"{clock:<8} {corner:<8} no register is reached")
                failed = True
                continue
            low, high = min(registers.values()), max(registers.values())
            mean = sum(registers.values()) / len(registers)
            means[(clock, corner)] = mean
            skew = high - low
            good = skew <= MAX_SKEW_NS
            failed |= not good
            print(f"{clock:<8} {corner:<8} {len(registers):>6} {low:>8.3f} {mean:>9.3f} {high:>8.3f} "
                  f"{1e3 * skew:>9.0f}  {'pass' if good else 'FAIL'}")

    for corner in CORNERS:
        reached = set()
        for clock in CLOCKS:
            reached |= set(arrivals[(clock, corner)])
        missing = [pin for pin, kind in kinds.items() if pin not in reached]
        if missing:
            failed = True
            print(f"{len(missing)} sinks are reached by no clock at the {corner} corner, such as {missing[0]}")

    print(f"\nmacro clock advance over the mean register arrival of clk, "
          f"{ADVANCE_NS[0]} to {ADVANCE_NS[1]} ns at the {ADVANCE_CORNER} corner")
    print(f"{'corner':<8} {'pins':>5} {'min (ns)':>8} {'max (ns)':>8}  result  earliest pin")
    for corner in CORNERS:
        macros = {pin: value for pin, value in arrivals[("clk", corner)].items() if kinds[pin] == "macro"}
        if not macros or ("clk", corner) not in means:
            print(f"{corner:<8} no macro clock pin is reached")
            failed = True
            continue
        advance = {pin: means[("clk", corner)] - value for pin, value in macros.items()}
        low, high = min(advance.values()), max(advance.values())
        earliest = max(advance, key=advance.get)
        result = "report"
        if corner == ADVANCE_CORNER:
            good = ADVANCE_NS[0] <= low and high <= ADVANCE_NS[1]
            failed |= not good
            result = "pass" if good else "FAIL"
        print(f"{corner:<8} {len(macros):>5} {low:>8.3f} {high:>8.3f}  {result:<6}  {earliest}")

    print(f"\nclock tree: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
