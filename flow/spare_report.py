#!/usr/bin/env python3
"""Spare groups of a laid-out DEF, as a metal-only fix starts from them: each group's place and kinds,
and each spare flop's clock leaf, reset net and scan chain slot, with a map of the die."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import floorplan  # noqa: E402

GROUP = re.compile(r"^(spare_x(\d+)y(\d+))_(.+)_(\d+)$")
MAP_STEP = 100.0


def chain_slots(design, chains):
    design["outputs"] = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if pin in ("Q", "X", "Y"):
                design["outputs"].setdefault(instance, {})[net] = pin
    slots = {}
    for chain in range(chains):
        net = next((n for n, pins in design["nets"].items() if ("PIN", "scan_in[%d]" % chain) in pins), None)
        position, seen = 0, set()
        while net and net not in seen:
            seen.add(net)
            hops, _ = floorplan.scan_hops(design, net, chain)
            if len(hops) != 1:
                break
            position += 1
            slots[hops[0]] = (chain, position)
            net = next((n for n, pin in design["outputs"].get(hops[0], {}).items() if pin == "Q"), None)
    return slots


def pin_net(design, instance, pin):
    return design["pin_nets"].get((instance, pin), "open")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    design = floorplan.read_def(args.def_file)
    design["pin_nets"] = {(instance, pin): net for net, pins in design["nets"].items() for instance, pin in pins}
    slots = chain_slots(design, args.chains)

    groups = collections.defaultdict(list)
    for name, component in design["components"].items():
        match = GROUP.match(name)
        if match:
            groups[match.group(1)].append((name, component))
    if not groups:
        sys.exit("no spare groups in %s" % args.def_file)

    print("Spare groups of %s, written by flow/spare_report.py." % os.path.basename(args.def_file))
    print()
    print("%-18s %-5s %9s %9s  %s" % ("group", "size", "x um", "y um", "cells"))
    flops = []
    for group in sorted(groups, key=lambda g: (-int(GROUP.match(g + "_c_0").group(3)), int(GROUP.match(g + "_c_0").group(2)))):
        members = groups[group]
        kinds = collections.Counter(component["master"].replace("sg13g2_", "") for _, component in members)
        x = min(component["x"] for _, component in members)
        y = min(component["y"] for _, component in members)
        size = "full" if len(members) > 12 else "small"
        print("%-18s %-5s %9.2f %9.2f  %s" % (group, size, x, y, " ".join("%s x%d" % item for item in sorted(kinds.items()))))
        flops += [(name, component) for name, component in members if component["master"].startswith("sg13g2_sdf")]

    print()
    print("%-30s %-16s %-28s %-10s %s" % ("spare flop", "cell", "clock leaf net", "reset net", "chain slot"))
    for name, component in sorted(flops):
        clock = pin_net(design, name, "CLK")
        chain = slots.get(name)
        print("%-30s %-16s %-28s %-10s %s" % (name, component["master"], clock,
                                              pin_net(design, name, "RESET_B"),
                                              "chain %d, flop %d" % chain if chain else "none"))
    unchained = [name for name, _ in flops if name not in slots]
    if unchained:
        sys.exit("spare flops on no chain: %s" % ", ".join(unchained[:5]))

    die = design["die"]
    columns = int(die[2] // MAP_STEP) + 1
    rows = int(die[3] // MAP_STEP) + 1
    grid = [["." for _ in range(columns)] for _ in range(rows)]
    sizes = floorplan.lef_sizes(LEFS)
    for name, component in design["components"].items():
        if component["master"].startswith("RM_") and component["x"] is not None:
            width, height = sizes[component["master"]]
            for i in range(int(component["x"] // MAP_STEP), int((component["x"] + width) // MAP_STEP) + 1):
                for j in range(int(component["y"] // MAP_STEP), int((component["y"] + height) // MAP_STEP) + 1):
                    grid[j][i] = "#"
    for group, members in groups.items():
        x = min(component["x"] for _, component in members)
        y = min(component["y"] for _, component in members)
        grid[int(y // MAP_STEP)][int(x // MAP_STEP)] = "F" if len(members) > 12 else "s"
    print()
    print("Map, north up, %.0f um a character: F full group, s small group, # macro." % MAP_STEP)
    print()
    for row in reversed(grid):
        print("    " + "".join(row))


kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
LEFS = [os.path.join(kit, name) for name in sorted(os.listdir(kit))]

if __name__ == "__main__":
    main()
