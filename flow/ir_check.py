#!/usr/bin/env python3
import argparse
import bisect
import csv
import json
import math
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

# typical corner, at which sign-off takes the power and the drop
SUPPLY_V = 0.7
TOTAL_PCT = 2.0
ENGINE_MASTER = "vdec_engine"
LOAD_PREFIX = "ir_load"
ORIENTATIONS = ("N", "S", "FN", "FS")
# M8 and M9 are taken at M7's sheet resistance, above the platform's
# extraction figures for them, so that the two power layers are not rated
# better than at sign-off
UPPER_SHEETS = {"M8": 0.401, "M9": 0.401}


class Failure(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{what} {path} is missing")
    return path.read_text(errors="replace")


def unescape(name):
    return name.replace("\\", "")


def read_config(path):
    config = {"sources": {}, "macro_mw": {}, "limits": {}}
    pending = [Path(path)]
    while pending:
        part = pending.pop()
        try:
            data = tomllib.loads(read_text(part, "configuration"))
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{part}: {error}")
        if "include" in data:
            pending.append(Path(data["include"]))
        power = data.get("power", {})
        config["sources"].update(power.get("sources", {}))
        config["macro_mw"].update(power.get("macro_mw", {}))
        config["limits"].update(data.get("limits", {}))
    return config


# A grade's settings source the 900 MHz grade's file beside them, then set
# what differs, so the sourced file is read first.
def read_settings(path):
    settings = {}
    text = read_text(path, "settings")
    for line in text.splitlines():
        sourced = re.match(r"^source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$", line)
        if sourced:
            settings.update(read_settings(Path(path).parent / sourced[1]))
        elif line.startswith("source"):
            raise Failure(f"{path}: cannot follow '{line.strip()}'")
        else:
            assignment = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
            if assignment:
                settings[assignment[1]] = assignment[2]
    return settings


def setting(settings, name, path):
    if name not in settings:
        raise Failure(f"{path} sets no {name}")
    return settings[name]


# the platform gives kohm per um of a minimum-width wire and kohm a cut
def sheet_resistances(kit, tech_lef):
    rc = read_text(Path(kit) / "setRC.tcl", "resistance file")
    tech = read_text(tech_lef, "technology LEF")
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\b", tech, re.S | re.M):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if width:
            widths[name] = float(width[1])
    sheets = {}
    for kind, name, kohms in re.findall(r"^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", rc, re.M):
        if kind == "layer":
            if name not in widths:
                raise Failure(f"{tech_lef} gives no width for {name}")
            sheets[name] = float(kohms) * 1000 * widths[name]
        else:
            sheets[name] = float(kohms) * 1000
    if not sheets:
        raise Failure(f"{kit}/setRC.tcl gives no resistance")
    sheets.update(UPPER_SHEETS)
    return sheets


def read_def_components(path):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise Failure(f"{path}: no UNITS or COMPONENTS")
    scale = float(units[1])
    components = {}
    for entry in section[2].split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            raise Failure(f"{path}: cannot read component '{entry[:80]}'")
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match[3])
        location = (int(place[1]) / scale, int(place[2]) / scale, place[3]) if place else None
        components[unescape(match[1])] = (match[2], location)
    if len(components) != int(section[1]):
        raise Failure(f"{path}: {len(components)} components read of {section[1]}")
    return components


def read_lef_macro(path, name):
    text = read_text(path, "LEF")
    macro = re.search(rf"^MACRO\s+{re.escape(name)}\b(.*?)^END\s+{re.escape(name)}\b", text, re.S | re.M)
    if not macro:
        raise Failure(f"{path}: no MACRO {name}")
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro[1])
    if not size:
        raise Failure(f"{path}: {name} has no SIZE")
    pins = {}
    for pin, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", macro[1], re.S | re.M):
        use = re.search(r"\bUSE\s+(POWER|GROUND)\b", body)
        if not use:
            continue
        rects = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                x0, y0, x1, y1 = (float(value) for value in line.split()[1:5])
                rects.append((layer, x0, y0, x1, y1))
        if not rects:
            raise Failure(f"{path}: supply pin {pin} of {name} has no RECT")
        pins[pin] = rects
    if not pins:
        raise Failure(f"{path}: {name} has no supply pin")
    return (float(size[1]), float(size[2])), pins


