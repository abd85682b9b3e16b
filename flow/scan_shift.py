#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

ENGINES = 4
ENGINE_CHAINS = 4
TOP_CHAINS = (16, 17, 18)
CELL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)


class Failure(Exception):
    pass


def read_chains(path):
    chains = {}
    pattern = re.compile(r"scan_in\[(\d+)\] scan_out\[(\d+)\] (\S+) (\d+) \S+ \S+$")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = pattern.match(line.strip())
        if not match or match[1] != match[2]:
            raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
        chain = int(match[1])
        if chain in chains:
            raise Failure(f"{path}:{number}: chain {chain} is listed twice")
        chains[chain] = int(match[4])
    if not chains:
        raise Failure(f"{path} lists no chain")
    return chains


def top_lengths(engine_file, top_file):
    engine = read_chains(engine_file)
    if sorted(engine) != list(range(ENGINE_CHAINS)):
        raise Failure(f"{engine_file} lists chains {sorted(engine)}, expected 0 to {ENGINE_CHAINS - 1}")
    top = read_chains(top_file)
    if sorted(top) != list(TOP_CHAINS):
        raise Failure(f"{top_file} lists chains {sorted(top)}, expected {list(TOP_CHAINS)}")

    # chains 4e to 4e+3 of the top are the four chains of engine e
    lengths = dict(top)
    for engine_number in range(ENGINES):
        for chain, length in engine.items():
            lengths[ENGINE_CHAINS * engine_number + chain] = length
    return lengths


# Every scan flop of a netlist is on a chain but the spares, which stay on no
# clock and no chain until a fix uses them and are left out by name.
def scan_flops(netlist, chains_file, level):
    chained = 0
    spares = 0
    pattern = re.compile(r"\s*(SDF\w+)\s+\\?(\S+)\s*\(")
    with open(netlist) as file:
        for line in file:
            match = pattern.match(line)
            if not match:
                continue
            if match[2].startswith("spare_"):
                spares += 1
            else:
                chained += 1
    total = sum(read_chains(chains_file).values())
    if chained != total:
        raise Failure(f"{netlist} has {chained} scan flops besides the spares, and the chains of {chains_file} "
                      f"hold {total}")
    print(f"{level}: {chained} scan flops on the chains, {spares} spare flops left out by name")
    return spares


def adjust(lengths, path):
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"scan_in\[(\d+)\] ([+-]\d+)", line.strip())
        if not match or int(match[1]) not in lengths:
            raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
        lengths[int(match[1])] += int(match[2])


# The kit models only the RVT cells. The LVT and SLVT cells have the same
# functions, so their models are the RVT ones renamed, at run time. The
# clock gate is left to the project's own model.
def cell_models(kit_cells, out):
    folder = out / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for name in CELL_FILES:
        source = Path(kit_cells) / name
        if not source.is_file():
            raise Failure(f"{source} is missing")
        text = source.read_text()
        files.append(str(source))
        for vt in ("L", "SL"):
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            renamed = re.sub(r"module ICG\w+ \(.*?endmodule", "", renamed, flags=re.S)
            target = folder / f"{vt}_{name}"
            target.write_text(renamed)
            files.append(str(target))
    return files


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of the netlists")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--engine-chains", required=True)
    parser.add_argument("--adjust", help="changes to the chain lengths, for a test of the check")
    parser.add_argument("--kit-cells", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", default="tb/vdec_scan_tb.sv")
    parser.add_argument("--run", required=True, help="command that runs a design description's bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        for name in [args.top_netlist, args.engine_netlist, args.bench] + args.models:
            if not Path(name).is_file():
                raise Failure(f"{name} is missing")
        lengths = top_lengths(args.engine_chains, args.top_chains)
        engine_spares = scan_flops(args.engine_netlist, args.engine_chains, "engine")
        top_spares = scan_flops(args.top_netlist, args.top_chains, "top")
        print(f"scan shift: {ENGINES * engine_spares + top_spares} spare flops left out, {engine_spares} in each "
              f"engine and {top_spares} at the top")
        if args.adjust:
            adjust(lengths, args.adjust)
        files = cell_models(args.kit_cells, out) + args.models + [args.engine_netlist, args.top_netlist]
    except (Failure, OSError) as error:
        print(f"scan shift FAIL: {error}")
        return 1

    plusargs = " ".join(f"+length_{chain}={lengths[chain]}" for chain in sorted(lengths))
    description = {
        "top": "vdec_top",
        "files": files,
        "inc": [],
        "clocks": [{"port": "core_clk", "period_ns": 10.0, "target_ns": 10.0}],
        "bench": {"top": "vdec_scan_tb", "files": [args.bench], "inc": [], "plusargs": [plusargs],
                  "timescale": "1ns/1ps"},
    }
    design = out / "design.json"
    design.write_text(json.dumps(description, indent=2) + "\n")

    command = shlex.split(args.run) + ["--design", str(design), "--out", str(out / "run"),
                                       "--timeout", str(args.timeout)]
    result = subprocess.run(command, capture_output=True, text=True)
    log = out / "run" / "run0.log"
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    for line in lines:
        if line.startswith("chain ") and "expected" in line:
            print(line)
    verdict = next((line for line in lines if line.startswith("scan shift ")), "")
    if result.returncode == 0 and verdict.startswith("scan shift PASS"):
        print(verdict)
        return 0
    if verdict:
        print(verdict)
    else:
        print(f"scan shift FAIL: the simulation gave no verdict (exit {result.returncode}, see {log})")
        print(result.stdout[-2000:] + result.stderr[-2000:])
    return 1


if __name__ == "__main__":
    sys.exit(main())
