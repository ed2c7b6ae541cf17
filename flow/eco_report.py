#!/usr/bin/env python3
"""Writes the change's report: spares used and left by kind, and the wire and vias of each changed net by layer in
release 3.1's final DEF and in the change's."""

import argparse
import collections
import re
import sys

ROUTE = re.compile(r"(?:\+ ROUTED|NEW) (\w+)(?: TAPER)? (.*)")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def nets_and_cells(path, wanted):
    """Routed shapes of the wanted nets, and every cell with its master."""
    cells, routes = {}, {}
    section, current = None, None
    with open(path) as stream:
        for line in stream:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s+- (\S+) (\S+)", line)
                if match:
                    cells[match.group(1)] = match.group(2)
            elif section == "NETS":
                match = re.match(r"\s+- (\S+)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                    if current in wanted:
                        routes[current] = []
                if current in routes:
                    routes[current] += ROUTE.findall(line)
    return cells, routes


def measure(shapes):
    """Wire length in um by layer, and vias by name."""
    wire, vias = collections.Counter(), collections.Counter()
    for layer, rest in shapes:
        points = POINT.findall(rest)
        tail = rest.rsplit(")", 1)[-1].split()
        if tail and tail[0] not in ("RECT", ";"):
            vias[tail[0]] += 1
        if len(points) == 2:
            (x1, y1), (x2, y2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            wire[layer] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / 1000
    return wire, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release")
    parser.add_argument("change")
    parser.add_argument("nets")
    parser.add_argument("cells")
    args = parser.parse_args()

    nets = [line.strip().replace("\\", "") for line in open(args.nets) if line.strip()]
    used = [line.strip() for line in open(args.cells) if line.strip()]
    release_cells, before = nets_and_cells(args.release, set(nets))
    change_cells, after = nets_and_cells(args.change, set(nets))
    if release_cells != change_cells:
        sys.exit("the two layouts hold different cells")

    print(f"Report of the release 3.2 change, written by flow/eco_report.py from {args.release} and {args.change}.")
    print()
    spares = collections.Counter(master for name, master in change_cells.items() if name.startswith("spare_"))
    taken = collections.Counter(change_cells[name] for name in used)
    print(f"{'spare kind':<20} {'placed':>6} {'used':>5} {'left':>5}")
    for master in sorted(spares):
        print(f"{master:<20} {spares[master]:>6} {taken[master]:>5} {spares[master] - taken[master]:>5}")
    print(f"{'all':<20} {sum(spares.values()):>6} {sum(taken.values()):>5} {sum(spares.values()) - sum(taken.values()):>5}")
    print()

    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    totals = {"release 3.1": collections.Counter(), "release 3.2": collections.Counter()}
    via_totals = {"release 3.1": collections.Counter(), "release 3.2": collections.Counter()}
    print(f"{'net':<44} {'um in 3.1':>10} {'um in 3.2':>10}  layers in 3.2")
    for name in nets:
        old_wire, old_vias = measure(before.get(name, []))
        new_wire, new_vias = measure(after.get(name, []))
        if not after.get(name):
            sys.exit(f"net {name} has no route in the change's DEF")
        totals["release 3.1"] += old_wire
        totals["release 3.2"] += new_wire
        via_totals["release 3.1"] += old_vias
        via_totals["release 3.2"] += new_vias
        used_layers = " ".join(layer for layer in layers if new_wire[layer] > 0)
        print(f"{name:<44} {sum(old_wire.values()):>10.1f} {sum(new_wire.values()):>10.1f}  {used_layers}")
    print()
    print(f"{'layer':<12} {'um in 3.1':>10} {'um in 3.2':>10}")
    for layer in layers:
        print(f"{layer:<12} {totals['release 3.1'][layer]:>10.1f} {totals['release 3.2'][layer]:>10.1f}")
    print()
    print(f"{'via':<12} {'in 3.1':>10} {'in 3.2':>10}")
    for via in sorted(set(via_totals["release 3.1"]) | set(via_totals["release 3.2"])):
        print(f"{via:<12} {via_totals['release 3.1'][via]:>10} {via_totals['release 3.2'][via]:>10}")


if __name__ == "__main__":
    main()
