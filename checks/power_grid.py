#!/usr/bin/env python3
"""Static IR drop and supply current density at 1.25 times the workload's power, from a sign-off run's IR results."""

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

POWER_MARGIN = 1.25
SUPPLY_VOLTS = 1.2
DROP_SHARE = 0.02
CURRENT_SHARE = 0.7
BUCKET_UM = 20.0

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
TECH_LEF = f"{KIT}/sg13g2_stdcell/lef/sg13g2_tech.lef"
CELL_LEFS = [f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + [
    f"{KIT}/sg13g2_sram/lef/{name}.lef" for name in
    ("RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")]


class InputError(Exception):
    pass


def lef_statements(path):
    """Yield the tokens of every statement. Block headers such as 'LAYER Metal1' stand on lines of their own."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    for line in lines:
        for piece in line.split("#")[0].split(";"):
            tokens = piece.split()
            if tokens:
                # keywords are not case-sensitive, and the kit writes some as "Via" and "ViaRULE"
                yield [tokens[0].upper()] + tokens[1:]


BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
UNNAMED_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}


def lef_blocks(path):
    """Yield (kind, name, statements) for every top-level block of a LEF."""
    block = None
    for tokens in lef_statements(path):
        if block is None:
            if tokens[0] in BLOCKS and len(tokens) >= 2:
                block = (tokens[0], tokens[1], [])
            elif tokens[0] in UNNAMED_BLOCKS and len(tokens) == 1:
                block = (tokens[0], tokens[0], [])
            continue
        if tokens == ["END", block[1]]:
            yield block
            block = None
        else:
            block[2].append(tokens)
    if block is not None:
        raise InputError(f"{path}: {block[0]} {block[1]} is not closed")


def read_tech_lef(path):
    """Current limits (mA per um of width, or per cut) and cut layers, and the fixed vias' cuts."""
    limits = {}
    cut_layers = set()
    vias = []
    for kind, name, statements in lef_blocks(path):
        if kind == "LAYER":
            for tokens in statements:
                if tokens[:2] == ["TYPE", "CUT"]:
                    cut_layers.add(name)
                elif tokens[0] == "DCCURRENTDENSITY":
                    if len(tokens) != 3 or tokens[1] != "AVERAGE":
                        raise InputError(f"{path}: DCCURRENTDENSITY of {name} is a table, which is not read")
                    limits[name] = float(tokens[2])
        elif kind == "VIA":
            boxes = defaultdict(list)
            layer = None
            for tokens in statements:
                if tokens[0] == "LAYER":
                    layer = tokens[1]
                elif tokens[0] == "RECT":
                    boxes[layer].append([float(value) for value in tokens[1:5]])
            vias.append((name, boxes))
    if not limits:
        raise InputError(f"{path}: no DCCURRENTDENSITY found")
    fixed = {}
    for name, boxes in vias:
        cut = [layer for layer in boxes if layer in cut_layers]
        metals = [layer for layer in boxes if layer not in cut_layers]
        if len(cut) == 1 and len(metals) == 2:
            fixed[name] = {"cut": cut[0], "metals": set(metals), "cuts": len(boxes[cut[0]]),
                           "box": union([box for layer in metals for box in boxes[layer]]),
                           "metal_boxes": [(layer, box) for layer in metals for box in boxes[layer]]}
    return limits, cut_layers, fixed


def read_cell_lef(path):
    """Size and supply pin rectangles of each cell or macro in one LEF."""
    macros = {}
    for kind, name, statements in lef_blocks(path):
        if kind != "MACRO":
            continue
        size = None
        block = False
        pins = {}
        pin = None
        for tokens in statements:
            if tokens[0] == "CLASS":
                block = tokens[1] == "BLOCK"
            elif tokens[0] == "SIZE":
                size = (float(tokens[1]), float(tokens[3]))
            elif tokens[0] == "PIN":
                pin, use, layer, shapes = tokens[1], None, None, []
            elif pin and tokens[0] == "USE":
                use = tokens[1]
            elif pin and tokens[0] == "LAYER":
                layer = tokens[1]
            elif pin and tokens[0] == "RECT":
                shapes.append((layer, [float(value) for value in tokens[1:5]]))
            elif pin and tokens == ["END", pin]:
                if use in ("POWER", "GROUND"):
                    pins[pin] = shapes
                pin = None
        if size is None:
            raise InputError(f"{path}: macro {name} has no SIZE")
        macros[name] = (size, pins, block)
    return macros


def union(boxes):
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


def def_sections(path, names):
    """Text of the named sections of a DEF, and its units."""
    sections = {}
    units = None
    current = None
    lines = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in names and len(words) >= 2:
                    current, lines = words[0], []
                continue
            if words[0] == "END" and words[1:2] == [current]:
                sections[current] = " ".join(lines)
                current = None
                continue
            lines.append(line.strip())
    if units is None:
        raise InputError(f"{path}: no UNITS")
    for name in names:
        if name not in sections and name != "VIAS":
            raise InputError(f"{path}: no {name} section")
    return sections, units


def def_statements(text):
    for statement in text.split(";"):
        tokens = statement.split()
        if tokens:
            if tokens[0] != "-":
                raise InputError(f"DEF statement does not start with '-': {' '.join(tokens[:6])}")
            yield tokens


def read_def(path, tech_vias, cut_layers, cells):
    sections, units = def_sections(path, ["VIAS", "COMPONENTS", "PINS", "SPECIALNETS"])
    scale = 1.0 / units

    vias = dict(tech_vias)
    for tokens in def_statements(sections.get("VIAS", "")):
        vias[tokens[1]] = generated_via(tokens, scale, cut_layers)

    placed = []
    for tokens in def_statements(sections["COMPONENTS"]):
        master = tokens[2]
        if master not in cells:
            raise InputError(f"{path}: no LEF for {master} of {tokens[1]}")
        if not cells[master][1]:
            continue
        if "(" not in tokens:
            raise InputError(f"{path}: {tokens[1]} is not placed")
        at = tokens.index("(")
        x, y = float(tokens[at + 1]) * scale, float(tokens[at + 2]) * scale
        placed.append((tokens[1], master, x, y, tokens[at + 4]))

    nets = {}
    for tokens in def_statements(sections["SPECIALNETS"]):
        net = special_net(tokens, scale, vias)
        if net["use"] in ("POWER", "GROUND"):
            nets[net["name"]] = net

    for tokens in def_statements(sections["PINS"]):
        name = tokens[tokens.index("NET") + 1] if "NET" in tokens else None
        if name in nets:
            nets[name]["wires"].extend(pin_shapes(tokens, scale))

    # Macro pins carry the macro's whole current and are judged. Standard cell pins only lead a cell's own
    # current off the rail and are the kit's, so they are only recognized.
    for instance, master, x, y, orientation in placed:
        size, pins, block = cells[master]
        for net in nets.values():
            for pin in net["cell_pins"]:
                for layer, box in pins.get(pin, []):
                    net["wires" if block else "cell_shapes"].append((layer, place(box, x, y, size, orientation, instance)))

    # a via's metal counts as wire of its two layers
    for net in nets.values():
        for via, x, y in net["vias"]:
            for layer, box in via["metal_boxes"]:
                net["wires"].append((layer, [box[0] + x, box[1] + y, box[2] + x, box[3] + y]))
    return nets


def generated_via(tokens, scale, cut_layers):
    options = {}
    position = 2
    while position < len(tokens):
        if tokens[position] != "+":
            raise InputError(f"via {tokens[1]}: cannot read '{tokens[position]}'")
        key = tokens[position + 1]
        end = position + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        options.setdefault(key, []).append(tokens[position + 2:end])
        position = end
    if "RECT" in options:
        cuts = defaultdict(int)
        boxes = defaultdict(list)
        for values in options["RECT"]:
            layer = values[0]
            numbers = [float(value) * scale for value in values if re.match(r"^-?[\d.]+$", value)]
            cuts[layer] += 1
            boxes[layer].append(numbers[:4])
        cut = [layer for layer in cuts if layer in cut_layers]
        metals = [layer for layer in boxes if layer not in cut_layers]
        if len(cut) != 1 or len(metals) != 2:
            raise InputError(f"via {tokens[1]}: no single cut layer between two metals")
        return {"cut": cut[0], "metals": set(metals), "cuts": cuts[cut[0]],
                "box": union([box for layer in metals for box in boxes[layer]]),
                "metal_boxes": [(layer, box) for layer in metals for box in boxes[layer]]}
    for key in options:
        if key not in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN"):
            raise InputError(f"via {tokens[1]}: option {key} is not read")
    try:
        bottom, cut, top = options["LAYERS"][0]
        cut_x, cut_y = (float(value) * scale for value in options["CUTSIZE"][0])
        space_x, space_y = (float(value) * scale for value in options["CUTSPACING"][0])
        rows, columns = (int(value) for value in options.get("ROWCOL", [["1", "1"]])[0])
        enclosure = [float(value) * scale for value in options["ENCLOSURE"][0]]
        origin_x, origin_y = (float(value) * scale for value in options.get("ORIGIN", [["0", "0"]])[0])
    except (KeyError, ValueError) as error:
        raise InputError(f"via {tokens[1]}: cannot read its array ({error})")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    metal_boxes = []
    for layer, margin_x, margin_y in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
        metal_boxes.append((layer, [origin_x - width / 2 - margin_x, origin_y - height / 2 - margin_y,
                                    origin_x + width / 2 + margin_x, origin_y + height / 2 + margin_y]))
    return {"cut": cut, "metals": {bottom, top}, "cuts": rows * columns,
            "box": union([box for _, box in metal_boxes]), "metal_boxes": metal_boxes}


def special_net(tokens, scale, vias):
    net = {"name": tokens[1], "use": None, "wires": [], "vias": [], "cell_pins": set(), "cell_shapes": []}
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        if tokens[position + 1] == "*":
            net["cell_pins"].add(tokens[position + 2])
        position = tokens.index(")", position) + 1
    while position < len(tokens):
        if tokens[position] != "+":
            raise InputError(f"special net {net['name']}: cannot read '{tokens[position]}'")
        key = tokens[position + 1]
        position += 2
        if key == "USE":
            net["use"] = tokens[position]
            position += 1
        elif key in ("ROUTED", "FIXED", "COVER"):
            position = wiring(tokens, position, scale, vias, net)
        elif key == "RECT":
            layer = tokens[position]
            numbers = [float(value) * scale for value in tokens[position + 1:position + 9] if value not in "()"]
            net["wires"].append((layer, normal(numbers[:4])))
            position += 9
        else:
            raise InputError(f"special net {net['name']}: option {key} is not read")
    return net


def wiring(tokens, position, scale, vias, net):
    """Read paths up to the next net option; wires become rectangles and vias their placed boxes."""
    while True:
        layer = tokens[position]
        width = float(tokens[position + 1]) * scale
        position += 2
        while tokens[position] == "+" and tokens[position + 1] in ("SHAPE", "MASK"):
            position += 3
        if tokens[position] == "+" and tokens[position + 1] == "STYLE":
            raise InputError(f"special net {net['name']}: STYLE wires are not read")
        points = []
        while position < len(tokens) and tokens[position] not in ("NEW", "+"):
            if tokens[position] == "(":
                x, y = tokens[position + 1], tokens[position + 2]
                last = points[-1] if points else (None, None)
                point = (last[0] if x == "*" else float(x) * scale, last[1] if y == "*" else float(y) * scale)
                if None in point:
                    raise InputError(f"special net {net['name']}: a path starts with '*'")
                points.append(point)
                position = tokens.index(")", position) + 1
                continue
            name = tokens[position]
            if name not in vias:
                raise InputError(f"special net {net['name']}: unknown via {name}")
            if not points:
                raise InputError(f"special net {net['name']}: via {name} without a point")
            position += 1
            copies = [(0, 0)]
            if position < len(tokens) and tokens[position] == "DO":
                count_x, count_y = int(tokens[position + 1]), int(tokens[position + 3])
                step_x, step_y = float(tokens[position + 5]) * scale, float(tokens[position + 6]) * scale
                copies = [(i * step_x, j * step_y) for i in range(count_x) for j in range(count_y)]
                position += 7
            for dx, dy in copies:
                net["vias"].append((vias[name], points[-1][0] + dx, points[-1][1] + dy))
        for start, end in zip(points, points[1:]):
            half = width / 2
            net["wires"].append((layer, [min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                         max(start[0], end[0]) + half, max(start[1], end[1]) + half]))
        if position < len(tokens) and tokens[position] == "NEW":
            position += 1
        else:
            return position


def pin_shapes(tokens, scale):
    shapes = []
    layer = None
    box = None
    position = 0
    while position < len(tokens):
        if tokens[position] == "LAYER":
            layer = tokens[position + 1]
            numbers = [float(value) * scale for value in tokens[position + 2:position + 10] if value not in "()"]
            box = normal(numbers[:4])
            position += 10
        elif tokens[position] in ("FIXED", "PLACED", "COVER") and layer:
            x, y = float(tokens[position + 2]) * scale, float(tokens[position + 3]) * scale
            if tokens[position + 5] != "N":
                raise InputError(f"supply pin shape with orientation {tokens[position + 5]} is not read")
            shapes.append((layer, [box[0] + x, box[1] + y, box[2] + x, box[3] + y]))
            position += 6
        else:
            position += 1
    return shapes


def normal(box):
    return [min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])]


