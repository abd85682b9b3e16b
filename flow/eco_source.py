#!/usr/bin/env python3
"""Copy the release's sources, apply the ECO's patches and point a copy of
design.json at the patched files."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--dest", required=True)
    args = parser.parse_args()

    dest = Path(args.dest)
    if dest.exists():
        shutil.rmtree(dest)
    dest.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, dest / name)
        else:
            shutil.copy2(source, dest / name)

    # every patch must apply exactly, with no offset or fuzz
    for patch in args.patches:
        result = subprocess.run(
            ["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "--fuzz=0", "-d", str(dest), "-i",
             str(Path(patch).resolve())],
            capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            print(result.stderr, end="", file=sys.stderr)
            print(f"eco source FAIL: {patch} does not apply exactly", file=sys.stderr)
            # no copy may be left that reads as patched
            shutil.rmtree(dest)
            return 1

    # paths of the copy, as seen from the project's root
    design_path = dest / "design.json"
    design = json.loads(design_path.read_text())

    def moved(path):
        top = path.split("/", 1)[0]
        return str(dest / path) if top in ("rtl", "tb") else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design_path.write_text(json.dumps(design, indent=2) + "\n")

    print(f"eco source PASS: {len(args.patches)} patches applied in {dest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
