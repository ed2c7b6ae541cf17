#!/usr/bin/env python3
"""The sign-off configuration with the power run set to the self-test's window of the bist run."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the block's sign-off configuration")
    parser.add_argument("window", help="output of checks/selftest_window.py")
    args = parser.parse_args()

    with open(args.window) as handle:
        match = re.search(r"^self-test window: ([\d.]+) ([\d.]+) ns", handle.read(), re.MULTILINE)
    if not match:
        sys.exit(f"{args.window}: no self-test window")
    with open(args.config) as handle:
        text = handle.read()
    power = re.search(r"^\[power\]\n(?:(?!\[).*\n)*", text, re.MULTILINE)
    if not power or not re.search(r'^mode = "func"$', power.group(0), re.MULTILINE):
        sys.exit(f"{args.config}: no [power] table with the func mode")
    # the workload's own window gives way to the self-test's
    table = re.sub(r'^(from_ns|to_ns|workload) = .*\n', '', power.group(0), flags=re.MULTILINE)
    table = table.replace('mode = "func"\n', 'mode = "bist"\nworkload = "test=bist"\n'
                                   f"from_ns = {match.group(1)}\nto_ns = {match.group(2)}\n", 1)
    sys.stdout.write(text[:power.start()] + table + text[power.end():])
    return 0


if __name__ == "__main__":
    sys.exit(main())
