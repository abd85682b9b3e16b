#!/usr/bin/env python3
import argparse
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from ir_check import SUPPLY_V, Failure, net_is_power, read_voltages

# layers whose resistance is scaled together; the cells' rails and straps
# below the engines' pins are one group
GROUPS = {
    "M1-M5, V1-V5": ["M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4", "V5"],
    "M6": ["M6"], "V6": ["V6"], "M7": ["M7"], "V7": ["V7"],
    "M8": ["M8"], "V8": ["V8"], "M9": ["M9"],
}
MODELS = {
    "point": "sign-off's model, each engine drawn at one node in the middle of each supply pin",
    "pins": "the own check's model, each engine's current drawn along its pins",
}
# the shares must add up to the drop within this fraction of it
RESIDUAL = 0.02


def run(check, out, model, scales, threads):
    command = ["python3", check] + shlex.split(args.check_args) + [
        "--engine-mode", model, "--out", str(out), "--analyse-only",
        "--run", f"openroad -exit -no_init -no_splash -threads {threads}"]
    for layer, factor in scales:
        command += ["--scale", f"{layer}={factor:.6g}"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
    if result.returncode != 0:
        raise Failure(f"{out.name}: the analysis failed\n{result.stdout[-2000:]}")
    return {net: read_voltages(out / f"{net}.voltage.csv") for net in args.nets}


def drops(voltages, net):
    table = {}
    for name, x, y, volts in voltages:
        drop = SUPPLY_V - volts if net_is_power(net) else volts
        node = (name, round(x, 3), round(y, 3))
        table[node] = max(drop, table.get(node, drop))
    return table


def parse_scales(text):
    scales = []
    for entry in text.split():
        layer, _, factor = entry.partition("=")
        if not factor:
            raise Failure(f"remedy entry {entry}: not LAYER=FACTOR")
        scales.append((layer, float(factor)))
    return scales


parser = argparse.ArgumentParser(description="drop at the worst nodes split by layer, from the change of the drop "
                                 "when each layer's resistance is scaled")
parser.add_argument("--check-args", required=True, help="arguments of ir_check.py that name the layout")
parser.add_argument("--models", nargs="+", default=list(MODELS), choices=list(MODELS))
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--step", type=float, default=0.1, help="relative change of resistance, taken both ways")
parser.add_argument("--remedy", action="append", default=[], metavar="NAME:LAYER=FACTOR ...",
                    help="a remedy's resistance factors, analysed as a whole")
parser.add_argument("--groups", nargs="+", default=list(GROUPS), choices=list(GROUPS),
                    help="layer groups to scale; a split with some left out misses the drop")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def main():
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    check = str(Path(__file__).with_name("ir_check.py"))
    groups = {name: GROUPS[name] for name in args.groups}
    try:
        remedies = {}
        for entry in args.remedy:
            name, _, scales = entry.partition(":")
            remedies[name] = parse_scales(scales)

        jobs = {}
        for model in args.models:
            jobs[(model, "base")] = []
            for name, layers in groups.items():
                for sign in (1, -1):
                    jobs[(model, name, sign)] = [(layer, 1 + sign * args.step) for layer in layers]
            for name, scales in remedies.items():
                jobs[(model, "remedy", name)] = scales

        def folder(job):
            return out / "_".join(str(part).replace(",", "").replace(" ", "") for part in job)

        with ThreadPoolExecutor(args.jobs) as pool:
            futures = {job: pool.submit(run, check, folder(job), job[0], scales, args.threads)
                       for job, scales in jobs.items()}
            results = {job: future.result() for job, future in futures.items()}
    except Failure as error:
        print(f"ir split FAIL: {error}")
        return 1

    lines = [f"step {args.step:g} both ways; share = (drop at R(1+step) - drop at R(1-step)) / (2 step), "
             f"so the shares add up to the drop"]
    failed = []
    for model in args.models:
        lines.append("")
        lines.append(f"{model}: {MODELS[model]}")
        for net in args.nets:
            base = drops(results[(model, "base")][net], net)
            engine_nodes = {node: drop for node, drop in base.items() if node[0].startswith(("u_engine", "ir_load"))}
            picked = {"worst": max(base, key=base.get)}
            if engine_nodes:
                picked["worst at an engine"] = max(engine_nodes, key=engine_nodes.get)
            seen = set()
            for label, node in picked.items():
                if node in seen:
                    continue
                seen.add(node)
                drop = base[node]
                shares = {}
                for name in groups:
                    high = drops(results[(model, name, 1)][net], net)[node]
                    low = drops(results[(model, name, -1)][net], net)[node]
                    shares[name] = (high - low) / (2 * args.step)
                total = sum(shares.values())
                residual = (total - drop) / drop if drop else 1.0
                lines.append(f"  {net} {label}: {node[0]} ({node[1]:.2f}, {node[2]:.2f}), {drop * 1000:.3f} mV "
                             f"({100 * drop / SUPPLY_V:.3f}%)")
                for name, share in shares.items():
                    lines.append(f"    {name:<14} {share * 1000:7.3f} mV  {100 * share / drop:5.1f}%")
                lines.append(f"    {'sum':<14} {total * 1000:7.3f} mV  residual {100 * residual:+.2f}%")
                if abs(residual) > RESIDUAL:
                    failed.append(f"{model} {net} {label}")
                for name in remedies:
                    after = drops(results[(model, "remedy", name)][net], net)
                    lines.append(f"    remedy {name}: {after[node] * 1000:.3f} mV ({100 * after[node] / SUPPLY_V:.3f}%) "
                                 f"at this node, {(drop - after[node]) * 1000:+.3f} mV; worst of the rail "
                                 f"{max(after.values()) * 1000:.3f} mV ({100 * max(after.values()) / SUPPLY_V:.3f}%)")

    if failed:
        lines.append(f"ir split FAIL: the shares miss the drop by more than {100 * RESIDUAL:g}% "
                     f"({', '.join(failed)})")
    else:
        lines.append(f"ir split PASS: every split adds up to its drop within {100 * RESIDUAL:g}%")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    (out / "ir_split.txt").write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
