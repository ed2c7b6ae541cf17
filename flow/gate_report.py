#!/usr/bin/env python3
"""Distance of each clock gate from the registers that it clocks, on a placed DEF before the clock tree."""
import argparse
import math
import re
import statistics
import sys

GATE_CELL = "sg13g2_slgcp_1"
GATE_OUTPUT = "GCLK"


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    masters = {}
    for entry in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            masters[name] = match.group(2)
            places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    gated = {}
    for entry in nets.split(";"):
        pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        drivers = [instance for instance, pin in pins if pin == GATE_OUTPUT and masters.get(instance) == GATE_CELL]
        if drivers:
            gated[drivers[0]] = [instance for instance, pin in pins if instance != drivers[0] and instance != "PIN"]
    return places, masters, gated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--list", type=int, default=5, help="farthest gates listed")
    args = parser.parse_args()

    places, masters, gated = read_def(args.def_file)
    if not gated:
        sys.exit(f"{args.def_file}: no net driven by a {GATE_CELL} output")
    rows = []
    for gate, sinks in gated.items():
        placed = [places[sink] for sink in sinks if sink in places]
        if not placed:
            sys.exit(f"{gate}: no placed sink on its gated net")
        centre = (sum(x for x, _ in placed) / len(placed), sum(y for _, y in placed) / len(placed))
        gate_x, gate_y = places[gate]
        to_centre = abs(gate_x - centre[0]) + abs(gate_y - centre[1])
        farthest = max(abs(gate_x - x) + abs(gate_y - y) for x, y in placed)
        rows.append((to_centre, farthest, len(placed), gate))
    distances = [row[0] for row in rows]
    print(f"clock gates {len(rows)}, sinks {sum(row[2] for row in rows)}")
    print(f"gate to its sinks' centre (rectilinear): median {statistics.median(distances):.1f} um, "
          f"mean {statistics.mean(distances):.1f} um, largest {max(distances):.1f} um")
    print(f"gate to its farthest sink: median {statistics.median(row[1] for row in rows):.1f} um, "
          f"largest {max(row[1] for row in rows):.1f} um")
    for to_centre, farthest, count, gate in sorted(rows, reverse=True)[:args.list]:
        print(f"  {gate}: {count} sinks, centre {to_centre:.1f} um, farthest {farthest:.1f} um")


if __name__ == "__main__":
    main()
