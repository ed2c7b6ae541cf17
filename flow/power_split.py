#!/usr/bin/env python3
"""Power of a signed-off layout by class and by unit.

The classes are the sign-off run's own figures. The units come from its per-instance report: a cell whose
name keeps its hierarchy belongs to that unit, and a flattened cell (synthesis and the layout's repair name
them without a hierarchy) is given the unit of the nearest named cell that it drives, found through the
final netlist.
"""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

CLASSES = [("clock network", "clock_power_mw"), ("sequential", "sequential_power_mw"),
           ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"),
           ("leakage", "leakage_power_mw"), ("internal", "internal_power_mw"),
           ("switching", "switching_power_mw"), ("total", "power_mw")]
OUTPUT_PINS = re.compile(r"^(X|Y|Q|Q_N|GCLK|L_HI|L_LO|[AB]_DOUT(\[\d+\])?)$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def unit_of(name):
    if name.startswith(("clkbuf_", "clkload", "macro_clock_")):
        return "clock tree"
    if name.startswith("spare_"):
        return "spare cells"
    parts = name.split(".")
    if len(parts) == 1:
        return None
    depth = 3 if parts[:2] == ["u_deskew", "u_fft"] else 2
    return ".".join(parts[:min(depth, len(parts) - 1)])


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    drivers = {}
    inputs = collections.defaultdict(list)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "assign", "endmodule", "module")):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        name = match.group(2).replace("\\", "")
        for pin, net in CONNECTION.findall(match.group(3)):
            net = net.replace("\\", "").strip()
            if not net:
                continue
            if OUTPUT_PINS.match(pin):
                drivers[net] = name
            else:
                inputs[name].append(net)
    return drivers, inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the sign-off run's folder (report.json, power/instances.tsv)")
    parser.add_argument("netlist", help="the final netlist")
    parser.add_argument("--top", type=int, default=40, help="units listed")
    args = parser.parse_args()

    run = Path(args.run)
    figures = json.loads((run / "report.json").read_text())["figures"]
    table = run / "power" / "instances.tsv"
    rows = []
    with open(table) as report:
        header = report.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{table}: unexpected header {header}")
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{table}: unparsed line {line!r}")
            rows.append((fields[0], fields[1], *map(float, fields[2:])))

    drivers, inputs = read_netlist(args.netlist)
    unit = {name: unit_of(name) for name, *_ in rows}
    # nearest named load, breadth first from every named cell back through its drivers
    frontier = [name for name, value in unit.items() if value]
    while frontier:
        following = []
        for name in frontier:
            for net in inputs.get(name, []):
                driver = drivers.get(net)
                if driver in unit and unit[driver] is None:
                    unit[driver] = unit[name]
                    following.append(driver)
        frontier = following

    totals = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, total in rows:
        if total == 0.0 or (leakage == total and cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna"))):
            key = "physical cells"
        else:
            key = unit[name] or "ports and unreached"
        entry = totals[key]
        entry[0] += 1
        entry[1] += int("df" in cell)
        entry[2] += internal
        entry[3] += switching
        entry[4] += total
    whole = sum(entry[4] for entry in totals.values())
    if abs(whole * 1e3 - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        sys.exit(f"the instances add up to {whole * 1e3:.2f} mW, the run reports {figures['power_mw']:.2f} mW")

    print("class           mW")
    for label, key in CLASSES:
        if key not in figures:
            sys.exit(f"{run / 'report.json'} has no {key}")
        print(f"{label:15s} {figures[key]:7.2f}")
    print()
    print(f"{'unit':40s} {'cells':>6s} {'flops':>6s} {'internal':>9s} {'switching':>9s} {'total mW':>9s} {'share':>6s}")
    ordered = sorted(totals.items(), key=lambda item: -item[1][4])
    for key, (cells, flops, internal, switching, total) in ordered[:args.top]:
        print(f"{key:40s} {cells:6d} {flops:6d} {internal * 1e3:9.2f} {switching * 1e3:9.2f} {total * 1e3:9.2f} "
              f"{100 * total / whole:5.1f}%")
    rest = ordered[args.top:]
    if rest:
        print(f"{'other ' + str(len(rest)) + ' units':40s} {sum(e[0] for _, e in rest):6d} "
              f"{sum(e[1] for _, e in rest):6d} {sum(e[2] for _, e in rest) * 1e3:9.2f} "
              f"{sum(e[3] for _, e in rest) * 1e3:9.2f} {sum(e[4] for _, e in rest) * 1e3:9.2f}")
    print(f"{'total':40s} {sum(e[0] for e in totals.values()):6d} {sum(e[1] for e in totals.values()):6d} "
          f"{'':9s} {'':9s} {whole * 1e3:9.2f}")


if __name__ == "__main__":
    main()
