#!/usr/bin/env python3
"""List the masks that a fix in metal only changes against its release.

Each GDS layer of the two top cells is compared: the instances of library
cells and blocks (which must be the same in both), and the shapes and vias
drawn in the top cell itself, layer by layer. A layer whose shapes differ
is a mask that changes. The wiring report of the fix is quoted beside it."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

import klayout.db as db


def layer_names(lyp):
    names = {}
    if lyp and Path(lyp).is_file():
        for name, source in re.findall(r"<name>([^<]*)</name>.*?<source>(\d+/\d+)@1</source>",
                                       Path(lyp).read_text(), re.S):
            words = name.split()
            if len(words) >= 4:
                names[source] = f"{words[3]} {' '.join(words[4:])}".strip()
    return names


def digest(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()

    # A via is a cell of its own in the GDS (VIA_*), placed in the top cell;
    # it counts on each layer that it draws on. Other instances are cells,
    # fill and blocks, which must not change.
    via_layers = {}
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_"):
            via_layers[cell.cell_index()] = [index for index in layout.layer_indexes()
                                             if not cell.shapes(index).is_empty()]
    instances = []
    drawn = {index: [] for index in layout.layer_indexes()}
    for inst in top.each_inst():
        text = f"{layout.cell(inst.cell_index).name} {inst.trans} {inst.na} {inst.nb}"
        if inst.cell_index in via_layers:
            for index in via_layers[inst.cell_index]:
                drawn[index].append(text)
        else:
            instances.append(text)
    instances.sort()
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted([str(shape) for shape in top.shapes(index).each()] + drawn[index])
        if shapes:
            layers[f"{info.layer}/{info.datatype}"] = (len(shapes), hashlib.sha256("\n".join(shapes).encode()).hexdigest())
    return top.name, hashlib.sha256("\n".join(instances).encode()).hexdigest(), layers


def move_one(source, target):
    """A copy of a layout with its first cell instance moved by one site,
    for the negative test."""
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    for inst in top.each_inst():
        if not layout.cell(inst.cell_index).name.startswith("VIA_"):
            inst.transform(db.Trans(db.Vector(54, 0)))
            break
    layout.write(target)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--move-one":
        move_one(sys.argv[2], sys.argv[3])
        return 0
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds-start", required=True)
    parser.add_argument("--gds-final", required=True)
    parser.add_argument("--wires", required=True, help="the fix's wiring report (flow/eco_wires.py)")
    parser.add_argument("--layers", help="KLayout layer properties, for the layers' names")
    parser.add_argument("--release", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.layers)
    start_top, start_instances, start = digest(args.gds_start)
    final_top, final_instances, final = digest(args.gds_final)
    if start_top != final_top:
        print(f"masks FAIL: top cells {start_top} and {final_top} differ")
        return 1
    if start_instances != final_instances:
        print("masks FAIL: the instances of the top cell differ, so base layers change")
        return 1

    changed = []
    for layer in sorted(set(start) | set(final), key=lambda text: tuple(int(n) for n in text.split("/"))):
        before = start.get(layer, (0, ""))
        after = final.get(layer, (0, ""))
        if before[1] != after[1]:
            changed.append((layer, names.get(layer, ""), before[0], after[0]))
    wires = Path(args.wires).read_text().splitlines()[:3]
    lines = [f"Masks of the fix that change against release {args.release}",
             "",
             f"Written by flow/eco_masks.py from {args.gds_start} and {args.gds_final}.",
             "Every instance of the top cell (cells, fill, blocks) is the same in both,",
             "so no base layer changes. The GDS layers whose top-cell shapes differ:",
             ""]
    lines.append(f"{'layer':<8}  {'name':<16}  {'shapes before':>13}  {'after':>8}")
    for layer, name, before, after in changed:
        lines.append(f"{layer:<8}  {name:<16}  {before:>13}  {after:>8}")
    lines += ["", "From the wiring report:"] + [f"  {line}" for line in wires]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"masks: {len(changed)} GDS layers change: " + ", ".join(f"{layer} {name}" for layer, name, _, _ in changed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
