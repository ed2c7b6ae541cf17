#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tomllib

import numpy

CHECKS = ["utilization", "outline", "halo", "pins", "macros", "scan", "spares", "layers"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|inv)")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap)")
SPARE_KINDS = {
    "inverter": re.compile(r"sg13g2_inv_"),
    "nand": re.compile(r"sg13g2_nand2_"),
    "nor": re.compile(r"sg13g2_nor2_"),
    "multiplexer": re.compile(r"sg13g2_mux2_"),
    "flop": re.compile(r"sg13g2_sdfrbpq_"),
}

# settings and the depth of list nesting each one has
SETTINGS = {
    "target_utilization": 0, "utilization_tolerance": 0, "die_aspect": 0, "macro_halo": 0, "pair_channel": 0,
    "lone_channel": 0, "north_strip": 0, "west_pairs": 2, "west_master": 0, "east_pairs": 2,
    "east_master": 0, "weight_macro": 0, "weight_master": 0, "north_groups": 2, "west_groups": 2,
    "north_layer": 0, "west_layer": 0, "min_signal_layer": 0, "max_signal_layer": 0,
    "scan_chains": 0, "scan_balance": 0, "sync_first_stage": 0, "taps_per_rail": 0,
    "tap_min_width": 0, "power_estimate_mw": 0, "power_margin": 0, "supply_volts": 0,
    "current_use": 0, "tm2_current_ma_per_um": 0, "spare_distance": 0,
}


