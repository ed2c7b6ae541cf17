#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, as reStructuredText tables."""

import argparse
import re
import sys
import textwrap

COUNT = 5
GROUPS = (
    ("setup", "max", "func", "slow_1p08V_125C"),
    ("setup", "max", "bist", "slow_1p08V_125C"),
    ("hold", "min", "func", "fast_1p32V_m40C"),
    ("hold", "min", "bist", "fast_1p32V_m40C"),
)
UNITS = (
    ("twiddle multipliers", r"^u_deskew\.u_fft\.gen_level\[\d+\]\.gen_twiddle\."),
    ("bank rotation into the interpolator", r"^u_phase_path\.u_history\.tap_"),
    ("Farrow interpolator", r"^u_phase_path\.u_farrow\."),
)
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
SLACK = re.compile(r"^(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
ROUNDING = 0.0002


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def parse_row(line):
    """Numbers, edge and description of one row of a path table, or None."""
    tokens = line.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(float(tokens.pop(0)))
    edge = tokens.pop(0) if tokens and tokens[0] in ("^", "v") else ""
    description = " ".join(tokens)
    if not description or re.match(r"^[-.\d]", description) or len(numbers) not in (1, 2, 3, 5):
        return None
    row = {"numbers": numbers, "edge": edge, "description": description, "text": line.rstrip(),
           "time": numbers[-1], "delay": numbers[-2] if len(numbers) >= 2 else None,
           "fanout": int(numbers[0]) if len(numbers) == 5 else None,
           "load": numbers[1] if len(numbers) == 5 else None}
    pin = re.match(r"^(\S+) \((in|out|[\w.]+)\)$", description)
    if edge and pin:
        row["pin"] = pin.group(1)
        row["cell"] = pin.group(2)
    return row


def parse_path(lines, path, first):
    """One path from its Startpoint line to its slack line."""
    header = {}
    at = first
    while at < len(lines) and not lines[at].startswith("Fanout"):
        line = lines[at]
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if line.startswith(key + ":"):
                header[key] = line.split(":", 1)[1].strip()
        at += 1
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in header:
            raise InputError(f"{path}:{first + 1}: the path has no {key} line")
    if at == len(lines):
        raise InputError(f"{path}:{first + 1}: the path has no table")

    sections = [[]]
    slack = None
    at += 1
    while at < len(lines):
        line = lines[at]
        text = line.strip()
        at += 1
        if not text or set(text) == {"-"}:
            continue
        if text.startswith("Startpoint:"):
            break
        match = SLACK.match(text)
        if match:
            slack = float(match.group(1))
            slack_line = line.rstrip()
            break
        row = parse_row(line)
        if row is None:
            raise InputError(f"{path}:{at}: cannot read the row '{text}'")
        row["line"] = at
        before = sections[-1][-1]["time"] if sections[-1] else 0.0
        if row["delay"] is not None and abs(before + row["delay"] - row["time"]) > ROUNDING:
            raise InputError(f"{path}:{at}: the delay and time of '{text}' do not add up")
        sections[-1].append(row)
        if row["description"] in ("data arrival time", "data required time") and len(row["numbers"]) == 1:
            sections.append([])
    if slack is None:
        raise InputError(f"{path}:{first + 1}: the path to {header['Endpoint'].split()[0]} ends without a slack line")
    if len(sections) < 3 or not sections[0] or not sections[1]:
        raise InputError(f"{path}:{first + 1}: the path has no data arrival or required time")

    arrival_rows, required_rows = sections[0], sections[1]
    arrival = arrival_rows[-1]["time"]
    required = required_rows[-1]["time"]
    minimum = header["Path Type"] == "min"
    if abs((arrival - required if minimum else required - arrival) - slack) > ROUNDING:
        raise InputError(f"{path}:{first + 1}: slack {slack} does not follow from arrival {arrival} "
                         f"and required time {required}")

    # launch clock, then data
    start = header["Startpoint"].split()[0]
    pins = [index for index, row in enumerate(arrival_rows) if "pin" in row]
    launch_index = None
    for index, row in enumerate(arrival_rows):
        if row["description"] == "input external delay":
            launch_index = index
            break
        if "pin" in row and row["pin"].rsplit("/", 1)[0] == start and row["fanout"] is None:
            launch_index = index
            break
    if launch_index is None or not pins:
        raise InputError(f"{path}:{first + 1}: the launch of {start} is not found")
    clock_pins = [index for index in pins if index <= launch_index]
    edge_time = arrival_rows[0]["time"] if arrival_rows[0]["description"].startswith("clock ") else 0.0
    launch_clock = arrival_rows[clock_pins[-1]]["time"] - edge_time if clock_pins else None
    data_rows = [row for row in arrival_rows[launch_index + 1:-1] if "pin" in row]
    if not data_rows:
        raise InputError(f"{path}:{first + 1}: the path to {header['Endpoint'].split()[0]} has no data rows")
    end_row = data_rows[-1]

    capture_pins = [row for row in required_rows if "pin" in row]
    capture_clock = None
    if capture_pins and required_rows[0]["description"].startswith("clock "):
        capture_clock = capture_pins[-1]["time"] - required_rows[0]["time"]
    checks = [row for row in required_rows if re.match(r"^(library|output external)", row["description"])]

    cells = [row for row in data_rows if row["fanout"] is not None and row["cell"] not in ("in", "out")]
    if cells and cells[0]["pin"].rsplit("/", 1)[0] == start:
        cells = cells[1:]
    largest = max(data_rows, key=lambda row: row["delay"])
    return at, {
        "start": start, "end_pin": end_row["pin"],
        "group": header["Path Group"], "slack": slack, "arrival": arrival, "cells": len(cells),
        "launch": launch_clock, "capture": capture_clock, "largest": largest,
        "quote": [arrival_rows[clock_pins[-1]]] if clock_pins else [],
        "rows": data_rows, "capture_row": capture_pins[-1] if capture_pins else None, "checks": checks,
        "slack_line": slack_line,
    }


def read_report(path):
    lines = read_lines(path)
    paths = []
    at = 0
    while at < len(lines):
        line = lines[at]
        if line.startswith("Startpoint:"):
            at, found = parse_path(lines, path, at)
            paths.append(found)
            continue
        if line.strip() and not re.match(r"^(\[WARNING|Warning:)", line):
            raise InputError(f"{path}:{at + 1}: cannot read '{line.strip()}' outside a path")
        at += 1
    if not paths:
        raise InputError(f"{path}: the report holds no path")
    return paths


def read_slacks(path, side):
    slacks = {}
    for number, line in enumerate(read_lines(path), start=1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or not NUMBER.match(fields[4]):
            raise InputError(f"{path}:{number}: cannot read the slack line")
        if fields[1] == side:
            pin, value = fields[5], float(fields[4])
            slacks[pin] = min(value, slacks.get(pin, value))
    if not slacks:
        raise InputError(f"{path}: no {side} slack")
    return slacks


def step(row):
    # The report leaves out input pins, so the delay of a cell row includes the wire into that cell.
    if row["fanout"] is None:
        return f"{row['delay']:.3f} wire into ``{row['pin']}``"
    return (f"{row['delay']:.3f} at ``{row['pin'].rsplit('/', 1)[0]}`` ({row['cell']}, "
            f"{row['load']:.1f} fF, fanout {row['fanout']})")


def clock(value):
    return "" if value is None else f"{value:.3f}"


def table(check, side, mode, corner, ranked, paths, endpoints):
    by_pin = {path["end_pin"]: path for path in paths}
    missing = [pin for pin, _ in ranked if pin not in by_pin]
    out = [f".. list-table:: {check.capitalize()}, ``{mode}``, {corner}", "   :header-rows: 1", ""]
    out += ["   * - " + "\n     - ".join(("Rank", "Startpoint", "Endpoint", "Slack (ns)", "Cells",
                                          "Arrival (ns)", "Launch clock (ns)", "Capture clock (ns)",
                                          "Largest step (ns)"))]
    for rank, (pin, slack) in enumerate(ranked, start=1):
        path = by_pin.get(pin)
        if path is None:
            cells = (str(rank), "not in the report", f"``{pin}``", f"{slack:+.4f}", "", "", "", "", "")
        else:
            cells = (str(rank), f"``{path['start']}``", f"``{pin}``", f"{path['slack']:+.4f}", str(path["cells"]),
                     f"{path['arrival']:.3f}", clock(path["launch"]), clock(path["capture"]), step(path["largest"]))
        out.append("\n".join(("   * -" if index == 0 else "     -") + (" " + cell if cell else "")
                              for index, cell in enumerate(cells)))
    out.append("")
    groups = {}
    for path in paths:
        groups[path["group"]] = groups.get(path["group"], 0) + 1
    held = ", ".join(f"{count} in {group}" for group, count in groups.items())
    note = (f"Ranked by the slack of each of the {endpoints} endpoints that ``sta.tsv`` lists for {side} delay, "
            f"with each path taken from ``{check}.rpt``, which holds {len(paths)} paths ({held}).")
    if len(paths) < COUNT:
        note += f" The report holds fewer than {COUNT} paths."
    if missing:
        note += f" {len(missing)} of the {len(ranked)} worst endpoints have no path in the report."
    out += textwrap.wrap(note, 79) + [""]

    for rank, (pin, _) in enumerate(ranked, start=1):
        path = by_pin.get(pin)
        if path is None:
            continue
        quote = list(path["quote"])
        for row in (path["rows"][0], path["largest"], path["rows"][-1], path["capture_row"], *path["checks"]):
            if row is not None and row not in quote:
                quote.append(row)
        out += [f"Path {rank} of ``{mode}`` {check}, group {path['group']}::", ""]
        out += ["    " + row["text"] for row in sorted(quote, key=lambda row: row["line"])]
        out += ["    " + path["slack_line"], ""]
    return out, missing


def units(mode, corner, slacks):
    ordered = sorted(slacks.values())
    out = [f".. list-table:: Named units, setup, ``{mode}``, {corner}", "   :header-rows: 1", "",
           "   * - Unit\n     - Endpoints\n     - Worst endpoint\n     - Slack (ns)\n     - Rank"]
    for name, pattern in UNITS:
        matched = {pin: value for pin, value in slacks.items() if re.search(pattern, pin)}
        if not matched:
            raise InputError(f"no {corner} {mode} endpoint matches {pattern}")
        pin = min(matched, key=lambda key: (matched[key], key))
        rank = sum(1 for value in ordered if value < matched[pin]) + 1
        out.append(f"   * - {name}\n     - {len(matched)}\n     - ``{pin}``\n     - {matched[pin]:+.4f}\n"
                   f"     - {rank} of {len(slacks)}")
    return out + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", nargs="?", default="build/signoff/pnc", help="sign-off output folder")
    args = parser.parse_args()

    out = []
    try:
        for check, side, mode, corner in GROUPS:
            folder = f"{args.run.rstrip('/')}/timing/{mode}/{corner}"
            paths = read_report(f"{folder}/{check}.rpt")
            slacks = read_slacks(f"{folder}/sta.tsv", side)
            ranked = sorted(slacks.items(), key=lambda item: (item[1], item[0]))[:COUNT]
            for path in paths:
                if path["end_pin"] in slacks and abs(slacks[path["end_pin"]] - path["slack"]) > ROUNDING:
                    raise InputError(f"{folder}: {path['end_pin']} has slack {path['slack']} in {check}.rpt "
                                     f"and {slacks[path['end_pin']]} in sta.tsv")
            lines, missing = table(check, side, mode, corner, ranked, paths, len(slacks))
            if len(missing) == len(ranked):
                raise InputError(f"{folder}/{check}.rpt: none of the {len(ranked)} worst endpoints has a path")
            out += lines
            if check == "setup":
                out += units(mode, corner, slacks)
    except InputError as error:
        print(f"worst paths: FAIL, {error}", file=sys.stderr)
        return 1
    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
