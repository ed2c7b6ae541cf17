#!/usr/bin/env python3
"""Fails unless a grade's sign-off run signed this DEF with the grade's constraints, and prints each mode with its SDC."""

import argparse
import hashlib
import json
import sys
import tomllib
from pathlib import Path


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("run", help="the sign-off run's folder")
    parser.add_argument("def_file")
    args = parser.parse_args()

    parts = read_parts(args.config)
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

    for mode in modes:
        print(mode["name"], *mode["sdc"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
