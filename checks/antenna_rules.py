#!/usr/bin/env python3
"""The kit's KLayout antenna rules on a GDS, with one verdict line and the marker count by rule."""

import argparse
import os
import shutil
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS]
         + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS])

# GDS layer numbers of the metals, whose pin shapes use datatype 2 and drawn shapes datatype 0
METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}


class CannotRun(Exception):
    pass


def uncovered_pins(gds, top):
    """Top-level pin shapes that no drawn metal covers. The deck reads drawn metal alone."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds))
    cells = [cell for cell in layout.top_cells() if cell.name == top]
    if not cells:
        raise CannotRun(f"{gds} has no top cell {top}")
    cell = cells[0]
    missing = []
    for metal, number in METAL_LAYERS.items():
        pins = layout.find_layer(number, 2)
        drawn = layout.find_layer(number, 0)
        if pins is None:
            continue
        pin_region = db.Region(cell.shapes(pins))
        drawn_region = db.Region(cell.begin_shapes_rec(drawn)) if drawn is not None else db.Region()
        left = pin_region - drawn_region
        if not left.is_empty():
            missing.append(f"{metal} {left.count()}")
    return missing


def read_markers(report):
    """Marker count of every rule in a KLayout report database."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"{report} can't be read: {error}")
    categories = [element.findtext("name", "").strip("'") for element in root.iterfind("categories/category")]
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        raise CannotRun(f"{report} lacks the rules {', '.join(missing)}, so the deck did not run to its end")
    markers = Counter()
    for item in root.iterfind("items/item"):
        category = item.findtext("category", "").strip("'")
        if category not in categories:
            raise CannotRun(f"{report} has a marker of an unknown rule {category!r}")
        markers[category] += 1
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--out", required=True, help="run folder, emptied first")
    parser.add_argument("--top", default="pnc")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    gds = Path(args.gds).resolve()
    out = Path(args.out)
    deck = Path(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
    start = time.monotonic()
    try:
        for path in (gds, deck):
            if not path.is_file():
                raise CannotRun(f"{path} is missing")
        if shutil.which("klayout") is None:
            raise CannotRun("klayout is not on PATH")

        missing = uncovered_pins(gds, args.top)
        if missing:
            raise CannotRun(f"pin shapes without drawn metal under them ({', '.join(missing)}), which the deck would not see")

        shutil.rmtree(out, ignore_errors=True)
        out.mkdir(parents=True)
        log = out / "run_drc.log"
        command = [sys.executable, str(deck), f"--path={gds}", f"--topcell={args.top}", "--antenna_only",
                   f"--run_dir={out.resolve()}", f"--density_thr={args.threads}"]
        # The runner starts KLayout in a shell of its own, so a time-out ends the whole process group.
        with open(log, "w") as handle:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                status = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise CannotRun(f"the deck was stopped after {args.timeout} s")

        # The runner exits 1 on markers as well as on a crash, so only its report tells them apart.
        report = out / f"{gds.stem}_{args.top}_antenna.lyrdb"
        if not report.is_file():
            raise CannotRun(f"the deck wrote no report (exit {status}), see {log}")
        markers = read_markers(report)
        if status not in (0, 1) or (status == 1) != bool(markers):
            raise CannotRun(f"the deck exited {status} with {sum(markers.values())} markers, see {log}")
    except CannotRun as error:
        print(f"antenna rules: CANNOT RUN, {error}")
        return 2

    minutes = (time.monotonic() - start) / 60
    total = sum(markers.values())
    if not total:
        print(f"antenna rules: PASS, 0 markers in {len(RULES)} rules, {minutes:.1f} min")
        return 0
    counts = ", ".join(f"{rule} {count}" for rule, count in sorted(markers.items()))
    print(f"antenna rules: FAIL, {total} markers ({counts}), {minutes:.1f} min, in {report}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
