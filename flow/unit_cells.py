#!/usr/bin/env python3
"""Logic cells and flops by unit in a netlist synthesized with every module kept."""

import argparse
import collections
import re
import sys

VARIANT = re.compile(r"(__[0-9a-f]+|\$\d+)$")
INSTANCE = re.compile(r"^\s*(\\?[\w$]+)\s+(\\?\S+)\s*\(", re.M)
NOT_LOGIC = re.compile(r"sg13g2_(buf|tie)")


def read_modules(path):
    text = open(path).read()
    modules = {}
    for block in re.split(r"\nmodule ", "\n" + text)[1:]:
        name = block.split("(", 1)[0].strip()
        if ");" not in block:
            raise ValueError(f"{path}: module {name} has no port list end")
        body = block.split(");", 1)[1]
        modules[name] = collections.Counter(match.group(1) for match in INSTANCE.finditer(body))
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pnc")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        print(f"unit cells: FAIL, no module {args.top} in {args.netlist}")
        return 1

    # instances of each module below the top
    count = collections.Counter({args.top: 1})
    pending = [args.top]
    while pending:
        module = pending.pop()
        for cell, number in modules[module].items():
            if cell in modules:
                count[cell] += count[module] * number
                pending.append(cell)

    units = collections.defaultdict(lambda: [0, 0, 0])
    for module, cells in modules.items():
        unit = VARIANT.sub("", module)
        units[unit][2] += count[module] if module != args.top else 1
        for cell, number in cells.items():
            if not cell.startswith("sg13g2_") or NOT_LOGIC.match(cell):
                continue
            units[unit][0] += number * count[module]
            if "df" in cell:
                units[unit][1] += number * count[module]

    total = sum(unit[0] for unit in units.values())
    print(f"{'unit':<26} {'instances':>9} {'logic cells':>11} {'flops':>6}")
    for name, (cells, flops, instances) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"{name:<26} {instances:>9} {cells:>11} {flops:>6}")
    print(f"{'all':<26} {'':>9} {total:>11} {sum(unit[1] for unit in units.values()):>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
