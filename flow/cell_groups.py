"""Where groups of cells stand in a placed DEF, and the logic cone of one register.

    python3 flow/cell_groups.py LAYOUT.def --group NAME=PATTERN ... [--cone INSTANCE] [--round MACRO ...]

Each group is the instances whose names match a shell pattern (backslashes of the DEF taken out). For
each, the count, the bounding box and the median position are printed in um. --cone walks back from the
data inputs of one register through combinational cells up to the registers, macros and ports that feed
it, and prints each cell with its depth, master and position, and each net with its pins' half-perimeter.
A pattern that matches nothing, or a cone instance that is not in the layout, ends the script with an
error. --round counts the nets that pass round a macro: those with a pin north of it and a pin south of it,
both within its width and the 100 um east or west of it, listed by the unit of their driver.
"""

import argparse
import fnmatch
import glob
import os
import re
import statistics
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "A_DOUT", "B_DOUT"}
# pins that are not part of a register's data cone
SIDE_PINS = {"CLK", "RESET_B", "SCE", "SCD", "SET_B", "GATE"}


def read_def(path):
    units = 1000
    cells = {}
    driver = {}
    inputs = {}
    net_pins = {}
    section = None
    net = None
    text = ""
    collecting = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                section = "nets" if line.startswith("NETS") else None
            elif line.startswith("END NETS"):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
                if match:
                    cells[match.group(1).replace("\\", "")] = (
                        match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
            elif section == "nets":
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1).replace("\\", "")
                    text = ""
                    collecting = True
                if net is None:
                    continue
                if collecting:
                    # the pins stand before the net's first property
                    text += line.split("+")[0]
                    collecting = "+" not in line and ";" not in line
                    if not collecting:
                        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                            instance = instance.replace("\\", "")
                            net_pins.setdefault(net, []).append(instance)
                            if instance == "PIN":
                                continue
                            if pin in OUTPUT_PINS:
                                driver[net] = instance
                            else:
                                inputs.setdefault(instance, {})[pin] = net
                if ";" in line:
                    net = None
    return cells, driver, inputs, net_pins


def macro_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "*.lef")):
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:3]) if len(parts) > 3 else ".".join(parts[:-1]) or name


def source_of(net, cells, driver, inputs):
    # back through buffers and logic, by each cell's first data input, to a register, macro or port
    instance = driver.get(net)
    for _ in range(100):
        if instance is None:
            return None
        master = cells[instance][0]
        if "df" in master or "sram" in master or master.startswith("RM_") or "lgcp" in master:
            return instance
        pins = [pin for pin in sorted(inputs.get(instance, {})) if pin not in SIDE_PINS]
        if not pins:
            return instance
        instance = driver.get(inputs[instance][pins[0]])
    return instance


def round_nets(cells, driver, inputs, net_pins, macro, sizes, reach=100.0):
    master, x0, y0 = cells[macro]
    if master not in sizes:
        sys.exit(f"{macro}: no size for {master}")
    width, height = sizes[master]
    x1, y1 = x0 + width, y0 + height
    counts = {}
    for net, pins in net_pins.items():
        placed = [cells[name] for name in pins if name in cells and name != macro]
        inside = [(x, y) for _, x, y in placed if x0 - reach <= x <= x1 + reach]
        if any(y >= y1 for _, y in inside) and any(y <= y0 for _, y in inside):
            source = source_of(net, cells, driver, inputs)
            unit = unit_of(source) if source else "port"
            counts[unit] = counts.get(unit, 0) + 1
    return counts


def half_perimeter(cells, pins):
    points = [cells[name][1:] for name in pins if name in cells]
    if len(points) < 2:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=PATTERN")
    parser.add_argument("--cone", metavar="INSTANCE")
    parser.add_argument("--round", action="append", default=[], metavar="MACRO")
    args = parser.parse_args()

    cells, driver, inputs, net_pins = read_def(args.layout)
    if not cells:
        sys.exit(f"{args.layout}: no placed component read")
    failed = False

    print(f"{'group':<28} {'cells':>5}  {'x (um)':>13}  {'y (um)':>13}  median")
    for entry in args.group:
        name, _, pattern = entry.partition("=")
        chosen = [value for key, value in cells.items() if fnmatch.fnmatchcase(key, pattern)]
        if not chosen:
            print(f"{name}: no instance matches {pattern}", file=sys.stderr)
            failed = True
            continue
        xs = [value[1] for value in chosen]
        ys = [value[2] for value in chosen]
        print(f"{name:<28} {len(chosen):>5}  {min(xs):>6.0f}-{max(xs):<6.0f}  {min(ys):>6.0f}-{max(ys):<6.0f}"
              f"  ({statistics.median(xs):.0f}, {statistics.median(ys):.0f})")

    if args.cone:
        if args.cone not in cells:
            print(f"{args.cone}: not in {args.layout}", file=sys.stderr)
            sys.exit(1)
        print(f"\ncone of {args.cone}")
        print(f"{'depth':>5}  {'cell':<56} {'master':<20} {'x':>7} {'y':>7}  net HPWL (um)")
        seen = {args.cone}
        stack = [(args.cone, 0)]
        rows = []
        while stack:
            instance, depth = stack.pop()
            for pin, net in sorted(inputs.get(instance, {}).items()):
                if pin in SIDE_PINS:
                    continue
                source = driver.get(net)
                if source is None:
                    if "PIN" in net_pins.get(net, []):
                        rows.append((depth + 1, f"port of net {net}", "-", float("nan"), float("nan"),
                                     half_perimeter(cells, net_pins[net])))
                    continue
                if source in seen:
                    continue
                seen.add(source)
                master, x, y = cells[source]
                rows.append((depth + 1, source, master, x, y, half_perimeter(cells, net_pins[net])))
                if "df" not in master and "sram" not in master:
                    stack.append((source, depth + 1))
        for depth, name, master, x, y, length in sorted(rows, key=lambda row: (row[0], row[1])):
            print(f"{depth:>5}  {name:<56} {master:<20} {x:>7.1f} {y:>7.1f}  {length:.0f}")
    sizes = macro_sizes() if args.round else {}
    for macro in args.round:
        if macro not in cells:
            print(f"{macro}: not in {args.layout}", file=sys.stderr)
            sys.exit(1)
        counts = round_nets(cells, driver, inputs, net_pins, macro, sizes)
        print(f"\nnets round {macro}: {sum(counts.values())}")
        for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
            print(f"  {count:>5}  {unit}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
