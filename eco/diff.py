#!/usr/bin/env python3
import argparse
import difflib
import sys
from pathlib import Path


def files_under(root, names):
    found = set()
    for name in names:
        path = root / name
        if path.is_dir():
            found.update(str(item.relative_to(root)) for item in path.rglob("*")
                         if item.is_file() and "__pycache__" not in item.parts)
        elif path.is_file():
            found.add(name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()

    base, changed = Path(args.base), Path(args.changed)
    for name in sorted(files_under(base, args.names) | files_under(changed, args.names)):
        old = (base / name).read_text().splitlines(keepends=True) if (base / name).exists() else []
        new = (changed / name).read_text().splitlines(keepends=True) if (changed / name).exists() else []
        if old == new:
            continue
        source = f"a/{name}" if (base / name).exists() else "/dev/null"
        target = f"b/{name}" if (changed / name).exists() else "/dev/null"
        sys.stdout.write(f"diff -ruN a/{name} b/{name}\n")
        for line in difflib.unified_diff(old, new, source, target):
            sys.stdout.write(line if line.endswith("\n") else line + "\n\\ No newline at end of file\n")


if __name__ == "__main__":
    main()
