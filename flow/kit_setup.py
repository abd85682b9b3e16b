#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x64"
WITHDRAWN_PATTERN = re.compile(rb"fakeram7?_256x64")

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_DEST = ROOT / "build" / "kit" / "asap7"

# M8 and M9 carry the top's power grid but have no resistance in the
# platform, which stops the drop analysis. the values per um come from the
# platform's own extraction rules, in the units of setRC.tcl
EXTRA_RC = """
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03
"""


def read_bytes(path):
    data = path.read_bytes()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data


def is_text(data):
    return b"\0" not in data[:65536]


def offending_lines(data):
    lines = []
    for number, line in enumerate(data.splitlines(), 1):
        if WITHDRAWN_PATTERN.search(line):
            lines.append((number, line.decode(errors="replace").strip()))
    return lines


def build(source, dest):
    if not source.is_dir():
        sys.exit(f"kit_setup: no platform at {source}")

    scratch = dest.with_name(dest.name + ".new")
    if scratch.exists():
        shutil.rmtree(scratch)
    scratch.mkdir(parents=True)

    removed = []
    edited = []
    for path in sorted(source.rglob("*")):
        relative = path.relative_to(source)
        target = scratch / relative
        if path.is_dir():
            target.mkdir(exist_ok=True)
            continue
        if WITHDRAWN_PATTERN.search(path.name.encode()):
            removed.append(str(relative))
            continue

        data = read_bytes(path)
        if not WITHDRAWN_PATTERN.search(data):
            os.symlink(path, target)
            continue
        if not is_text(data):
            sys.exit(f"kit_setup: {relative} is binary and names {WITHDRAWN}; it can't be edited line by line")
        kept = b"".join(line for line in data.splitlines(keepends=True) if not WITHDRAWN_PATTERN.search(line))
        if path.suffix == ".gz":
            kept = gzip.compress(kept)
        target.write_bytes(kept)
        edited.append(str(relative))

    # sign-off additions
    rc_file = scratch / "setRC.tcl"
    rc_text = (source / "setRC.tcl").read_text()
    rc_file.unlink()
    rc_file.write_text(rc_text.rstrip("\n") + "\n" + EXTRA_RC)
    edited.append("setRC.tcl")

    if not removed:
        sys.exit(f"kit_setup: the platform holds no view of {WITHDRAWN}; check the source")

    # the copy must be clean before it replaces the old one
    left = [str(path.relative_to(scratch)) for path in scratch.rglob("*")
            if path.is_file() and WITHDRAWN_PATTERN.search(read_bytes(path))]
    if left:
        sys.exit("kit_setup: views of the withdrawn macro are left in " + ", ".join(left))

    if dest.exists():
        shutil.rmtree(dest)
    scratch.rename(dest)

    manifest = dest.with_name(dest.name + ".manifest")
    with manifest.open("w") as out:
        out.write(f"source {source}\n")
        for name in removed:
            out.write(f"removed {name}\n")
        for name in edited:
            out.write(f"edited {name}\n")

    print(f"kit_setup: {dest} from {source}")
    print(f"kit_setup: {len(removed)} views of {WITHDRAWN} removed, {len(edited)} files edited")


def check(files):
    failed = 0
    for name in files:
        path = Path(name)
        if not path.is_file():
            print(f"{name}: missing")
            failed += 1
            continue
        data = read_bytes(path)
        if not WITHDRAWN_PATTERN.search(data):
            continue
        failed += 1
        if is_text(data):
            for number, line in offending_lines(data)[:10]:
                print(f"{name}:{number}: names the withdrawn macro: {line}")
        else:
            print(f"{name}: names the withdrawn macro")
    status = "FAIL" if failed else "PASS"
    print(f"kit check {status}: {len(files)} files, {failed} naming {WITHDRAWN} or missing")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="run-time ASAP7 platform without the withdrawn macro")
    commands = parser.add_subparsers(dest="command", required=True)

    build_command = commands.add_parser("build", help="make the platform copy")
    default_source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    build_command.add_argument("--source", type=Path, default=default_source)
    build_command.add_argument("--dest", type=Path, default=DEFAULT_DEST)

    check_command = commands.add_parser("check", help="fail on files that name the withdrawn macro")
    check_command.add_argument("files", nargs="+")

    args = parser.parse_args()
    if args.command == "build":
        build(args.source.resolve(), args.dest.resolve())
        return 0
    return check(args.files)


if __name__ == "__main__":
    sys.exit(main())