def read_settings(path):
    lines = ["proc to_json {value depth} {",
             "  if {$depth == 0} { return \"\\\"[string map {\\\\ \\\\\\\\ \\\" \\\\\\\"} $value]\\\"\" }",
             "  return \"\\[[join [lmap item $value { to_json $item [expr {$depth - 1}] }] ,]\\]\"",
             "}",
             "source {%s}" % path,
             "set fields {}"]
    for name, depth in SETTINGS.items():
        lines.append("lappend fields \"\\\"%s\\\": [to_json $%s %d]\"" % (name, name, depth))
    lines.append("puts \"{[join $fields ,]}\"")
    result = subprocess.run(["tclsh"], input="\n".join(lines), capture_output=True, text=True)
    if result.returncode:
        sys.exit("settings: " + result.stderr.strip())
    settings = json.loads(result.stdout)
    for name, depth in SETTINGS.items():
        if depth == 0:
            try:
                settings[name] = float(settings[name])
            except ValueError:
                pass
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "wires": []}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units))

    section = lambda name: re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    components = section("COMPONENTS")
    for entry in components.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(v) / units for v in halo.groups()] if halo else None,
        }

    pins = section("PINS")
    for entry in re.split(r"\n\s*- ", "\n" + pins.group(1)):
        words = entry.split()
        if not words:
            continue
        name = unescape(words[0])
        ports = []
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry):
            layer = port.group(1)
            x0, y0, x1, y1, x, y = (int(v) / units for v in port.groups()[1:])
            ports.append({"layer": layer, "x": x, "y": y, "box": (x + x0, y + y0, x + x1, y + y1)})
        use = re.search(r"\+ USE (\S+)", entry)
        design["pins"][name] = {"ports": ports, "use": use.group(1) if use else "SIGNAL"}

    blockages = section("BLOCKAGES")
    if blockages:
        for match in re.finditer(r"- PLACEMENT([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            box = tuple(int(v) / units for v in match.groups()[1:])
            design["blockages"].append({"soft": "SOFT" in match.group(1), "box": box})

    nets = section("NETS")
    for entry in nets.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        head = entry.split("+")[0]
        design["nets"][name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", entry):
            design["wires"].append((name, layer))
    return design


def unescape(name):
    return name.replace("\\", "")


class Report:
    def __init__(self):
        self.faults = {check: [] for check in CHECKS}

    def fault(self, check, text):
        self.faults[check].append(text)


def check_utilization(design, settings, sizes, report):
    rows = design["rows"]
    x0 = min(r[0] for r in rows)
    x1 = max(r[2] for r in rows)
    y0 = min(r[1] for r in rows)
    y1 = max(r[1] for r in rows) + sizes["__row_height"]
    core = (x1 - x0) * (y1 - y0)
    area = 0.0
    for component in design["components"].values():
        if component["master"].startswith("sg13g2_fill") or component["master"].startswith("sg13g2_decap"):
            continue
        width, height = sizes[component["master"]]
        area += width * height
    used = area / core
    target, tolerance = settings["target_utilization"], settings["utilization_tolerance"]
    print("utilization: %.1f%% of a %.0f x %.0f um core (target %.0f%%)" % (100 * used, x1 - x0, y1 - y0, 100 * target))
    if abs(used - target) > tolerance:
        report.fault("utilization", "%.1f%% against %.0f%% +- %.0f%%" % (100 * used, 100 * target, 100 * tolerance))
    return (x0, y0, x1, y1)


def check_outline(design, settings, report):
    x0, y0, x1, y1 = design["die"]
    aspect = (y1 - y0) / (x1 - x0)
    wanted = settings["die_aspect"]
    print("outline: %.2f x %.2f um die, %.3f times as tall as wide (target %.3f)" % (x1 - x0, y1 - y0, aspect, wanted))
    if abs(aspect - wanted) > 0.005 * wanted:
        report.fault("outline", "height over width %.3f against %.3f" % (aspect, wanted))


def macro_boxes(design, sizes):
    boxes = {}
    for name, component in design["components"].items():
        if component["master"].startswith("RM_"):
            width, height = sizes[component["master"]]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_halo(design, settings, sizes, report, macros):
    halo = settings["macro_halo"]
    keepouts = []
    for name, box in macros.items():
        given = design["components"][name]["halo"]
        if not given or min(given) < halo - 1e-6:
            report.fault("halo", "%s has a halo of %s um, under %.0f" % (name, given, halo))
        keepouts.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    for name, component in design["components"].items():
        if component["master"].startswith("RM_") or component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        for macro, keepout in keepouts:
            if overlaps(box, keepout):
                report.fault("halo", "%s lies in the halo of %s" % (name, macro))
    mouths = [b for b in design["blockages"] if b["soft"]]
    pairs = len(settings["west_pairs"]) + len(settings["east_pairs"])
    if len(mouths) < pairs:
        report.fault("halo", "%d soft blockages over channel mouths, %d pairs" % (len(mouths), pairs))


def expand(groups):
    names = []
    for group in groups:
        kind = group[0]
        if kind == "single":
            names += group[1:]
        elif kind == "bus":
            names += ["%s[%d]" % (group[1], bit) for bit in range(int(group[2]))]
        elif kind == "interleave":
            for bit in range(int(group[3])):
                names += ["%s[%d]" % (group[1], bit), "%s[%d]" % (group[2], bit)]
    return names


def check_pins(design, settings, report, macros, sources):
    die = design["die"]
    pins = design["pins"]
    north = expand(settings["north_groups"])
    west = expand(settings["west_groups"])
    signal = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    for name in sorted(set(signal) - set(north) - set(west)):
        report.fault("pins", "%s is on no listed edge" % name)
    for name in north + west:
        if name not in pins or not pins[name]["ports"]:
            report.fault("pins", "%s is missing or unplaced" % name)
    placed = lambda name: pins[name]["ports"][0]
    on_north = [n for n in north if n in pins and pins[n]["ports"]]
    for name in on_north:
        if abs(placed(name)["box"][3] - die[3]) > 0.01 or placed(name)["layer"] != settings["north_layer"]:
            report.fault("pins", "%s is not on the north edge on %s" % (name, settings["north_layer"]))
    order = sorted(on_north, key=lambda n: placed(n)["x"])
    if order != on_north:
        first = next(i for i, (a, b) in enumerate(zip(order, on_north)) if a != b)
        report.fault("pins", "north order breaks at %s, where %s is listed" % (order[first], on_north[first]))
    west_column = [box for name, box in macros.items() if box[0] < (die[0] + die[2]) / 2 and box[1] > settings["north_strip"] + 200]
    column_bottom = min(box[1] for box in west_column) if west_column else die[3]
    on_west = [n for n in west if n in pins and pins[n]["ports"]]
    for name in on_west:
        port = placed(name)
        if abs(port["box"][0] - die[0]) > 0.01 or port["layer"] != settings["west_layer"]:
            report.fault("pins", "%s is not on the west edge on %s" % (name, settings["west_layer"]))
        if port["y"] > column_bottom:
            report.fault("pins", "%s lies beside the west column, not the south band" % name)
    order = sorted(on_west, key=lambda n: -placed(n)["y"])
    if order != on_west:
        first = next(i for i, (a, b) in enumerate(zip(order, on_west)) if a != b)
        report.fault("pins", "west order breaks at %s, where %s is listed" % (order[first], on_west[first]))

    current = settings["power_estimate_mw"] * settings["power_margin"] / settings["supply_volts"] / settings["taps_per_rail"]
    least = max(settings["tap_min_width"], current / (settings["current_use"] * settings["tm2_current_ma_per_um"]))
    for net in ("VDD", "VSS"):
        ports = pins.get(net, {"ports": []})["ports"]
        taps = [p for p in ports if p["layer"] == "TopMetal2" and abs(p["box"][1] - die[1]) < 0.01]
        if len(taps) != settings["taps_per_rail"]:
            report.fault("pins", "%s has %d taps on TopMetal2 at the south edge, not %d" % (net, len(taps), settings["taps_per_rail"]))
        for tap in taps:
            width = tap["box"][2] - tap["box"][0]
            if width < least - 1e-6:
                report.fault("pins", "%s tap at x %.1f is %.2f um wide, under %.2f" % (net, tap["x"], width, least))
        if sources is not None:
            given = sources.get(net, [])
            for layer, x, y in given:
                if not any(layer == t["layer"] and t["box"][0] <= x <= t["box"][2] and t["box"][1] <= y <= t["box"][3] for t in taps):
                    report.fault("pins", "%s source at %.2f %.2f on %s lies on no tap" % (net, x, y, layer))
            if len(given) != len(taps):
                report.fault("pins", "%s has %d taps and %d sign-off sources" % (net, len(taps), len(given)))


def find_macro(design, pattern, master):
    found = [n for n, c in design["components"].items() if c["master"] == master and fnmatch.fnmatchcase(n, pattern)]
    return found[0] if len(found) == 1 else None


def check_macros(design, settings, report, macros, core):
    columns = [("west", settings["west_pairs"], settings["west_master"]),
               ("east", settings["east_pairs"], settings["east_master"])]
    for side, pairs, master in columns:
        previous_bottom = None
        for upper_pattern, lower_pattern in pairs:
            upper = find_macro(design, upper_pattern, master)
            lower = find_macro(design, lower_pattern, master)
            if not upper or not lower:
                report.fault("macros", "pair %s %s not found" % (upper_pattern, lower_pattern))
                continue
            top, bottom = design["components"][upper], design["components"][lower]
            if top["orient"] != "N" or bottom["orient"] != "FS":
                report.fault("macros", "%s is %s and %s is %s: the pair does not face its channel"
                             % (upper, top["orient"], lower, bottom["orient"]))
            channel = macros[upper][1] - macros[lower][3]
            if channel < settings["pair_channel"] - 1e-6:
                report.fault("macros", "channel between %s and %s is %.1f um, under %.0f" % (upper, lower, channel, settings["pair_channel"]))
            if abs(macros[upper][0] - macros[lower][0]) > 0.01:
                report.fault("macros", "%s and %s are not aligned" % (upper, lower))
            edge = macros[upper][0] - core[0] if side == "west" else core[2] - macros[upper][2]
            if edge > settings["macro_halo"] + 1.0:
                report.fault("macros", "%s stands %.1f um off the %s edge" % (upper, edge, side))
            if previous_bottom is not None and macros[upper][3] > previous_bottom:
                report.fault("macros", "%s is not south of the pair before it" % upper)
            previous_bottom = macros[lower][1]
    weights = find_macro(design, settings["weight_macro"], settings["weight_master"])
    if not weights:
        report.fault("macros", "weight macro not found")
    else:
        component = design["components"][weights]
        if component["orient"] != "FS":
            report.fault("macros", "%s is %s and does not face north" % (weights, component["orient"]))
        above = [box for name, box in macros.items() if name != weights and box[0] < macros[weights][2] and macros[weights][0] < box[2] and box[1] >= macros[weights][3]]
        room = min(box[1] for box in above) - macros[weights][3] if above else core[3] - macros[weights][3]
        if room < settings["lone_channel"]:
            report.fault("macros", "%s has %.1f um in front of its pins" % (weights, room))


def scan_hops(design, net, chain):
    """The scan flops and scan_out ports that a net reaches through buffers and inverter pairs."""
    components = design["components"]
    flops, ends, queue, seen = [], [], [(net, 0)], set()
    while queue:
        current, inverted = queue.pop()
        if (current, inverted) in seen:
            continue
        seen.add((current, inverted))
        for instance, pin in design["nets"][current]:
            if instance == "PIN" and pin == "scan_out[%d]" % chain and not inverted:
                ends.append(pin)
            elif instance in components and pin == "SCD" and not inverted and SCAN_FLOP.match(components[instance]["master"]):
                flops.append(instance)
            elif instance in components and pin == "A" and PASS_THROUGH.match(components[instance]["master"]):
                for out, out_pin in design["outputs"].get(instance, {}).items():
                    queue.append((out, inverted ^ (out_pin == "Y")))
    return flops, ends


def check_scan(design, settings, report):
    components = design["components"]
    design["outputs"] = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if pin in ("Q", "X", "Y"):
                design["outputs"].setdefault(instance, {})[net] = pin
    lengths = []
    for chain in range(int(settings["scan_chains"])):
        net = next((n for n, pins in design["nets"].items() if ("PIN", "scan_in[%d]" % chain) in pins), None)
        flops, end, seen = [], None, set()
        while net and net not in seen:
            seen.add(net)
            hops, ends = scan_hops(design, net, chain)
            if ends and not hops:
                end = flops[-1] if flops else None
                break
            if len(hops) != 1 or ends:
                report.fault("scan", "chain %d forks or stops on net %s" % (chain, net))
                break
            flops.append(hops[0])
            net = next((n for n, pin in design["outputs"].get(hops[0], {}).items() if pin == "Q"), None)
        if end is None:
            report.fault("scan", "chain %d does not reach scan_out[%d]" % (chain, chain))
        elif fnmatch.fnmatchcase(end, settings["sync_first_stage"]):
            report.fault("scan", "chain %d ends on the synchronizer stage %s" % (chain, end))
        lengths.append(len(flops))
    total = sum(1 for c in components.values() if SCAN_FLOP.match(c["master"]))
    print("scan: chains of %s flops, %d scan flops in all" % (", ".join(map(str, lengths)), total))
    if sum(lengths) != total:
        report.fault("scan", "the chains hold %d of %d scan flops" % (sum(lengths), total))
    if lengths and max(lengths) > 0 and (max(lengths) - min(lengths)) > settings["scan_balance"] * max(lengths):
        report.fault("scan", "chains of %d to %d flops differ by more than %.0f%%" % (min(lengths), max(lengths), 100 * settings["scan_balance"]))


def check_spares(design, settings, sizes, report, used=()):
    spares, cells = {}, []
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes or component["x"] is None or PHYSICAL_ONLY.match(master) or master.startswith("RM_"):
            continue
        width, height = sizes[master]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (component["x"] + width / 2, component["y"] + height / 2)
        if name.startswith("spare_") and name not in used:
            spares.setdefault(master, []).append(centre)
        else:
            cells.append((name, centre))
    groups = {re.match(r"spare_[^_]+", name).group(0) for name in design["components"] if name.startswith("spare_")}
    counts = ", ".join("%s %d" % (master, len(places)) for master, places in sorted(spares.items()))
    print("spares: %d groups, %d cells (%s)" % (len(groups), sum(len(p) for p in spares.values()), counts or "none"))
    if used:
        print("spares: %d used by a change, counted as logic" % len(used))
    if not cells:
        report.fault("spares", "no placed standard cells")
        return
    places = numpy.array([centre for _, centre in cells])
    limit = settings["spare_distance"]
    for kind, pattern in SPARE_KINDS.items():
        kind_places = [centre for master, centres in spares.items() if pattern.match(master) for centre in centres]
        if not kind_places:
            report.fault("spares", "no spare %s" % kind)
            continue
        targets = numpy.array(kind_places)
        nearest = numpy.full(len(places), numpy.inf)
        for start in range(0, len(targets), 64):
            block = targets[start:start + 64]
            distance = numpy.abs(places[:, None, :] - block[None, :, :]).sum(axis=2).min(axis=1)
            nearest = numpy.minimum(nearest, distance)
        worst = int(nearest.argmax())
        far = int((nearest > limit).sum())
        print("spares: %-11s %3d, farthest cell %.0f um away (%s)" % (kind, len(kind_places), nearest[worst], cells[worst][0]))
        if far:
            report.fault("spares", "%d cells are more than %.0f um from a spare %s, the farthest %s at %.0f um"
                         % (far, limit, kind, cells[worst][0], nearest[worst]))


def check_layers(design, settings, report):
    wanted = SIGNAL_LAYERS
    given = SIGNAL_LAYERS[SIGNAL_LAYERS.index(settings["min_signal_layer"]):SIGNAL_LAYERS.index(settings["max_signal_layer"]) + 1] \
        if settings["min_signal_layer"] in SIGNAL_LAYERS and settings["max_signal_layer"] in SIGNAL_LAYERS else []
    if given != wanted:
        report.fault("layers", "the flow routes signals on %s to %s" % (settings["min_signal_layer"], settings["max_signal_layer"]))
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for port in pin["ports"]:
            if port["layer"] not in wanted:
                report.fault("layers", "pin %s is on %s" % (name, port["layer"]))
    for net, layer in design["wires"]:
        if layer not in wanted:
            report.fault("layers", "net %s is routed on %s" % (net, layer))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--signoff", default="signoff/pnc_common.toml", help="sign-off file whose power sources must lie on the taps")
    parser.add_argument("--only", nargs="*", default=CHECKS, choices=CHECKS)
    parser.add_argument("--used", help="file naming the spare cells that a change has used, one a line")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", name) for name in sorted(os.listdir(os.path.join(kit, "sg13g2_sram", "lef")))]
    sizes = lef_sizes(lefs)
    sizes["__row_height"] = 3.78
    design = read_def(args.def_file)
    report = Report()
    macros = macro_boxes(design, sizes)

    core = check_utilization(design, settings, sizes, report)
    if "outline" in args.only:
        check_outline(design, settings, report)
    if "halo" in args.only:
        check_halo(design, settings, sizes, report, macros)
    if "pins" in args.only:
        sources = None
        if args.signoff:
            with open(args.signoff, "rb") as config:
                sources = tomllib.load(config).get("power", {}).get("sources", {})
        check_pins(design, settings, report, macros, sources)
    if "macros" in args.only:
        check_macros(design, settings, report, macros, core)
    if "scan" in args.only:
        check_scan(design, settings, report)
    if "spares" in args.only:
        used = set()
        if args.used:
            with open(args.used) as names:
                used = {line.strip() for line in names if line.strip()}
            missing = used - set(design["components"])
            if missing:
                sys.exit("used spare cells not in the layout: %s" % " ".join(sorted(missing)))
        check_spares(design, settings, sizes, report, used)
    if "layers" in args.only:
        check_layers(design, settings, report)

    failed = False
    for check in args.only:
        faults = report.faults[check]
        print("%-12s %s" % (check, "FAIL" if faults else "pass"))
        for text in faults[:10]:
            print("    " + text)
        if len(faults) > 10:
            print("    and %d more" % (len(faults) - 10))
        failed |= bool(faults)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
