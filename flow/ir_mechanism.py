#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from ir_check import (ENGINE_MASTER, SUPPLY_V, Failure, engine_instances, net_is_power, place_rect, read_config,
                      read_currents, read_def_components, read_lef_macro, read_settings, read_text, read_voltages,
                      setting, sheet_resistances)

TOLERANCE = 2e-3
MAX_STEPS = 400
# below this an engine draws nothing: what its pins carry is the top's own
# current passing through them
DRAWN_A = 1e-3


def key(layer, x, y):
    return (layer, round(x, 3), round(y, 3))


def inside(box, x, y, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def read_via_cuts(def_path):
    text = read_text(def_path, "DEF")
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        raise Failure(f"{def_path}: no VIAS section")
    cuts = defaultdict(int)
    for entry in section[1].split(";"):
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        rowcol = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", entry)
        if layers and rowcol:
            pair = tuple(sorted((layers[1], layers[3])))
            cuts[pair] = max(cuts[pair], int(rowcol[1]) * int(rowcol[2]))
    return cuts


def count_pin_shapes(engine_def):
    text = read_text(engine_def, "engine DEF")
    counts = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+\s+\+\s+SPECIAL(.*?);", text, re.S | re.M):
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", body):
            counts[name] = len(re.findall(r"\+\s+LAYER\s+\S+\s+\(", body))
    if not counts:
        raise Failure(f"{engine_def}: no supply pin")
    return counts


class Grid:
    def __init__(self, segments):
        self.links = defaultdict(list)
        for node0, node1, current in segments:
            first, second = key(*node0), key(*node1)
            self.links[first].append((second, current))
            self.links[second].append((first, current))

    def injected(self, node):
        return sum(current for other, current in self.links[node])


def hop_resistance(node, other, sheets, widths, via_cuts, vias):
    layer, x, y = node
    other_layer, other_x, other_y = other
    if layer == other_layer:
        length = math.hypot(other_x - x, other_y - y)
        return sheets[layer] * length / widths[layer], f"{layer}"
    pair = tuple(sorted((layer, other_layer)))
    lower = node if (layer, other_layer) == pair else other
    # a large via array is split into one connection a cut or so; the array's
    # connections around this one share its cuts
    neighbours = sum(1 for bottom in vias[pair] if abs(bottom[1] - lower[1]) <= 1.0 and abs(bottom[2] - lower[2]) <= 1.0)
    cuts = max(1.0, via_cuts.get(pair, 1) / max(1, neighbours))
    return sheets[via_layer(pair)] / cuts, f"{pair[0]}-{pair[1]}"


def via_layer(pair):
    return f"V{pair[0][1:]}"


def main():
    parser = argparse.ArgumentParser(description="where the engines' current enters the top's grid, and the drop it makes")
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv and NET.current.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--engine-lef", required=True)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--config", required=True, help="the top's sign-off configuration, for the feed points")
    parser.add_argument("--settings", required=True, help="the top's flow settings, for the strap widths")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []
    try:
        components = read_def_components(args.def_path)
        engines = engine_instances(components)
        size, pins = read_lef_macro(args.engine_lef, ENGINE_MASTER)
        def_counts = count_pin_shapes(args.engine_def)
        config = read_config(args.config)
        settings = read_settings(args.settings)
        sheets = sheet_resistances(args.kit, args.tech_lef)
        via_cuts = read_via_cuts(args.def_path)
        boxes = {name: place_rect((0.0, 0.0, size[0], size[1]), location, size) for name, location in engines.items()}

        parts = []
        for net, rects in sorted(pins.items()):
            layers = sorted({rect[0] for rect in rects})
            lengths = sorted({round(rect[3] - rect[1], 3) for rect in rects})
            heights = sorted({round(rect[4] - rect[2], 3) for rect in rects})
            ys = sorted(rect[2] for rect in rects)
            pitch = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0.0
            parts.append(f"{len(rects)} {net} shapes ({def_counts.get(net, 0)} in its DEF) on {'/'.join(layers)}, "
                         f"{'/'.join(f'{v:.2f}' for v in lengths)} x {'/'.join(f'{v:.3f}' for v in heights)} um "
                         f"at a {pitch:.2f} um pitch, y {ys[0]:.2f} to {ys[-1]:.2f} um in the engine")
        lines.append(f"{ENGINE_MASTER} supply pins: " + "; ".join(parts))

        widths = {}
        for layer in ("M5", "M6", "M7", "M8", "M9"):
            widths[layer] = float(setting(settings, f"{layer.lower()}_strap_width", args.settings))
        for layer in ("M1", "M2"):
            widths[layer] = float(setting(settings, "rail_width", args.settings))

        for net in args.nets:
            rects = pins.get(net)
            if rects is None:
                raise Failure(f"{ENGINE_MASTER} has no pin {net}")
            widths[rects[0][0]] = min(rect[4] - rect[2] for rect in rects)
            ir = Path(args.ir)
            voltages = read_voltages(ir / f"{net}.voltage.csv")
            grid = Grid(read_currents(ir / f"{net}.current.csv"))
            drop_of = (lambda volts: SUPPLY_V - volts) if net_is_power(net) else (lambda volts: volts)
            sources = [(point[1], point[2]) for point in config["sources"].get(net, [])]
            if not sources:
                raise Failure(f"the configuration gives no power.sources for {net}")
            feed_half = float(setting(settings, "m9_strap_width", args.settings)) / 2

            worst = max(voltages, key=lambda node: drop_of(node[3]))
            lines.append(f"{net} worst node: {worst[0]} ({worst[1]:.2f}, {worst[2]:.2f}), "
                         f"{drop_of(worst[3]) * 1000:.2f} mV ({100 * drop_of(worst[3]) / SUPPLY_V:.2f}%)")
            outside = [node for node in voltages if not any(inside(box, node[1], node[2]) for box in boxes.values())]
            if outside:
                top = max(outside, key=lambda node: drop_of(node[3]))
                lines.append(f"{net} worst node outside the engines: {top[0]} ({top[1]:.2f}, {top[2]:.2f}), "
                             f"{drop_of(top[3]) * 1000:.2f} mV ({100 * drop_of(top[3]) / SUPPLY_V:.2f}%)")

            vias = defaultdict(list)
            for node, links in grid.links.items():
                for other, current in links:
                    if other[0] != node[0]:
                        pair = tuple(sorted((node[0], other[0])))
                        if node[0] == pair[0]:
                            vias[pair].append(node)

            worst_engine = None
            for name, location in engines.items():
                box = boxes[name]
                entries = []
                for layer, x0, y0, x1, y1 in rects:
                    placed = place_rect((x0, y0, x1, y1), location, size)
                    x, y = (placed[0] + placed[2]) / 2, (placed[1] + placed[3]) / 2
                    node = key(layer, x, y)
                    if node in grid.links:
                        entries.append((grid.injected(node), node))
                joins = sum(1 for bottom in vias[tuple(sorted((rects[0][0], "M7")))] if inside(box, bottom[1], bottom[2]))
                engine_node = next((node for node in voltages if node[0] == name), None)
                drop = drop_of(engine_node[3]) if engine_node else None
                total = sum(current for current, node in entries)
                if entries:
                    currents = [current for current, node in entries]
                    xs = sorted({f"{node[1]:.2f}" for current, node in entries})
                    lines.append(f"{net} {name}: the analysis joins it to the grid at {len(entries)} nodes on {rects[0][0]}, "
                                 f"the middle of each pin shape (x = {', '.join(xs)}), which carry "
                                 f"{min(currents) * 1000:.2f} to {max(currents) * 1000:.2f} mA each, "
                                 f"{total * 1000:.1f} mA in all; {joins} {rects[0][0]}-M7 via connections lie on its pins"
                                 + (f"; the analysis reads {drop * 1000:.2f} mV ({100 * drop / SUPPLY_V:.2f}%) "
                                    f"at its node ({engine_node[1]:.2f}, {engine_node[2]:.2f})" if drop is not None else ""))
                else:
                    lines.append(f"{net} {name}: no node at the middle of its pin shapes; {joins} "
                                 f"{rects[0][0]}-M7 via connections lie on its pins")
                if entries and drop is not None and (worst_engine is None or drop > worst_engine[0]):
                    worst_engine = (drop, name, entries, total)

            if worst_engine is None:
                lines.append(f"{net}: no engine draws its current at one node, so there is no injection path to follow")
                continue
            drop, name, entries, total = worst_engine
            if total < DRAWN_A:
                lines.append(f"{net}: the engines draw no current in this analysis (at most {total * 1000:.3f} mA "
                             f"through the middle of their pins), so the files show the top's own drop only")
                continue

            start = max(entries)[1]
            pieces = sorted(((current, start, other) for other, current in grid.links[start]), reverse=True)
            largest = []
            for layer in ("M7", "M8", "M9"):
                inner = [(current, node, other) for node, links in grid.links.items() if node[0] == layer
                         and inside(boxes[name], node[1], node[2]) for other, current in links if other[0] == layer]
                if inner:
                    largest.append(max(inner))

            def segment(current, node, other):
                resistance, label = hop_resistance(node, other, sheets, widths, via_cuts, vias)
                length = math.hypot(other[1] - node[1], other[2] - node[2])
                return (f"{label} ({node[1]:.2f}, {node[2]:.2f}) to ({other[1]:.2f}, {other[2]:.2f}), "
                        f"{length:.2f} um, {resistance:.2f} ohm, {current * 1000:.2f} mA")

            lines.append(f"{net} {name} segments from the injection node of largest current: "
                         + "; ".join(segment(*piece) for piece in pieces))
            lines.append(f"{net} {name} largest segment over the engine on each upper layer: "
                         + "; ".join(segment(*piece) for piece in largest))

            # follow the largest current from the injection node to a feed point
            path = defaultdict(float)
            visited = {start}
            node = start
            estimate = 0.0
            reached = False
            for step in range(MAX_STEPS):
                if node[0] == "M9" and any(abs(node[1] - x) <= feed_half + TOLERANCE and abs(node[2] - y) <= feed_half
                                           + TOLERANCE for x, y in sources):
                    reached = True
                    break
                # the engines' current rises to the bumps, so the walk keeps to the pins' layer and above
                choices = [(current, other) for other, current in grid.links[node]
                           if other not in visited and int(other[0][1:]) >= int(rects[0][0][1:])]
                if not choices:
                    break
                current, other = max(choices)
                resistance, label = hop_resistance(node, other, sheets, widths, via_cuts, vias)
                path[label] += current * resistance
                estimate += current * resistance
                visited.add(other)
                node = other
            if not reached:
                raise Failure(f"{net}: the path of largest current from {name} reaches no feed point")
            stages = ", ".join(f"{label} {volts * 1000:.2f} mV" for label, volts in path.items())
            lines.append(f"{net} {name} hand estimate, I x R along the largest current from the injection node at "
                         f"({start[1]:.2f}, {start[2]:.2f}) to the feed point at ({node[1]:.2f}, {node[2]:.2f}): "
                         f"{stages}; {estimate * 1000:.2f} mV against {drop * 1000:.2f} mV reported")
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"ir mechanism FAIL: {error}")
        return 1

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