def place_rect(rect, location, size):
    x, y, orientation = location
    width, height = size
    x0, y0, x1, y1 = rect
    if orientation not in ORIENTATIONS:
        raise Failure(f"orientation {orientation} is not handled")
    if orientation in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orientation in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return (x + x0, y + y0, x + x1, y + y1)


def engine_instances(components):
    engines = {name: location for name, (master, location) in components.items() if master == ENGINE_MASTER}
    if not engines:
        raise Failure(f"no instance of {ENGINE_MASTER} in the layout")
    for name, location in engines.items():
        if location is None:
            raise Failure(f"{name} is not placed")
    return dict(sorted(engines.items()))


def read_report(path, nets):
    try:
        data = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")
    power = data.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        raise Failure(f"{path} has no power_mw figure")
    items = {item.get("name"): item.get("text", "") for item in data.get("checks", {}).get("ir", {}).get("items", [])}
    drops = {}
    for net in nets:
        match = re.match(r"\s*([\d.]+)\s*%", items.get(f"drop/{net}", ""))
        if not match:
            raise Failure(f"{path} gives no drop/{net} in its ir check")
        drops[net] = float(match[1])
    return float(power), drops


def read_csv(path, columns):
    text = read_text(path, "analysis file")
    rows = list(csv.reader(text.splitlines()))
    if not rows or [column.strip() for column in rows[0]] != columns:
        raise Failure(f"{path}: header is not {','.join(columns)}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            raise Failure(f"{path}:{number}: {len(row)} fields, expected {len(columns)}")
    return rows[1:]


VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def read_voltages(path):
    voltages = []
    try:
        for instance, terminal, layer, x, y, volts in read_csv(path, VOLTAGE_COLUMNS):
            voltages.append((unescape(instance), float(x), float(y), float(volts)))
    except ValueError as error:
        raise Failure(f"{path}: {error}")
    if not voltages:
        raise Failure(f"{path}: no node")
    return voltages


def read_currents(path):
    segments = []
    try:
        for layer0, x0, y0, layer1, x1, y1, current in read_csv(path, CURRENT_COLUMNS):
            segments.append(((layer0, float(x0), float(y0)), (layer1, float(x1), float(y1)), float(current)))
    except ValueError as error:
        raise Failure(f"{path}: {error}")
    if not segments:
        raise Failure(f"{path}: no segment")
    return segments


# current that the engine's own analysis draws from each of its pin shapes,
# by position along the shape: every segment that leaves a node on the shape
def engine_pin_currents(current_file, rects):
    bands = sorted((y0, y1, index) for index, (layer, x0, y0, x1, y1) in enumerate(rects))
    starts = [band[0] for band in bands]
    tolerance = 1e-4

    def on_pin(layer, x, y):
        position = bisect.bisect_right(starts, y + tolerance) - 1
        if position < 0:
            return None
        y0, y1, index = bands[position]
        pin_layer, x0, _, x1, _ = rects[index]
        if layer == pin_layer and y <= y1 + tolerance and x0 - tolerance <= x <= x1 + tolerance:
            return index
        return None

    drawn = [[] for _ in rects]
    for node0, node1, current in read_currents(current_file):
        pin0 = on_pin(*node0)
        pin1 = on_pin(*node1)
        if (pin0 is None) == (pin1 is None):
            continue
        pin, node = (pin0, node0) if pin0 is not None else (pin1, node1)
        x0, x1 = rects[pin][1], rects[pin][3]
        drawn[pin].append((min(max(node[1], x0), x1), abs(current)))
    total = sum(current for pin in drawn for x, current in pin)
    if total <= 0:
        raise Failure(f"{current_file}: no current leaves the pins")
    return drawn, total


def engine_loads(engines, size, pins, power_w, segment_um, engine_ir):
    loads = []
    spread = {}
    for net, rects in sorted(pins.items()):
        if engine_ir:
            drawn, total = engine_pin_currents(Path(engine_ir) / f"{net}.current.csv", rects)
            spread[net] = "as the engine's own analysis draws it"
        else:
            lengths = [x1 - x0 for layer, x0, y0, x1, y1 in rects]
            drawn, total = None, sum(lengths)
            spread[net] = "in proportion to pin length"
        for engine, location in engines.items():
            for index, (layer, x0, y0, x1, y1) in enumerate(rects):
                count = max(1, math.ceil((x1 - x0) / segment_um - 1e-6))
                edges = [round(x0 + part * (x1 - x0) / count, 3) for part in range(count)] + [x1]
                for part in range(count):
                    left, right = edges[part], edges[part + 1]
                    if drawn is None:
                        share = (right - left) / total
                    else:
                        share = sum(current for x, current in drawn[index]
                                    if left <= x < right or (part == count - 1 and x == right)) / total
                    box = place_rect((left, y0, right, y1), location, size)
                    loads.append((f"{LOAD_PREFIX}_{engine}_{net}_{index}_{part}", net, layer, box, share * power_w))
        for engine in engines:
            drawn_w = sum(load[4] for load in loads if load[1] == net and load[0].startswith(f"{LOAD_PREFIX}_{engine}_"))
            if abs(drawn_w - power_w) > 1e-6 * max(power_w, 1e-3):
                raise Failure(f"{engine} {net}: the loads draw {drawn_w * 1000:.3f} mW of {power_w * 1000:.3f} mW")
    return loads, spread


def source_points(config, net, layer, size):
    points = config["sources"].get(net)
    if not points:
        raise Failure(f"the configuration gives no power.sources for {net}")
    lines = []
    voltage = SUPPLY_V if net_is_power(net) else 0.0
    for point in points:
        if len(point) != 3 or point[0] != layer:
            raise Failure(f"source {point} of {net} is not on {layer}, the layer the analysis feeds")
        lines.append(f"{point[1]}, {point[2]}, {size}, {voltage}")
    return lines


def net_is_power(net):
    return net.upper().startswith("VDD")


def top_powers(path, macro_mw, engines):
    rows = read_text(path, "power table").splitlines()
    if not rows or rows[0].split("\t")[:2] != ["instance", "cell"] or rows[0].split("\t")[-1] != "total_w":
        raise Failure(f"{path}: not a table of instance powers")
    powers = {}
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}:{number}: {len(fields)} fields")
        name, cell, total = fields[0], fields[1], fields[5]
        if cell == ENGINE_MASTER or name in engines:
            continue
        try:
            watts = float(total) + macro_mw.get(cell, 0.0) / 1000.0
        except ValueError:
            raise Failure(f"{path}:{number}: cannot read '{total}'")
        if watts > 0:
            powers[name] = watts
    if not powers:
        raise Failure(f"{path}: no instance draws power")
    return powers


