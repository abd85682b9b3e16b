#!/usr/bin/env python3
"""Compare the wiring of two DEFs of one layout, net by net: which nets were
routed anew, and on which metal and via layers their wires differ. Cells,
pins and special nets must be the same in both, and a net whose pins the fix
did not change must keep its wires."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


class Failure(Exception):
    pass


def via_layers(lef_files, def_text):
    """Cut layer of every via, from the LEF and the DEF's VIAS section."""
    layers = {}
    for path in lef_files:
        text = Path(path).read_text()
        cuts = set(re.findall(r"\nLAYER\s+(\S+)\s+TYPE\s+CUT", text)) | {
            name for name, kind in re.findall(r"\nLAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text) if kind == "CUT"}
        for name, body in re.findall(r"\nVIA\s+(\S+)[^\n]*\n(.*?)\nEND\s+\1", text, re.S):
            found = [layer for layer in re.findall(r"LAYER\s+(\S+)\s*;", body) if layer in cuts]
            if found:
                layers[name] = found[0]
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", def_text, re.S)
    if section:
        for name, body in re.findall(r"-\s+(\S+)(.*?);", section.group(1), re.S):
            cut = re.search(r"\+\s+CUTLAYER\s+(\S+)", body)
            if cut:
                layers[name] = cut.group(1)
    return layers


def read(path):
    text = Path(path).read_text()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        raise Failure(f"{path} has no NETS section")
    nets = {}
    for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);(?=\s*\n\s*(?:-\s|$))", section.group(1) + "\n", re.S):
        body = match.group(2)
        pins = sorted(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", body.split("+")[0]))
        routed = body.split("+ ROUTED", 1)
        segments = Counter()
        if len(routed) == 2:
            wiring = re.split(r"\+\s*(?:SOURCE|USE|WEIGHT|PROPERTY)", routed[1])[0]
            for segment in re.split(r"\bNEW\b", wiring):
                segment = " ".join(segment.split())
                if segment:
                    segments[segment] += 1
        nets[match.group(1)] = (tuple(pins), segments)
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    pins = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    return text, nets, " ".join(components.split()), special.group(1) if special else "", pins.group(1) if pins else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the fix")
    parser.add_argument("--final", required=True, help="DEF after the fix")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", required=True, help="nets whose pins the fix changed, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start_text, start, start_cells, start_special, start_pins = read(args.start)
    final_text, final, final_cells, final_special, final_pins = read(args.final)
    vias = via_layers(args.lef, start_text)
    vias.update(via_layers([], final_text))
    changed = {line.split()[0] for line in Path(args.changed).read_text().splitlines() if line.strip()}

    problems = []
    if start_cells != final_cells:
        problems.append("the cells differ")
    if start_special != final_special:
        problems.append("the special nets differ")
    if start_pins != final_pins:
        problems.append("the pins differ")

    rerouted = []
    aside = []
    layers = Counter()
    for name in sorted(set(start) | set(final)):
        before = start.get(name, ((), Counter()))
        after = final.get(name, ((), Counter()))
        if before[1] == after[1]:
            continue
        rerouted.append(name)
        difference = (before[1] - after[1]) + (after[1] - before[1])
        for segment in difference:
            words = segment.split()
            layers[words[0]] += 1
            for word in words[1:]:
                if word in vias:
                    layers[vias[word]] += 1
        if name not in changed:
            aside.append(name)
            problems.append(f"net {name} was routed anew but the fix did not change its pins")
    untouched = sorted(name for name in changed if name in start and name in final and start[name][1] == final[name][1]
                       and start[name][1])
    lines = [f"nets rerouted: {len(rerouted)} ({len(changed)} nets with changed pins)",
             "layers whose wires differ: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))]
    lines.append(f"nets whose pins did not change, moved aside by the router: {len(aside)} {' '.join(aside)}")
    lines += [f"rerouted: {name}" for name in rerouted]
    lines += [f"problem: {problem}" for problem in problems]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:3] + [f"problem: {problem}" for problem in problems[:20]]))
    if untouched:
        print(f"note: {len(untouched)} changed nets kept their wires, such as {untouched[0]}")
    if problems:
        print(f"wires FAIL: {len(problems)} problems")
        return 1
    print("wires PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"wires FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
