#!/usr/bin/env python3
"""Worst Metal1 rail current and drop of a supply net in two sign-off runs, with the rail stacks and cells there."""

import argparse
import bisect
import csv
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

POWER_MARGIN = 1.25
SUPPLY_VOLTS = 1.2
NEAR_UM = 0.5

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
TECH_LEF = f"{KIT}/sg13g2_stdcell/lef/sg13g2_tech.lef"
CELL_LEFS = [f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + [
    f"{KIT}/sg13g2_sram/lef/{name}.lef" for name in
    ("RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")]


def settings(path, names):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(-?[\d.]+)\s*$", line)
            if match and match.group(1) in names:
                values[match.group(1)] = float(match.group(2))
    missing = [name for name in names if name not in values]
    if missing:
        sys.exit(f"{path}: no {', '.join(missing)}")
    return values


def current_limits(path):
    limits = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and layer:
                limits[layer] = float(words[2])
    return limits


def cell_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["CLASS"] and name:
                    sizes.setdefault(name, {})["block"] = words[1] == "BLOCK"
                elif words[:1] == ["SIZE"] and name:
                    sizes.setdefault(name, {})["size"] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    """Rails, rail via stacks, macros and cell placement of one DEF, in microns."""

    def __init__(self, path, net, sizes):
        self.rails = defaultdict(list)
        self.stacks = defaultdict(list)
        self.vias = defaultdict(int)
        self.cells = []
        self.macros = []
        self.rows = []
        via_layers = {}
        section = None
        in_net = False
        scale = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    scale = 1.0 / float(words[3])
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    self.rows.append((x * scale, (x + count * step) * scale, y * scale))
                elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") and section is None:
                    section = words[0]
                elif words[0] == "END" and words[1:2] == [section]:
                    section = None
                elif section == "VIAS" and words[0] == "-":
                    layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
                    via_layers[words[1]] = (layers[0], layers[2])
                elif section == "COMPONENTS" and words[0] == "-":
                    self.component(words, scale, sizes)
                elif section == "SPECIALNETS":
                    if words[0] == "-":
                        in_net = words[1] == net
                    elif in_net:
                        self.special(line, scale, via_layers)
        if not self.rails:
            sys.exit(f"{path}: no Metal1 rails on {net}")
        for y in self.rails:
            self.rails[y].sort()
        for y in self.stacks:
            self.stacks[y].sort()
        self.core = (min(row[0] for row in self.rows), max(row[1] for row in self.rows))

    def component(self, words, scale, sizes):
        if "(" not in words:
            return
        at = words.index("(")
        name, master = words[1], words[2]
        x, y, orientation = float(words[at + 1]) * scale, float(words[at + 2]) * scale, words[at + 4]
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        width, height = sizes[master]["size"]
        if sizes[master].get("block"):
            self.macros.append((name, x, y, x + width, y + height))
        else:
            # a cell in an N row has its ground rail at the bottom, in an FS row at the top
            rail = y + height if orientation in ("FS", "S") else y
            self.cells.append((name, master, x, x + width, round(rail, 3)))

    def special(self, line, scale, via_layers):
        match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*(.*)", line)
        if not match:
            return
        layer, width, shape, x, y, rest = match.groups()
        x, y = float(x) * scale, float(y) * scale
        end = re.match(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
        if end:
            if layer == "Metal1" and shape == "FOLLOWPIN":
                x1 = x if end.group(1) == "*" else float(end.group(1)) * scale
                self.rails[round(y, 3)].append((min(x, x1), max(x, x1), float(width) * scale))
            return
        via = rest.split()[0] if rest.split() else None
        if via not in via_layers:
            sys.exit(f"unknown via {via}")
        self.vias[via_layers[via]] += 1
        if via_layers[via] == ("Metal1", "Metal2"):
            self.stacks[round(y, 3)].append(round(x, 3))

    def corridors(self, halo, width):
        centre = sum(self.core) / 2
        columns = {}
        for name, x0, y0, x1, y1 in self.macros:
            side = "west" if (x0 + x1) / 2 < centre else "east"
            box = columns.get(side, (x0, y0, x1, y1))
            columns[side] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
        areas = {}
        for side, (x0, y0, x1, y1) in columns.items():
            if side == "west":
                areas[side] = (x1 + halo, y0 - halo, x1 + halo + width, y1 + halo)
            else:
                areas[side] = (x0 - halo - width, y0 - halo, x0 - halo, y1 + halo)
        return areas

    def snap(self, y):
        return min(self.rails, key=lambda rail_y: abs(rail_y - y))

    def rail_at(self, x, y):
        for x0, x1, width in self.rails.get(round(y, 3), []):
            if x0 - 1e-3 <= x <= x1 + 1e-3:
                return x0, x1, width
        return None

    def stacks_beside(self, x, y):
        places = self.stacks.get(round(y, 3), [])
        at = bisect.bisect_left(places, x)
        west = places[at - 1] if at > 0 else None
        east = places[at] if at < len(places) else None
        return west, east


class Reports:
    def __init__(self, folder, net, layout):
        self.segments = defaultdict(list)
        with open(os.path.join(folder, "ir", f"{net}.current.csv"), newline="") as handle:
            reader = csv.reader(handle)
            next(reader)
            for row in reader:
                x0, y0, x1, y1, amps = (float(row[i]) for i in (1, 2, 4, 5, 6))
                if row[0] == row[3] == "Metal1" and y0 == y1 and layout.rail_at((x0 + x1) / 2, y0):
                    self.segments[round(y0, 3)].append((min(x0, x1), max(x0, x1), amps))
        for y in self.segments:
            self.segments[y].sort()
        self.nodes = defaultdict(list)
        with open(os.path.join(folder, "ir", f"{net}.voltage.csv"), newline="") as handle:
            reader = csv.reader(handle)
            next(reader)
            for row in reader:
                if row[2] == "Metal1":
                    self.nodes[round(float(row[4]))].append((float(row[3]), float(row[4]), float(row[5]), row[0]))
        self.power = {}
        with open(os.path.join(folder, "power", "instances.tsv")) as handle:
            next(handle)
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                self.power[fields[0]] = float(fields[5])

    def worst(self):
        return max(((y, *segment) for y, segments in self.segments.items() for segment in segments),
                   key=lambda entry: entry[3])

    def segment_at(self, x, y):
        for x0, x1, amps in self.segments.get(round(y, 3), []):
            if x0 <= x < x1:
                return x0, x1, amps
        return None

    def volts_at(self, x, y, ground):
        near = [node for key in (round(y) - 1, round(y), round(y) + 1) for node in self.nodes.get(key, [])
                if abs(node[1] - y) <= NEAR_UM]
        if not near:
            return None
        node = min(near, key=lambda node: abs(node[0] - x))
        return node[0], (node[2] if ground else SUPPLY_VOLTS - node[2])

    def worst_drop(self, ground):
        node = max((node for nodes in self.nodes.values() for node in nodes),
                   key=lambda node: node[2] if ground else -node[2])
        return node[3], node[0], node[1], (node[2] if ground else SUPPLY_VOLTS - node[2])


def describe(tag, layout, reports, place, limit_per_um, ground, corridors):
    x, y = place[0], layout.snap(place[1])
    rail = layout.rail_at(x, y)
    segment = reports.segment_at(x, y)
    west, east = layout.stacks_beside(x, y)
    node = reports.volts_at(x, y, ground)
    line = f"  {tag:<12}"
    if segment is None or rail is None:
        return line + " no rail segment here"
    x0, x1, amps = segment
    limit_ma = limit_per_um * rail[2]
    use = amps * POWER_MARGIN * 1e3 / limit_ma
    line += (f" segment {x0:.3f} to {x1:.3f}, {amps * 1e6:.1f} uA, {amps * POWER_MARGIN * 1e3:.4f} mA at "
             f"{POWER_MARGIN}x, limit {limit_ma:.2f} mA ({limit_per_um:g} mA/um by {rail[2]:g} um), "
             f"{100 * use:.1f}%")
    if node:
        line += f", drop {node[1] * 1e3:.2f} mV ({node[1] * POWER_MARGIN * 1e3:.2f} at {POWER_MARGIN}x, node at x {node[0]:.2f})"
    stacks = []
    for side, place_x in (("west", west), ("east", east)):
        if place_x is None:
            stacks.append(f"no stack {side}")
            continue
        inside = [name for name, box in corridors.items() if box[0] <= place_x <= box[2] and box[1] <= y <= box[3]]
        stacks.append(f"{side} stack at {place_x:.2f} ({abs(place_x - x):.1f} um"
                      + (f", in the {inside[0]} corridor" if inside else "") + ")")
    return line + "\n" + " " * 15 + ", ".join(stacks)


def rail_span_cells(layout, reports, place, top):
    x, y = place
    west, east = layout.stacks_beside(x, y)
    rail = layout.rail_at(x, y)
    low = west if west is not None else rail[0]
    high = east if east is not None else rail[1]
    cells = [(reports.power.get(name, 0.0), name, master, x0)
             for name, master, x0, x1, rail_y in layout.cells
             if abs(rail_y - y) < 1e-3 and x1 > low and x0 < high]
    cells.sort(reverse=True)
    total = sum(cell[0] for cell in cells)
    lines = [f"    cells on the rail between {low:.2f} and {high:.2f}: {len(cells)}, "
             f"{total * 1e6:.1f} uW, {total / SUPPLY_VOLTS * 1e6:.1f} uA"]
    for watts, name, master, x0 in cells[:top]:
        lines.append(f"      {name} ({master}) at x {x0:.2f}: {watts * 1e6:.1f} uW, {watts / SUPPLY_VOLTS * 1e6:.1f} uA")
    return "\n".join(lines)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="sign-off run folder of the earlier layout")
    parser.add_argument("new", help="sign-off run folder of the later layout")
    parser.add_argument("--net", default="VSS")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--cells", type=int, default=6, help="cells listed on each worst rail")
    args = parser.parse_args()

    values = settings(args.settings, ["macro_halo", "corridor_width"])
    limits = current_limits(args.tech_lef)
    sizes = cell_sizes(CELL_LEFS)
    runs = {"old": args.old, "new": args.new}
    ground = args.net == "VSS"

    layouts, reports, corridors = {}, {}, {}
    for tag, folder in runs.items():
        definition = os.path.join(folder, "layout", "final.def")
        layouts[tag] = Layout(definition, args.net, sizes)
        reports[tag] = Reports(folder, args.net, layouts[tag])
        corridors[tag] = layouts[tag].corridors(values["macro_halo"], values["corridor_width"])
        with open(os.path.join(folder, "report.json")) as handle:
            flow_def = json.load(handle)["inputs"].get("build/flow/6_final.def", "?")
        print(f"{tag}: {folder}\n  flow DEF {flow_def[:16]}, exported DEF {digest(definition)[:16]}")

    # corridor stacks
    print(f"\nrail stacks (Metal1 to Metal2 vias) of {args.net}")
    for tag, layout in layouts.items():
        counts = {name: 0 for name in corridors[tag]}
        for y, places in layout.stacks.items():
            for x in places:
                for name, box in corridors[tag].items():
                    if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                        counts[name] += 1
        total = sum(len(places) for places in layout.stacks.values())
        boxes = ", ".join(f"{name} x {box[0]:.2f} to {box[2]:.2f}, y {box[1]:.2f} to {box[3]:.2f}"
                          for name, box in sorted(corridors[tag].items()))
        print(f"  {tag}: {total} in all, in the corridors {counts} ({boxes})")
        print(f"  {tag}: vias of {args.net} by layer pair: "
              + ", ".join(f"{a}-{b} {n}" for (a, b), n in sorted(layout.vias.items())))

    # worst rail segments
    places = {}
    for tag in runs:
        y, x0, x1, amps = reports[tag].worst()
        places[tag] = ((x0 + x1) / 2, y)
        print(f"\nworst Metal1 rail segment of {args.net}, {tag}: ({x0:.3f}, {y:.3f}) to ({x1:.3f}, {y:.3f})")
    for tag, place in places.items():
        print(f"\nat the {tag} worst place ({place[0]:.3f}, {place[1]:.3f})")
        for other in runs:
            print(describe(other, layouts[other], reports[other], place, limits["Metal1"], ground, corridors[other]))
            print(rail_span_cells(layouts[other], reports[other], place, args.cells))

    # worst drops
    print(f"\nworst drop of {args.net}")
    drops = {}
    for tag in runs:
        name, x, y, volts = reports[tag].worst_drop(ground)
        drops[tag] = (x, y)
        print(f"  {tag}: {volts * 1e3:.2f} mV ({volts * POWER_MARGIN * 1e3:.2f} at {POWER_MARGIN}x) at {name} ({x:.2f}, {y:.2f})")
    for tag, (x, y) in drops.items():
        print(f"  at the {tag} worst drop ({x:.2f}, {y:.2f})")
        for other in runs:
            place = (x, layouts[other].snap(y))
            print(describe(other, layouts[other], reports[other], place, limits["Metal1"], ground, corridors[other]))
            print(rail_span_cells(layouts[other], reports[other], place, args.cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
