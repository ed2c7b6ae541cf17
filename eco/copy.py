#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

# The release's sources that the change patches, copied as they are committed.
SOURCES = ["rtl", "tb", "model", "tests/cases", "design.json", "design_135.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for source in SOURCES:
        if Path(source).is_dir():
            shutil.copytree(source, out / source, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            (out / source).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, out / source)

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s", "-d", str(out),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"{patch} does not apply:\n{result.stdout}{result.stderr}")

    # the copy's own paths, from the project's root, in each grade's description
    for description in ("design.json", "design_135.json"):
        design = json.loads((out / description).read_text())
        design["files"] = [str(out / name) for name in design["files"]]
        design["bench"]["files"] = [str(out / name) for name in design["bench"]["files"]]
        design["bench"]["data"] = [str(out / name) for name in design["bench"]["data"]]
        design["bench"]["plusargs"] = [f"{entry} +case_root={out}/tests/cases" for entry in design["bench"]["plusargs"]]
        design["model"] = str(out / design["model"])
        (out / description).write_text(json.dumps(design, indent=2) + "\n")
    print(f"patched copy in {out}: {len(args.patches)} patches")


if __name__ == "__main__":
    main()
