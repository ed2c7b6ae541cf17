#!/usr/bin/env python3
"""Fails unless a grade's sign-off run signed this DEF with the grade's constraints, and prints each mode with its SDC.

Sign-off records the digest of each mode's SDC but not of the files that it sources, so those are listed
with their digests beside the run (--sources-now), and the hand-off compares them (--sources).
"""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(\S+)", re.MULTILINE)


def read_parts(path):
    """The configuration and every file that it includes, each as read."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include", [])
    parts = [config]
    for name in [included] if isinstance(included, str) else included:
        parts += read_parts(name)
    return parts


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.file_digest(handle, "sha256").hexdigest()


def sourced(sdc, seen=None):
    """Every file that an SDC sources, at any depth, named from the project's root."""
    seen = [] if seen is None else seen
    for name in SOURCE.findall(Path(sdc).read_text()):
        if not Path(name).is_file():
            sys.exit(f"{sdc} sources {name}, which is not there")
        if name not in seen:
            seen.append(name)
            sourced(name, seen)
    return seen


def source_list(modes, run):
    lines = []
    if run is not None:
        lines.append(f"report {digest(Path(run, 'report.json'))}")
    names = []
    for mode in modes:
        for sdc in mode["sdc"]:
            names += [name for name in sourced(sdc) if name not in names]
    return lines + [f"{digest(name)} {name}" for name in sorted(names)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("run", nargs="?", help="the sign-off run's folder")
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--sources-now", action="store_true",
                        help="print the digest of each sourced file, and with --run that of the run's report")
    parser.add_argument("--sources", help="list written beside the run by --sources-now --run")
    parser.add_argument("--run", dest="listed_run")
    args = parser.parse_args()

    parts = read_parts(args.config)
    if args.sources_now:
        modes = [mode for part in parts for mode in part.get("mode", [])]
        print("\n".join(source_list(modes, args.listed_run)))
        return 0
    if args.run is None or args.def_file is None:
        sys.exit("a run folder and a DEF are needed")
    layout = next((part["files"]["def"] for part in parts if "def" in part.get("files", {})), None)
    modes = [mode for part in parts for mode in part.get("mode", [])]
    if layout is None or not modes:
        sys.exit(f"{args.config}: no files.def or no [[mode]]")
    for mode in modes:
        if len(mode["sdc"]) != 1:
            sys.exit(f"{args.config}: mode {mode['name']} has {len(mode['sdc'])} SDC files, and the hand-off writes one a mode")

    report_path = Path(args.run, "report.json")
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"{report_path} can't be read ({error}): sign off first")
    name = Path(args.config).stem
    if report.get("name") != name:
        sys.exit(f"{args.run} is a run of {report.get('name')}, not of {name}")

    inputs = report.get("inputs", {})
    if inputs.get(layout) != digest(args.def_file):
        sys.exit(f"{args.run} is not the sign-off of {args.def_file}")
    for mode in modes:
        for sdc in mode["sdc"]:
            if inputs.get(sdc) != digest(sdc):
                sys.exit(f"{args.run} did not time {sdc} as it stands now")

    if args.sources:
        try:
            listed = Path(args.sources).read_text().splitlines()
        except OSError as error:
            sys.exit(f"{args.sources} can't be read ({error}): sign off with make signoff first")
        if not listed or listed[0] != f"report {digest(report_path)}":
            sys.exit(f"{args.sources} was not written for the run in {args.run}")
        now = source_list(modes, None)
        if listed[1:] != now:
            changed = sorted(set(listed[1:]) ^ set(now))
            sys.exit(f"{args.run} did not time the sourced constraints as they stand now: "
                     + ", ".join(sorted({line.split()[-1] for line in changed})))

    for mode in modes:
        print(mode["name"], *mode["sdc"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