# one abstract for each size of load, so that the loads enter the database
# the way every other master does
def write_loads(out, loads):
    masters = {}
    rows = []
    for name, net, layer, box, watts in loads:
        width = round(box[2] - box[0], 3)
        height = round(box[3] - box[1], 3)
        master = masters.setdefault((net, layer, width, height), f"{LOAD_PREFIX}_master_{len(masters)}")
        rows.append((name, master, net, f"{box[0]:.3f}", f"{box[1]:.3f}", watts))
    lef = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;"]
    for (net, layer, width, height), master in masters.items():
        use = "POWER" if net_is_power(net) else "GROUND"
        lef += [f"MACRO {master}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {width} BY {height} ;",
                f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                f"      LAYER {layer} ;", f"        RECT 0 0 {width} {height} ;", "    END", f"  END {net}",
                f"END {master}"]
    lef.append("END LIBRARY")
    (out / "loads.lef").write_text("\n".join(lef) + "\n")
    write_table(out / "loads.tsv", rows)


def write_table(path, rows):
    path.write_text("".join("\t".join(str(field) for field in row) + "\n" for row in rows))


def worst(nodes):
    return max(nodes, key=lambda node: node[0]) if nodes else None


def describe(node):
    drop, name, x, y = node
    return f"{drop * 1000:.2f} mV ({100 * drop / SUPPLY_V:.2f}%) at {name} ({x:.2f}, {y:.2f})"


