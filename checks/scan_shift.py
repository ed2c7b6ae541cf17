#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a layout netlist and check that it comes out intact."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

CHAINS = 8
SHIFT_PERIOD_NS = 40.0
EXTRA_CYCLES = 256

# cells that a chain may pass through between two scan flops, with their input and output pins
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")

TOKEN = re.compile(r"""
      (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>\d+)
    | (?P<symbol>\S)
""", re.VERBOSE | re.DOTALL)

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v", f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
MACRO_MODELS = [
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
]
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift.sv")


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "comment":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def read_netlist(path, top):
    """Return {instance: (cell, {pin: net})} of the top module, nets as plain names with any bit index."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    instances = {}
    position = 0
    inside = False
    while position < len(stream):
        kind, value = stream[position]
        if not inside:
            if value == "module" and stream[position + 1][1] == top:
                inside = True
                position = skip_to(stream, position, ";")
            position += 1
            continue
        if value == "endmodule":
            return instances
        if value in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            if value == "assign":
                raise NetlistError(f"{path}: assign statements are not followed")
            position = skip_to(stream, position, ";") + 1
            continue
        cell = value
        name = stream[position + 1][1]
        if stream[position + 2][1] != "(":
            raise NetlistError(f"{path}: cannot read the statement at {cell} {name}")
        position, pins = read_connections(stream, position + 3)
        instances[name] = (cell, pins)
    raise NetlistError(f"{path}: module {top} not found or not closed")


def skip_to(stream, position, symbol):
    while stream[position][1] != symbol:
        position += 1
    return position


def read_connections(stream, position):
    pins = {}
    while stream[position][1] != ")":
        if stream[position][1] == ",":
            position += 1
            continue
        if stream[position][1] != ".":
            raise NetlistError(f"positional connection near {stream[position][1]}")
        pin = stream[position + 1][1]
        position += 3
        depth = 0
        expression = []
        while depth > 0 or stream[position][1] != ")":
            symbol = stream[position][1]
            depth += symbol in "({"
            depth -= symbol in ")}"
            expression.append(stream[position])
            position += 1
        position += 1
        pins[pin] = net_name(expression)
    return position + 2, pins


def net_name(expression):
    """A single net or bit as a name; None for constants, buses, slices and concatenations."""
    if len(expression) == 1 and expression[0][0] in ("name", "escaped"):
        return expression[0][1]
    if (len(expression) == 4 and expression[0][0] in ("name", "escaped") and expression[1][1] == "["
            and expression[2][0] == "number" and expression[3][1] == "]"):
        return f"{expression[0][1]}[{expression[2][1]}]"
    return None


def pass_cell(cell):
    for pattern, input_pin, output_pin, inverting in PASS_CELLS:
        if pattern.match(cell):
            return input_pin, output_pin, inverting
    return None


def trace_chains(instances, chains):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None:
                loads[net].append((name, pin))

    def next_stage(net, end_port):
        """Follow buffers and inverters from net to the scan flops' data inputs and the chain's port."""
        found = []
        frontier = [(net, False)]
        seen = set()
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end_port:
                found.append(("port", end_port, inverted))
            for name, pin in loads[current]:
                cell, pins = instances[name]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", name, inverted))
                    continue
                through = pass_cell(cell)
                if through and pin == through[0] and pins.get(through[1]):
                    frontier.append((pins[through[1]], inverted ^ through[2]))
        return found

    result = []
    for chain in range(chains):
        end_port = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        flops = []
        inverted = False
        visited = set()
        while True:
            found = next_stage(net, end_port)
            where = flops[-1] if flops else f"scan_in[{chain}]"
            if not found:
                raise NetlistError(f"chain {chain}: open after {where}")
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:4])
                raise NetlistError(f"chain {chain}: {where} reaches {len(found)} scan inputs ({names})")
            kind, name, flipped = found[0]
            inverted ^= flipped
            if kind == "port":
                break
            if name in visited:
                raise NetlistError(f"chain {chain}: loops back to {name}")
            visited.add(name)
            flops.append(name)
            cell, pins = instances[name]
            if pins.get("Q"):
                net = pins["Q"]
            elif pins.get("Q_N"):
                net = pins["Q_N"]
                inverted = not inverted
            else:
                raise NetlistError(f"chain {chain}: {name} has no output net")
        result.append((flops, inverted))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", required=True, help="command that runs: WORK TOP FILELIST PLUSARGS...")
    parser.add_argument("--top", default="pnc")
    args = parser.parse_args()

    try:
        instances = read_netlist(args.netlist, args.top)
        chains = trace_chains(instances, CHAINS)
    except (NetlistError, OSError, IndexError) as error:
        print(f"scan shift: FAIL, {error}")
        return 1

    lengths = [len(flops) for flops, _ in chains]
    flop_count = sum(1 for cell, _ in instances.values() if SCAN_FLOP.match(cell))
    print(f"{args.netlist}: {len(instances)} instances, {flop_count} scan flops, "
          f"{sum(lengths)} on {CHAINS} chains")
    if sum(lengths) != flop_count:
        print(f"scan shift: FAIL, {flop_count - sum(lengths)} scan flops lie on no chain")
        return 1

    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        out.write("+define+FUNCTIONAL\n")
        for path in CELL_MODELS + MACRO_MODELS + [os.path.abspath(args.netlist), BENCH]:
            out.write(os.path.abspath(path) + "\n")

    plusargs = [f"+period_ns={SHIFT_PERIOD_NS}", f"+cycles={max(lengths) + EXTRA_CYCLES}"]
    for chain, (flops, inverted) in enumerate(chains):
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={int(inverted)}"]
    log = os.path.join(args.out, "simulation.log")
    with open(log, "w") as handle:
        status = subprocess.call(args.simulator.split() + [args.out, "scan_shift", file_list] + plusargs,
                                 stdout=handle, stderr=subprocess.STDOUT)

    results = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"chain (\d+): (\d+) flops, (\d+) bits compared, (\d+) wrong", line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]

    print(f"{'chain':>5} {'flops':>6} {'inverted':>8} {'compared':>8} {'wrong':>6}  first flop, last flop")
    bad = []
    for chain, (flops, inverted) in enumerate(chains):
        length, compared, wrong = results.get(chain, (None, 0, None))
        if not (length == len(flops) and compared >= EXTRA_CYCLES and wrong == 0):
            bad.append(str(chain))
        print(f"{chain:>5} {len(flops):>6} {'yes' if inverted else 'no':>8} {compared:>8} "
              f"{'-' if wrong is None else wrong:>6}  {flops[0]}, {flops[-1]}")
    print(f"chain lengths {min(lengths)} to {max(lengths)}, spread {100.0 * (max(lengths) - min(lengths)) / max(lengths):.1f}%")
    if bad or status != 0:
        print(f"scan shift: FAIL on chains {', '.join(bad) or 'none'} (simulator exit {status}, see {log})")
        return 1
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
