#!/usr/bin/env python3
"""Put the cells of a difference, synthesized onto the spare kinds, on the
spare cells of the release's layout.

Each synthesized netlist of the difference (one for each set of kinds that
synthesis was allowed) is fitted onto the fewest complete sets nearest the
register cells that it changes; the netlist that needs the fewest sets is
taken. Its cells then go to members of those sets, and the members are
swapped while that shortens the nets. A gate of one kind can stand on a
member of another kind with pins tied in its own set (a NAND2 on the AOI22
with one pair tied low, an inverter on the NAND2 with one input tied high).
The result is a JSON file of edits for the layout script."""

import argparse
import itertools
import json
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


# member kinds of a set (flow/settings/vdec_top.tcl) and their masters
FLOP = "flop"

# gate -> {member kind: {gate pin or tie: member pin}}
# A value "low" or "high" ties the member's pin in its own set.
PLACES = {
    "INVx1_ASAP7_75t_L": {
        "inverter1": {"A": "A", "Y": "Y"},
        "inverter2": {"A": "A", "Y": "Y"},
        "nand": {"A": "A", "B": "high", "Y": "Y"},
        "nor": {"A": "A", "B": "low", "Y": "Y"},
        "aoi": {"A1": "A", "A2": "high", "B1": "low", "B2": "low", "Y": "Y"},
        "oai": {"A1": "A", "A2": "low", "B1": "high", "B2": "high", "Y": "Y"},
    },
    "BUFx2_ASAP7_75t_L": {
        "buffer": {"A": "A", "Y": "Y"},
        "mux": {"A1": "A", "A2": "high", "B1": "low", "B2": "low", "Y": "Y"},
    },
    "NAND2x1_ASAP7_75t_L": {
        "nand": {"A": "A", "B": "B", "Y": "Y"},
        "aoi": {"A1": "A", "A2": "B", "B1": "low", "B2": "low", "Y": "Y"},
    },
    "NOR2x1_ASAP7_75t_L": {
        "nor": {"A": "A", "B": "B", "Y": "Y"},
        "oai": {"A1": "A", "A2": "B", "B1": "high", "B2": "high", "Y": "Y"},
    },
    "AND2x2_ASAP7_75t_L": {
        "mux": {"A1": "A", "A2": "B", "B1": "low", "B2": "low", "Y": "Y"},
    },
    "OR2x2_ASAP7_75t_L": {
        "mux": {"A1": "A", "A2": "high", "B1": "B", "B2": "high", "Y": "Y"},
    },
    "AO22x1_ASAP7_75t_L": {
        "mux": {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2", "Y": "Y"},
    },
    "AOI21x1_ASAP7_75t_L": {
        "aoi": {"A1": "A1", "A2": "A2", "B1": "B", "B2": "high", "Y": "Y"},
    },
    "OAI21x1_ASAP7_75t_L": {
        "oai": {"A1": "A1", "A2": "A2", "B1": "B", "B2": "low", "Y": "Y"},
    },
    "AOI22x1_ASAP7_75t_L": {
        "aoi": {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2", "Y": "Y"},
    },
    "OAI22x1_ASAP7_75t_L": {
        "oai": {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2", "Y": "Y"},
    },
}


# DEF
def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        if place:
            components[match.group(1).replace("\\", "")] = (match.group(2), int(place.group(1)) / units,
                                                            int(place.group(2)) / units)
    nets = {}
    layers = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for match in re.finditer(r"\n\s*-\s+(\S+)(.*?)(?=\n\s*-\s|\Z)", section, re.S):
        parts = match.group(2).split("+ ROUTED")
        body = parts[0].split("+ USE")[0]
        pins = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        name = match.group(1).replace("\\", "")
        nets[name] = pins
        if len(parts) > 1:
            layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", "+ ROUTED" + parts[1]))
    return components, nets, layers


def read_patch(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    cells = []
    for match in re.finditer(r"\n\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        if match.group(1) in ("module", "input", "output", "wire"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\?\S+?)\s*\)", match.group(3)))
        cells.append({"name": match.group(2), "master": match.group(1), "pins": pins})
    assigns = re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text)
    if assigns:
        raise Failure(f"{path}: assign statements ({assigns[0]}) are not handled")
    for cell in cells:
        if cell["master"] not in PLACES:
            raise Failure(f"{path}: {cell['master']} has no place on a spare member")
    return cells


def tcl(value):
    """A value as a Tcl word: dicts and lists braced, strings braced."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(str(key))} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if re.fullmatch(r"[\w.:/\-]+", text):
        return text
    if "{" in text or "}" in text:
        raise Failure(f"{text} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the release")
    parser.add_argument("--difference", required=True, help="JSON of the difference's ports")
    parser.add_argument("--patches", nargs="+", required=True, help="synthesized netlists of the difference")
    parser.add_argument("--top-layer", required=True, help="highest metal layer of the fix's wires")
    parser.add_argument("--revision", required=True, help="JSON of the revision's rewiring")
    parser.add_argument("--out", required=True, help="JSON of the edits, and beside it the same as Tcl (.tcl)")
    args = parser.parse_args()

    difference = json.loads(Path(args.difference).read_text())
    components, nets, wire_layers = read_def(args.def_file)
    top = int(args.top_layer.lstrip("M"))
    high = sorted(name for name, used in wire_layers.items() if any(int(layer[1:]) > top for layer in used))

    # spare sets, complete and free: every member on its own set's tie nets
    sets = {}
    for name, (master, x, y) in components.items():
        match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if match:
            sets.setdefault(int(match.group(1)), {})[match.group(2)] = (name, master, x, y)
    pins_of = {}
    for net, pins in nets.items():
        for component, pin in pins:
            pins_of[(component, pin)] = net
    used = set()
    for (component, pin), net in pins_of.items():
        match = re.fullmatch(r"spare_(\d+)_\w+", component)
        if match and net not in (f"spare_{match.group(1)}_tie_low_out", f"spare_{match.group(1)}_tie_high_out"):
            used.add(int(match.group(1)))
    free = {number: members for number, members in sets.items() if number not in used}
    print(f"assign: {len(free)} of {len(sets)} spare sets are complete and free")

    # where the change lands: the registers it drives and the nets it reads
    points = []
    for port, target in difference["outputs"].items():
        if not target.get("new"):
            _, x, y = components[target["register"]]
            points.append((x, y))
    for port, cut in difference["inputs"].items():
        if "net" in cut:
            for component, pin in nets.get(cut["net"], []):
                if component in components and component != "PIN":
                    points.append(components[component][1:])
    anchor = (sorted(p[0] for p in points)[len(points) // 2], sorted(p[1] for p in points)[len(points) // 2])
    print(f"assign: the change lands around ({anchor[0]:.1f}, {anchor[1]:.1f}) um")

    def centre(members):
        xs = [x for _, _, x, _ in members.values()]
        ys = [y for _, _, _, y in members.values()]
        return sum(xs) / len(xs), sum(ys) / len(ys)

    order = sorted(free, key=lambda number: abs(centre(free[number])[0] - anchor[0]) +
                   abs(centre(free[number])[1] - anchor[1]))
    registers = sorted(difference["registers"])

    def fit(cells, count):
        """A matching of cells to members of the nearest count sets, or None."""
        slots = [(number, kind) for number in order[:count] for kind in free[number] if kind in
                 {"mux", "inverter1", "inverter2", "buffer", "nand", "nor", "aoi", "oai"}]
        taken = {}

        def augment(index, seen):
            for slot in slots:
                if slot[1] in PLACES[cells[index]["master"]] and slot not in seen:
                    seen.add(slot)
                    if slot not in taken or augment(taken[slot], seen):
                        taken[slot] = index
                        return True
            return False

        for index in range(len(cells)):
            if not augment(index, set()):
                return None
        return {index: slot for slot, index in taken.items()}

    best = None
    for path in args.patches:
        cells = read_patch(path)
        for count in range(len(registers), len(order) + 1):
            matching = fit(cells, count)
            if matching is not None:
                break
        else:
            print(f"assign: {path} does not fit on the free sets")
            continue
        print(f"assign: {path}: {len(cells)} cells on {count} sets")
        if best is None or (count, len(cells)) < (best[0], len(best[2])):
            best = (count, path, cells, matching)
    if best is None:
        raise Failure("no synthesized difference fits on the free spare sets")
    count, path, cells, matching = best
    chosen = order[:count]

    # fixed ends of each net of the difference
    def position(number, kind):
        _, _, x, y = free[number][kind]
        return x, y

    centre_x = sum(centre(free[number])[0] for number in chosen) / count
    centre_y = sum(centre(free[number])[1] for number in chosen) / count

    # Of the nets that carry an input's value, the one taken has no wire
    # above the fix's top layer, so that routing it anew changes no upper
    # mask, and is then the nearest to the chosen sets.
    def reach(net):
        candidates = [components[c][1:] for c, _ in nets.get(net, []) if c in components]
        if not candidates:
            return float("inf")
        return min(abs(p[0] - centre_x) + abs(p[1] - centre_y) for p in candidates)

    for port, cut in difference["inputs"].items():
        if "net" not in cut:
            continue
        options = [net for net in cut.get("equivalents", [cut["net"]]) if net in nets]
        low = [net for net in options if not (wire_layers.get(net, set()) and
                                              max(int(layer[1:]) for layer in wire_layers[net]) > top)]
        chosen_net = min(low or options, key=reach)
        if chosen_net != cut["net"]:
            print(f"assign: input {port} taken from {chosen_net} in place of {cut['net']}")
        if not low:
            print(f"assign: every net that carries {port} has wire above M{top}")
        cut["net"] = chosen_net
    fixed = {}
    for port, cut in difference["inputs"].items():
        if "net" in cut:
            candidates = [components[c][1:] for c, _ in nets.get(cut["net"], []) if c in components]
            if not candidates:
                raise Failure(f"net {cut['net']} of the release has no placed pin")
            fixed[port] = [min(candidates, key=lambda p: abs(p[0] - centre_x) + abs(p[1] - centre_y))]
    for port, target in difference["outputs"].items():
        if not target.get("new"):
            fixed.setdefault(port, []).append(components[target["register"]][1:])

    flops = {}
    for index, register in enumerate(registers):
        flops[register] = chosen[index]

    def cost(matching, flops):
        ends = {}
        for port, places in fixed.items():
            ends.setdefault(port, []).extend(places)
        for index, (number, kind) in matching.items():
            for pin, net in cells[index]["pins"].items():
                ends.setdefault(net, []).append(position(number, kind))
        for register, number in flops.items():
            entry = difference["registers"][register]
            for port in [entry["data"]] + list(entry["outputs"].values()):
                ends.setdefault(port, []).append(position(number, FLOP))
        total = 0.0
        for places in ends.values():
            xs = [p[0] for p in places]
            ys = [p[1] for p in places]
            total += max(xs) - min(xs) + max(ys) - min(ys)
        return total

    # members swapped, and flops moved between the chosen sets, while the
    # nets get shorter
    current = cost(matching, flops)
    start = current
    slots = [(number, kind) for number in chosen for kind in free[number] if kind != FLOP and
             kind not in ("tie_low", "tie_high")]
    improved = True
    while improved:
        improved = False
        for index in list(matching):
            for slot in slots:
                if slot == matching[index] or slot[1] not in PLACES[cells[index]["master"]]:
                    continue
                other = next((i for i, s in matching.items() if s == slot), None)
                if other is not None and matching[index][1] not in PLACES[cells[other]["master"]]:
                    continue
                trial = dict(matching)
                trial[index] = slot
                if other is not None:
                    trial[other] = matching[index]
                value = cost(trial, flops)
                if value < current - 1e-6:
                    matching, current, improved = trial, value, True
        for first, second in itertools.combinations(registers, 2):
            trial = dict(flops)
            trial[first], trial[second] = flops[second], flops[first]
            value = cost(matching, trial)
            if value < current - 1e-6:
                flops, current, improved = trial, value, True
        for register in registers:
            for number in chosen:
                if number not in flops.values():
                    trial = dict(flops)
                    trial[register] = number
                    value = cost(matching, trial)
                    if value < current - 1e-6:
                        flops, current, improved = trial, value, True
    print(f"assign: nets of the difference {start:.1f} um long by their boxes, {current:.1f} um after swaps")

    # edits
    result = {"netlist": path, "sets": chosen, "cells": [], "registers": [], "nets": {}}
    for index, (number, kind) in sorted(matching.items()):
        cell = cells[index]
        member, master, x, y = free[number][kind]
        pins = {}
        for member_pin, source in PLACES[cell["master"]][kind].items():
            if source in ("low", "high"):
                pins[member_pin] = {"tie": f"spare_{number}_tie_{source}_out"}
            else:
                pins[member_pin] = {"net": cell["pins"][source]}
        result["cells"].append({"cell": cell["name"], "kind": cell["master"], "spare": member, "master": master,
                                "at": [x, y], "pins": pins})
    for register in registers:
        number = flops[register]
        member, master, x, y = free[number][FLOP]
        entry = difference["registers"][register]
        result["registers"].append({"register": register, "spare": member, "master": master, "at": [x, y],
                                    "data": entry["data"], "outputs": entry["outputs"]})
    for port, cut in difference["inputs"].items():
        result["nets"][port] = cut
    for port, target in difference["outputs"].items():
        result["nets"][port] = target
    Path(args.out).write_text(json.dumps(result, indent=2) + "\n")
    revision = json.loads(Path(args.revision).read_text())
    Path(args.out).with_suffix(".tcl").write_text(
        f"# generated by flow/eco_assign.py\nset assign {tcl(result)}\nset revision {tcl(revision)}\n"
        f"set high_nets {tcl({name: 1 for name in high})}\n")
    for number in chosen:
        x, y = centre(free[number])
        print(f"assign: set {number} at ({x:.1f}, {y:.1f}) um, "
              f"{abs(x - anchor[0]) + abs(y - anchor[1]):.1f} um from the change")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"assign FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