def main():
    parser = argparse.ArgumentParser(description="static drop of the top with each engine drawn over its supply pins")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--engine-config", required=True, help="the engine's sign-off configuration")
    parser.add_argument("--settings", required=True, help="the top's flow settings")
    parser.add_argument("--engine-settings", required=True, help="the engine's flow settings")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files of the top")
    parser.add_argument("--engine-lef", required=True, help="the engine's abstract")
    parser.add_argument("--top-power", required=True, help="instances.tsv of the top's sign-off power check")
    parser.add_argument("--engine-report", required=True, help="report.json of the engine's sign-off run")
    parser.add_argument("--engine-ir", help="ir folder of the engine's sign-off run")
    parser.add_argument("--engine-mode", choices=("pins", "point"), default="pins")
    parser.add_argument("--kit", required=True, help="the run-time platform, for its setRC.tcl")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--run", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", action="append", default=[], metavar="LAYER=FACTOR",
                        help="multiply a layer's or a cut's resistance, for the split of the drop by layer")
    parser.add_argument("--analyse-only", action="store_true", help="stop after the analysis, judging nothing")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        config = read_config(args.config)
        engine_config = read_config(args.engine_config)
        top_limit = float(config["limits"]["ir_drop_pct"])
        engine_limit = float(engine_config["limits"]["ir_drop_pct"])
        settings = read_settings(args.settings)
        feed_layer = setting(settings, "supply_pin_layer", args.settings)
        feed_size = float(setting(settings, f"{feed_layer.lower()}_strap_width", args.settings))
        # a piece of pin for each of the engine's M5 straps, which feed it
        segment_um = float(setting(read_settings(args.engine_settings), "m5_strap_pitch", args.engine_settings))
        sheets = sheet_resistances(args.kit, args.tech_lef)
        for entry in args.scale:
            layer, _, factor = entry.partition("=")
            if layer not in sheets:
                raise Failure(f"--scale {entry}: no resistance for {layer}")
            sheets[layer] *= float(factor)
        macro_masters = set(setting(settings, "macro_masters", args.settings).strip("{}").split())
        components = read_def_components(args.def_path)
        engines = engine_instances(components)
        size, pins = read_lef_macro(args.engine_lef, ENGINE_MASTER)
        engine_mw, engine_drops = read_report(args.engine_report, sorted(pins))
        engine_w = engine_mw / 1000.0

        powers = top_powers(args.top_power, config["macro_mw"], engines)
        write_table(out / "powers.tsv", sorted(powers.items()))
        if args.engine_mode == "pins":
            loads, spread = engine_loads(engines, size, pins, engine_w, segment_um, args.engine_ir)
            write_table(out / "engines.tsv", [(name, "pins", 0) for name in engines])
        else:
            loads, spread = [], {net: "at the engine's one analysis node" for net in pins}
            write_table(out / "engines.tsv", [(name, "point", engine_w) for name in engines])
        write_loads(out, loads)
        for net in pins:
            (out / f"{net}.vsrc").write_text("\n".join(source_points(config, net, feed_layer, feed_size)) + "\n")
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"ir check FAIL: {error}")
        return 1

    for net in pins:
        for kind in ("voltage", "current"):
            (out / f"{net}.{kind}.csv").unlink(missing_ok=True)
    environment = {"IR_DIR": str(out), "IR_DEF": args.def_path, "IR_LEFS": " ".join(args.lef + [args.engine_lef]),
                   "IR_VOLTAGE": str(SUPPLY_V),
                   "IR_RESISTANCE": " ".join(f"{name} {ohms:.6g}" for name, ohms in sheets.items())}
    command = shlex.split(args.run) + ["-log", str(out / "ir_grid.log"), str(Path(__file__).with_name("ir_grid.tcl"))]
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, errors="replace", timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"ir check FAIL: the analysis did not run: {error}")
        return 1
    log = (out / "ir_grid.log").read_text(errors="replace") if (out / "ir_grid.log").is_file() else ""
    if result.returncode != 0 or "ir grid: analysed" not in log:
        # the log holds the tool's messages only, and a script error goes to the terminal
        errors = [line for line in result.stdout.splitlines() if line.startswith("Error")]
        print("\n".join(log.splitlines()[-10:] + errors[-5:]))
        print(f"ir check FAIL: the analysis stopped (exit {result.returncode}), see {out / 'ir_grid.log'}")
        return 1
    if args.analyse_only:
        return 0

    masters = {name: master for name, (master, location) in components.items()}
    lines = []
    misses = []
    try:
        for net in sorted(pins):
            cells, macros, at_engines = [], [], {name: [] for name in engines}
            for name, x, y, volts in read_voltages(out / f"{net}.voltage.csv"):
                drop = SUPPLY_V - volts if net_is_power(net) else volts
                node = (drop, name, x, y)
                if name.startswith(LOAD_PREFIX + "_"):
                    owner = next((engine for engine in engines if name.startswith(f"{LOAD_PREFIX}_{engine}_")), None)
                    if owner is None:
                        raise Failure(f"load {name} belongs to no engine")
                    at_engines[owner].append(node)
                elif name in engines:
                    at_engines[name].append(node)
                elif masters.get(name) in macro_masters:
                    macros.append(node)
                else:
                    cells.append(node)
            if not cells or not macros or any(not nodes for nodes in at_engines.values()):
                raise Failure(f"{net}: the analysis gave no drop for the top's cells, its macros or an engine")

            def judge(label, node, limit):
                percent = 100 * node[0] / SUPPLY_V
                passed = percent <= limit
                lines.append(f"{'PASS' if passed else 'MISS'} {net} {label}: {describe(node)}, at most {limit}%")
                if not passed:
                    misses.append(f"{net} {label}")

            judge("top cells", worst(cells), top_limit)
            judge("top SRAMs", worst(macros), top_limit)
            engine_worst = worst([worst(nodes) for nodes in at_engines.values()])
            judge("engine pins", engine_worst, top_limit)
            engine_pct = engine_drops[net]
            passed = engine_pct <= engine_limit
            lines.append(f"{'PASS' if passed else 'MISS'} {net} engine own: {engine_pct:.2f}% in the engine's "
                         f"sign-off, at most {engine_limit}%")
            if not passed:
                misses.append(f"{net} engine own")
            total = 100 * engine_worst[0] / SUPPLY_V + engine_pct
            passed = total <= TOTAL_PCT
            lines.append(f"{'PASS' if passed else 'MISS'} {net} in all: {total:.2f}% at the engine pins plus inside "
                         f"the engine, at most {TOTAL_PCT}%")
            if not passed:
                misses.append(f"{net} in all")
            for name, nodes in at_engines.items():
                lines.append(f"     {net} {name}: worst {describe(worst(nodes))}, "
                             f"{engine_mw:.1f} mW drawn {spread[net]}")
    except Failure as error:
        print(f"ir check FAIL: {error}")
        return 1

    if misses:
        lines.append(f"ir check FAIL: {len(misses)} missed ({', '.join(misses)})")
    else:
        lines.append(f"ir check PASS: top within {top_limit}%, engine within {engine_limit}%, "
                     f"{TOTAL_PCT}% per rail in all ({args.engine_mode})")
    print("\n".join(lines))
    (out / "ir_check.txt").write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
