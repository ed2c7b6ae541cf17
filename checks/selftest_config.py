#!/usr/bin/env python3
"""The sign-off configuration with the power run set to the self-test's window of the bist run."""

import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the block's sign-off configuration")
    parser.add_argument("window", help="output of checks/selftest_window.py")
    parser.add_argument("--workload", default="test=bist", help="sign-off's name of the bench's bist run")
    args = parser.parse_args()

    with open(args.window) as handle:
        match = re.search(r"^self-test window: ([\d.]+) ([\d.]+) ns", handle.read(), re.MULTILINE)
    if not match:
        sys.exit(f"{args.window}: no self-test window")
    with open(args.config) as handle:
        text = handle.read()

    # The grades share one included file, which holds [power]. Its tables are copied in, so that only the
    # copy is changed, and the locked limits stay included.
    included = tomllib.loads(text).get("include", [])
    included = [included] if isinstance(included, str) else included
    limits = [name for name in included if name.endswith(".limits.toml")]
    common = [name for name in included if name not in limits]
    if common:
        text = re.sub(r"^include = .*\n", "include = [%s]\n" % ", ".join('"%s"' % name for name in limits),
                      text, count=1, flags=re.MULTILINE)
        for name in common:
            with open(name) as handle:
                text += "\n" + handle.read()
    power = re.search(r"^\[power\]\n(?:(?!\[).*\n)*", text, re.MULTILINE)
    if not power or not re.search(r'^mode = "func"$', power.group(0), re.MULTILINE):
        sys.exit(f"{args.config}: no [power] table with the func mode")
    # the workload's own window gives way to the self-test's
    table = re.sub(r'^(from_ns|to_ns|workload) = .*\n', '', power.group(0), flags=re.MULTILINE)
    table = table.replace('mode = "func"\n', f'mode = "bist"\nworkload = "{args.workload}"\n'
                                   f"from_ns = {match.group(1)}\nto_ns = {match.group(2)}\n", 1)
    sys.stdout.write(text[:power.start()] + table + text[power.end():])
    return 0


if __name__ == "__main__":
    sys.exit(main())