def place(box, x, y, size, orientation, instance):
    width, height = size
    if orientation == "N":
        return [x + box[0], y + box[1], x + box[2], y + box[3]]
    if orientation == "FS":
        return [x + box[0], y + height - box[3], x + box[2], y + height - box[1]]
    if orientation == "S":
        return [x + width - box[2], y + height - box[3], x + width - box[0], y + height - box[1]]
    if orientation == "FN":
        return [x + width - box[2], y + box[1], x + width - box[0], y + box[3]]
    raise InputError(f"macro {instance}: orientation {orientation} is not read")


class Buckets:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, key, box, item):
        for i in range(math.floor(box[0] / BUCKET_UM), math.floor(box[2] / BUCKET_UM) + 1):
            for j in range(math.floor(box[1] / BUCKET_UM), math.floor(box[3] / BUCKET_UM) + 1):
                self.cells[(key, i, j)].append((box, item))

    def at(self, key, x, y):
        return self.cells.get((key, math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)), [])

    def around(self, key, x, y):
        i, j = math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)
        return [entry for di in (-1, 0, 1) for dj in (-1, 0, 1) for entry in self.cells.get((key, i + di, j + dj), [])]


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def inside(box, x, y, tolerance=1e-3):
    return box[0] - tolerance <= x <= box[2] + tolerance and box[1] - tolerance <= y <= box[3] + tolerance


