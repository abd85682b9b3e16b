#!/usr/bin/env python3
import argparse
import json
import shlex
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the top's RTL")
    parser.add_argument("--design", required=True, help="design description whose RTL is simulated")
    parser.add_argument("--bench", default="tb/vdec_reset_tb.sv")
    parser.add_argument("--top", default="vdec_reset_tb")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--plusargs", default="", help="file of plusargs, for a test of the check")
    parser.add_argument("--run", required=True, help="command that runs a design description's bench")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        source = json.loads(Path(args.design).read_text())
        plusargs = Path(args.plusargs).read_text().split() if args.plusargs else []
    except (OSError, ValueError) as error:
        print(f"reset X check FAIL: {error}")
        return 1

    # the RTL and its clocks as described, with this bench in place of the top's
    description = {key: source[key] for key in ("top", "files", "inc", "clocks")}
    description["files"] = list(dict.fromkeys(source["files"] + args.models))
    description["bench"] = {"top": args.top, "files": [args.bench], "inc": [],
                            "plusargs": [" ".join(plusargs)], "timescale": "1ns/1ps"}
    design = out / "design.json"
    design.write_text(json.dumps(description, indent=2) + "\n")

    command = shlex.split(args.run) + ["--design", str(design), "--out", str(out / "run")]
    result = subprocess.run(command, capture_output=True, text=True)
    log = out / "run" / "run0.log"
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    verdict = next((line for line in lines if line.startswith("reset X check ")), "")
    if result.returncode == 0 and verdict.startswith("reset X check PASS"):
        print(verdict)
        return 0
    if verdict:
        print(verdict)
    else:
        print(f"reset X check FAIL: the simulation gave no verdict (exit {result.returncode}, see {log})")
        print(result.stdout[-2000:] + result.stderr[-2000:])
    return 1


if __name__ == "__main__":
    sys.exit(main())
