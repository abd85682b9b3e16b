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
SCAN_FLOP = r"SDF\w+"
SCAN_INPUTS = ("CLK", "D", "SE", "SI")
SCAN_OUTPUTS = ("QN",)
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


# The instances of a netlist, each with its pins and the nets on them, and
# the number of connections of each net, a port counting as one.
def read_netlist(path):
    text = Path(path).read_text(errors="replace")
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);\s*$", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)")
    name = re.compile(r"\\\S+|(?<!['\w$])[A-Za-z_][\w$]*(?:\[\d+\])?")
    instances = {}
    uses = {}
    ports = set()
    for declared in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|[\w$]+)\s*;", text, re.M):
        ports.add(declared)
    for match in statement.finditer(text):
        cell, instance, body = match.groups()
        if cell in ("module", "endmodule"):
            continue
        pins = {}
        for pin, expression in connection.findall(body):
            nets = [net.strip() for net in name.findall(expression)]
            pins[pin] = nets
            for net in nets:
                uses[net] = uses.get(net, 0) + 1
        instances[instance.lstrip("\\")] = (cell, pins)
    for expression in re.findall(r"^\s*assign\s+(.*?);", text, re.S | re.M):
        for net in name.findall(expression):
            uses[net.strip()] = uses.get(net.strip(), 0) + 1
    for net in list(uses):
        if net.split("[")[0] in ports:
            uses[net] += 1
    if not instances:
        raise Failure(f"{path}: no instance read")
    return instances, uses


# Every scan flop of a netlist must be on a chain but the unused spares. A
# spare flop is unused while each input is on a tie net of its own set and
# its output is open or on a net that reaches nothing else. Its name gives
# only its set, never its use.
def scan_flops(netlist, chains_file, level):
    instances, uses = read_netlist(netlist)
    design = 0
    used = []
    unused = 0
    for instance, (cell, pins) in sorted(instances.items()):
        if not re.fullmatch(SCAN_FLOP, cell):
            continue
        unknown = set(pins) - set(SCAN_INPUTS) - set(SCAN_OUTPUTS)
        if unknown:
            raise Failure(f"{netlist}: {instance} ({cell}) has the pins {', '.join(sorted(unknown))}, "
                          f"which a scan flop of the kit does not")
        spare = re.fullmatch(r"spare_(\d+)_\w+", instance)
        if not spare:
            design += 1
            continue
        ties = {f"spare_{spare[1]}_tie_low_out", f"spare_{spare[1]}_tie_high_out"}
        off = [pin for pin in SCAN_INPUTS if len(pins.get(pin, [])) != 1 or pins[pin][0] not in ties]
        loaded = [pin for pin in SCAN_OUTPUTS if any(uses[net] > 1 for net in pins.get(pin, []))]
        if not off and not loaded:
            unused += 1
            continue
        tied = [pin for pin in ("SE", "SI") if pin not in off]
        if tied:
            reasons = [f"{' and '.join(off)} off its set's tie nets"] if off else []
            reasons += [f"{' and '.join(loaded)} with a load"] if loaded else []
            raise Failure(f"{netlist}: spare flop {instance} is used ({', '.join(reasons)}), but its "
                          f"{' and '.join(tied)} stay on its set's tie nets, so it is on no chain")
        used.append(instance)

    chained = design + len(used)
    total = sum(read_chains(chains_file).values())
    if chained != total:
        spares = f" and {plural(len(used), 'used spare flop')} ({', '.join(used)})" if used else ""
        raise Failure(f"{netlist} has {chained} scan flops that must be on a chain, {design} of the design{spares}, "
                      f"and the chains of {chains_file} hold {total}")
    spares = f" ({', '.join(used)})" if used else ""
    print(f"{level}: {chained} scan flops on the chains, {len(used)} of them used spare flops{spares}, "
          f"{plural(unused, 'unused spare flop')} left out")
    return unused, len(used)


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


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
        engine_unused, engine_used = scan_flops(args.engine_netlist, args.engine_chains, "engine")
        top_unused, top_used = scan_flops(args.top_netlist, args.top_chains, "top")
        print(f"scan shift: {ENGINES * engine_used + top_used} used spare flops on the chains, {engine_used} in each "
              f"engine and {top_used} at the top; {ENGINES * engine_unused + top_unused} unused spare flops left out, "
              f"{engine_unused} in each engine and {top_unused} at the top")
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