def read_rows(path, columns):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [name.strip() for name in header] != columns:
            raise InputError(f"{path}: header is not {','.join(columns)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                raise InputError(f"{path}:{number}: {len(row)} fields, not {len(columns)}")
            yield number, row


CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}:{line}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{path}:{line}: '{text}' is not a finite number")
    return value


def worst_drop(path, ground):
    worst = None
    for line, row in read_rows(path, VOLTAGE_COLUMNS):
        volts = number(row[5], path, line)
        drop = volts if ground else SUPPLY_VOLTS - volts
        if worst is None or drop > worst[0]:
            worst = (drop, row[0], number(row[3], path, line), number(row[4], path, line))
    if worst is None:
        raise InputError(f"{path}: no rows")
    return worst


def current_use(path, net, limits, cut_layers):
    """Worst share of the limit on each layer, at the margin's current."""
    wires = Buckets()
    for layer, box in net["wires"]:
        wires.add(layer, box, True)
    for layer, box in net["cell_shapes"]:
        wires.add(layer, box, False)
    vias = Buckets()
    for index, (via, x, y) in enumerate(net["vias"]):
        box = via["box"]
        vias.add(frozenset(via["metals"]), [box[0] + x, box[1] + y, box[2] + x, box[3] + y], index)

    worst = {}
    unmatched = defaultdict(int)
    in_cells = 0
    via_current = defaultdict(float)

    def judge(layer, use, text):
        if layer not in worst or use > worst[layer][0]:
            worst[layer] = (use, text)

    rows = 0
    for line, row in read_rows(path, CURRENT_COLUMNS):
        rows += 1
        layer0, layer1 = row[0], row[3]
        x0, y0, x1, y1 = (number(row[i], path, line) for i in (1, 2, 4, 5))
        amps = number(row[6], path, line) * POWER_MARGIN
        if layer0 == layer1:
            width = 0.0
            nearby = wires.at(layer0, x0, y0)
            for box, grid in nearby:
                if grid and inside(box, x0, y0) and inside(box, x1, y1):
                    across = box[3] - box[1] if abs(y1 - y0) < abs(x1 - x0) else box[2] - box[0]
                    width = max(width, across)
            if width == 0.0:
                ends = [[grid for box, grid in nearby + wires.at(layer0, x1, y1) if inside(box, x, y)]
                        for x, y in ((x0, y0), (x1, y1))]
                if all(ends) and not all(ends[0] + ends[1]):
                    in_cells += 1
                else:
                    unmatched[layer0] += 1
                continue
            if layer0 not in limits:
                raise InputError(f"{path}:{line}: no current limit for {layer0}")
            limit_ma = limits[layer0] * width
            judge(layer0, abs(amps) * 1e3 / limit_ma,
                  f"{abs(amps) * 1e3:.2f} mA in {width:g} um at ({x0:g}, {y0:g})")
        else:
            # The solver may put a via's nodes on its wires just beside it, so the segment goes to the
            # nearest via of its two layers within its own length.
            reach = max(math.hypot(x1 - x0, y1 - y0), 0.01)
            found = sorted((min(distance(box, x0, y0), distance(box, x1, y1)), index)
                           for box, index in vias.around(frozenset((layer0, layer1)), x0, y0))
            if not found or found[0][0] > reach:
                unmatched[f"{layer0}-{layer1}"] += 1
                continue
            via_current[found[0][1]] += abs(amps)
    if rows == 0:
        raise InputError(f"{path}: no rows")

    for index, amps in via_current.items():
        via, x, y = net["vias"][index]
        if via["cut"] not in limits:
            raise InputError(f"no current limit for {via['cut']}")
        limit_ma = limits[via["cut"]] * via["cuts"]
        judge(via["cut"], amps * 1e3 / limit_ma, f"{amps * 1e3:.2f} mA in {via['cuts']} cuts at ({x:g}, {y:g})")
    return worst, unmatched, in_cells, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder, holding ir/ and layout/final.def")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--cell-lef", action="append", help="LEF of the cells and macros (default: the kit's)")
    args = parser.parse_args()

    failed = False
    try:
        if not os.path.isdir(args.run):
            raise InputError(f"{args.run}: no such folder")
        for folder in ("ir", "layout"):
            if not os.path.isdir(os.path.join(args.run, folder)):
                raise InputError(f"{args.run}: no {folder} folder")
        limits, cut_layers, tech_vias = read_tech_lef(args.tech_lef)
        cells = {}
        for path in args.cell_lef or CELL_LEFS:
            cells.update(read_cell_lef(path))
        nets = read_def(os.path.join(args.run, "layout", "final.def"), tech_vias, cut_layers, cells)
        if not nets:
            raise InputError("the layout has no supply net")

        limit_mv = DROP_SHARE * SUPPLY_VOLTS * 1e3
        print(f"static drop at {POWER_MARGIN} times the workload's power, against {limit_mv:.0f} mV "
              f"({100 * DROP_SHARE:g}% of {SUPPLY_VOLTS} V)")
        print(f"{'net':<6} {'drop (mV)':>9} {'scaled (mV)':>11} {'limit (mV)':>10}  result  worst instance")
        drops = {}
        for name, net in sorted(nets.items()):
            drop, instance, x, y = worst_drop(os.path.join(args.run, "ir", f"{name}.voltage.csv"),
                                              net["use"] == "GROUND")
            scaled = drop * POWER_MARGIN * 1e3
            good = scaled <= limit_mv
            failed |= not good
            drops[name] = drop
            print(f"{name:<6} {drop * 1e3:>9.2f} {scaled:>11.2f} {limit_mv:>10.1f}  {'pass' if good else 'FAIL':<6}"
                  f"  {instance} ({x:g}, {y:g})")

        print(f"\ncurrent at {POWER_MARGIN} times the workload's power, against {100 * CURRENT_SHARE:g}% "
              f"of the DC limits of {os.path.basename(args.tech_lef)}")
        print(f"{'net':<6} {'layer':<10} {'limit':>11} {'use':>7}  result  worst")
        for name, net in sorted(nets.items()):
            path = os.path.join(args.run, "ir", f"{name}.current.csv")
            worst, unmatched, in_cells, rows = current_use(path, net, limits, cut_layers)
            for layer in sorted(worst, key=lambda layer: -worst[layer][0]):
                use, text = worst[layer]
                good = use <= CURRENT_SHARE
                failed |= not good
                unit = "mA/cut" if layer in cut_layers else "mA/um"
                print(f"{name:<6} {layer:<10} {limits[layer]:>4g} {unit:<6} {100 * use:>6.1f}%  "
                      f"{'pass' if good else 'FAIL':<6}  {text}")
            if in_cells:
                print(f"{name:<6} {in_cells} of {rows} segments run inside standard cells' own pins and are not judged")
            if unmatched:
                failed = True
                listed = ", ".join(f"{count} on {layer}" for layer, count in sorted(unmatched.items()))
                print(f"{name:<6} FAIL, {sum(unmatched.values())} of {rows} segments lie on no shape of the layout "
                      f"({listed})")

        report = os.path.join(args.run, "report.json")
        if os.path.exists(report):
            with open(report) as handle:
                figures = json.load(handle).get("figures", {})
            if "ir_drop_mv" in figures:
                print(f"\nsign-off's own figure: {figures['ir_drop_mv']:.2f} mV at the workload's power, "
                      f"here {max(drops.values()) * 1e3:.2f} mV")
    except (InputError, StopIteration, ValueError, IndexError) as error:
        print(f"power grid: FAIL, {error}")
        return 1

    print(f"\npower grid: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
