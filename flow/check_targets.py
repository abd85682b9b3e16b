#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ENGINES = ("u_engine0", "u_engine1", "u_engine2", "u_engine3")
UTILIZATION_BAND_PCT = 1.0
ASPECT_RANGE = (2.0, 2.4)
SLVT_MAX_PCT = 28.0
IR_DROP_MAX_PCT = 2.0
# the requirements estimated 27,000, 13,000 and 121,000; the plan was corrected
# to the first synthesis of the frozen RTL with 16 trellis cells
CELL_PLAN = {"engine": 30093, "top": 17150, "total": 137522}
CELL_CEILING = 1.5
PIN_EDGES = (
    (("sym_*",), "west"),
    (("dec_*",), "east"),
    (("h*", "irq", "scan_*", "core_clk", "core_rst_n", "fabric_clk", "fabric_rst_n"), "north"),
)
PHYSICAL = ("TAPCELL_*", "FILLER*", "DECAP*")
FILL = ("FILLER*", "DECAP*")


class Failure(Exception):
    pass


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                (sizes if kind == "MACRO" else sites)[name] = (float(size[1]), float(size[2]))
    if not sizes:
        raise Failure("no LEF macro sizes read")
    return sizes, sites


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Failure(f"{path}: no {name} section")
    return [entry.strip() for entry in match[1].split(";") if entry.strip()]


def read_def(path):
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    scale = float(units[1])
    layout = {"path": path, "die": [int(value) / scale for value in die.groups()], "rows": [], "components": [],
              "pins": {}}

    for row in re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                          text, re.M):
        site, x, y, columns, lines, step_x, step_y = row
        layout["rows"].append((site, int(x) / scale, int(y) / scale, int(columns), int(lines),
                               int(step_x) / scale, int(step_y) / scale))
    if not layout["rows"]:
        raise Failure(f"{path}: no rows")

    for entry in section(text, "COMPONENTS", path):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            raise Failure(f"{path}: cannot read component '{entry[:80]}'")
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match[3])
        location = (int(place[1]) / scale, int(place[2]) / scale, place[3]) if place else None
        layout["components"].append((match[1], match[2], location))

    for entry in section(text, "PINS", path):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            raise Failure(f"{path}: cannot read pin '{entry[:80]}'")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", match[3]):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match[3])
        layout["pins"][match[1]] = (int(place[1]) / scale, int(place[2]) / scale) if place else None
    return layout


def core_area(layout, sites):
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, x, y, columns, lines, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise Failure(f"{layout['path']}: site {site} is in no LEF")
        width, height = sites[site]
        x0, y0 = min(x0, x), min(y0, y)
        x1 = max(x1, x + (columns * step_x if columns > 1 else width))
        y1 = max(y1, y + (lines * step_y if lines > 1 else height))
    return (x1 - x0) * (y1 - y0)


def size_of(master, sizes, path):
    if master not in sizes:
        raise Failure(f"{path}: {master} is in no LEF")
    return sizes[master]


def standard_cells(layout):
    cells = []
    for name, master, location in layout["components"]:
        if matches(master, PHYSICAL) or master == "vdec_engine" or master.startswith("fakeram"):
            continue
        cells.append(master)
    return cells


class Report:
    def __init__(self, pending, suffix=""):
        self.misses = []
        self.pending = pending
        self.suffix = suffix

    def result(self, key, passed, text):
        key += self.suffix
        listed = " (listed in signoff/pending)" if key in self.pending else ""
        print(f"{'PASS' if passed else 'MISS'} {key}: {text}{'' if passed else listed}")
        if not passed:
            self.misses.append(key)
        elif key in self.pending:
            print(f"  signoff/pending still lists {key}, which no longer fails")


def check_utilization(report, engine, sizes, sites, target):
    area = 0.0
    for name, master, location in engine["components"]:
        if matches(master, FILL):
            continue
        width, height = size_of(master, sizes, engine["path"])
        area += width * height
    core = core_area(engine, sites)
    percent = 100.0 * area / core
    low, high = target - UTILIZATION_BAND_PCT, target + UTILIZATION_BAND_PCT
    report.result("targets-engine-utilization", low <= percent <= high,
                  f"{percent:.1f}% of the engine core ({area:.0f} of {core:.0f} um2: cells, taps and macros), "
                  f"target {target:.0f}% within {UTILIZATION_BAND_PCT:.0f} point")


def engine_boxes(top, sizes):
    boxes = {}
    for name, master, location in top["components"]:
        if name in ENGINES:
            if location is None:
                raise Failure(f"{top['path']}: {name} is not placed")
            width, height = size_of(master, sizes, top["path"])
            x, y, orientation = location
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height)
    if sorted(boxes) != list(ENGINES):
        raise Failure(f"{top['path']}: engines found {sorted(boxes)}, expected {list(ENGINES)}")
    return boxes


def check_channels(report, top, sizes, widest):
    boxes = engine_boxes(top, sizes)
    gaps = {
        "u_engine0 to u_engine2": boxes["u_engine2"][0] - boxes["u_engine0"][2],
        "u_engine1 to u_engine3": boxes["u_engine3"][0] - boxes["u_engine1"][2],
        "u_engine1 to u_engine0": boxes["u_engine0"][1] - boxes["u_engine1"][3],
        "u_engine3 to u_engine2": boxes["u_engine2"][1] - boxes["u_engine3"][3],
    }
    text = ", ".join(f"{pair} {gap:.2f} um" for pair, gap in gaps.items())
    passed = all(0.0 <= gap <= widest for gap in gaps.values())
    report.result("targets-channel-width", passed, f"{text}, at most {widest:.0f} um")


def check_aspect(report, top):
    x0, y0, x1, y1 = top["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    low, high = ASPECT_RANGE
    report.result("targets-outline-aspect", low <= aspect <= high,
                  f"die {width:.2f} x {height:.2f} um, {aspect:.2f}:1 west to east, {low} to {high} allowed")


def check_pin_edges(report, top):
    x0, y0, x1, y1 = top["die"]
    wrong = []
    for pin, place in sorted(top["pins"].items()):
        edge = next((edge for patterns, edge in PIN_EDGES if matches(pin.split("[")[0], patterns)), None)
        if edge is None:
            wrong.append(f"{pin} has no edge in the targets")
            continue
        if place is None:
            wrong.append(f"{pin} is not placed")
            continue
        x, y = place
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        actual = min(distances, key=distances.get)
        if actual != edge:
            wrong.append(f"{pin} on the {actual} edge, not {edge}")
    text = f"{len(top['pins'])} signal pins"
    if wrong:
        text += ", " + "; ".join(wrong[:6]) + (f" and {len(wrong) - 6} more" if len(wrong) > 6 else "")
    else:
        text += ": sym_ west, dec_ east, AHB-Lite, irq, scan, clocks and resets north"
    report.result("targets-pin-edges", not wrong, text)


def check_slvt(report, levels):
    parts = []
    passed = True
    for level, layout in levels.items():
        cells = standard_cells(layout)
        if not cells:
            raise Failure(f"{layout['path']}: no standard cells")
        slvt = sum(1 for master in cells if master.endswith("_SL"))
        percent = 100.0 * slvt / len(cells)
        passed &= percent <= SLVT_MAX_PCT
        parts.append(f"{level} {percent:.1f}% ({slvt} of {len(cells)})")
    report.result("targets-slvt-share", passed, ", ".join(parts) + f" of cells SLVT, at most {SLVT_MAX_PCT:.0f}%")


def ir_figure(path):
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    data = json.loads(Path(path).read_text())
    figure = data.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise Failure(f"{path} has no ir_drop_pct figure (no full sign-off run)")
    return float(figure)


# Each report gives the drop of its worst rail, so their sum bounds the drop
# of every rail across the two levels. Each level is also held to its share
# in its limits, and the shares must add to at most the whole.
def check_ir_drop(report, engine_report, top_report, shares):
    engine = ir_figure(engine_report)
    top = ir_figure(top_report)
    total = engine + top
    passed = (total <= IR_DROP_MAX_PCT and engine <= shares["engine"] and top <= shares["top"]
              and shares["engine"] + shares["top"] <= IR_DROP_MAX_PCT)
    report.result("targets-ir-drop", passed,
                  f"top {top:.2f}% plus engine {engine:.2f}% = {total:.2f}% on the worst rail, "
                  f"at most {IR_DROP_MAX_PCT:.0f}% (shares {shares['top']:.1f}% and {shares['engine']:.1f}%)")


def check_cell_counts(report, levels, ceilings):
    counts = {level: len(standard_cells(layout)) for level, layout in levels.items()}
    counts["total"] = counts["top"] + len(ENGINES) * counts["engine"]
    ceilings = dict(ceilings, total=ceilings["top"] + len(ENGINES) * ceilings["engine"])
    parts = []
    passed = True
    for level, count in counts.items():
        ratio = count / CELL_PLAN[level]
        passed &= ratio <= CELL_CEILING and count <= ceilings[level]
        parts.append(f"{level} {count} ({ratio:.2f} of {CELL_PLAN[level]})")
    report.result("targets-cell-count", passed,
                  ", ".join(parts) + f", taps and fill left out, at most {CELL_CEILING} times the corrected plan"
                  f" and the limits' {ceilings['engine']} and {ceilings['top']}")


def read_limits(path):
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    try:
        limits = tomllib.loads(Path(path).read_text())
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    if not isinstance(limits.get("cells"), int) or not isinstance(limits.get("limits", {}).get("ir_drop_pct"), (int, float)):
        raise Failure(f"{path} gives no cells or limits.ir_drop_pct")
    return limits


# A grade's settings source the 900 MHz grade's, so they are read by Tcl.
def read_settings(path, names):
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    script = f"source {{{path}}}\n" + "".join(f"puts [set {name}]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise Failure(f"{path}: {result.stderr.strip()}")
    values = result.stdout.split("\n")
    try:
        return {name: float(values[number]) for number, name in enumerate(names)}
    except (IndexError, ValueError):
        raise Failure(f"{path}: {', '.join(names)} are not all numbers")


def read_pending(path):
    if not path or not Path(path).is_file():
        return set()
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="the targets that sign-off does not measure")
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--engine-report", required=True, help="report.json of the engine's sign-off run")
    parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--engine-settings", default="flow/settings/vdec_engine.tcl",
                        help="the engine's flow settings, for its utilization")
    parser.add_argument("--top-settings", default="flow/settings/vdec_top.tcl",
                        help="the top's flow settings, for its channels")
    parser.add_argument("--engine-limits", default="signoff/vdec_engine.limits.toml",
                        help="the engine's limits, for its cells and share of the drop")
    parser.add_argument("--top-limits", default="signoff/vdec_top.limits.toml",
                        help="the top's limits, for its cells and share of the drop")
    parser.add_argument("--grade", metavar="NAME", help="another speed grade of the block: keys end in -NAME")
    parser.add_argument("--eco", metavar="NAME",
                        help="the top is an ECO on the release's engine: keys end in -NAME, and the engine's "
                             "utilization is left to the release's check")
    args = parser.parse_args()

    suffix = "".join(f"-{name}" for name in (args.grade, args.eco) if name)
    report = Report(read_pending(args.pending), suffix)
    try:
        sizes, sites = read_lef_sizes(args.lef)
        engine_limits = read_limits(args.engine_limits)
        top_limits = read_limits(args.top_limits)
        utilization = 100.0 * read_settings(args.engine_settings, ["utilization"])["utilization"]
        widest = max(read_settings(args.top_settings, ["channel", "spine"]).values())
    except (Failure, OSError) as error:
        print(f"targets FAIL: {error}")
        return 1
    shares = {"engine": engine_limits["limits"]["ir_drop_pct"], "top": top_limits["limits"]["ir_drop_pct"]}
    ceilings = {"engine": engine_limits["cells"], "top": top_limits["cells"]}
    layouts = {}

    def layout(level):
        if level not in layouts:
            layouts[level] = read_def(args.engine_def if level == "engine" else args.top_def)
        return layouts[level]

    checks = (
        ("targets-engine-utilization", lambda: check_utilization(report, layout("engine"), sizes, sites, utilization)),
        ("targets-channel-width", lambda: check_channels(report, layout("top"), sizes, widest)),
        ("targets-outline-aspect", lambda: check_aspect(report, layout("top"))),
        ("targets-pin-edges", lambda: check_pin_edges(report, layout("top"))),
        ("targets-slvt-share", lambda: check_slvt(report, {"engine": layout("engine"), "top": layout("top")})),
        ("targets-cell-count",
         lambda: check_cell_counts(report, {"engine": layout("engine"), "top": layout("top")}, ceilings)),
        ("targets-ir-drop", lambda: check_ir_drop(report, args.engine_report, args.top_report, shares)),
    )
    # the ECO edits only the top, so the engine's own layout is the release's
    if args.eco:
        print(f"SKIP targets-engine-utilization{suffix}: the engine is the release's, unchanged by the ECO, "
              f"and its utilization is judged by the release's own check")
        checks = tuple((key, check) for key, check in checks if key != "targets-engine-utilization")

    # a target that cannot be checked is a miss
    for key, check in checks:
        try:
            check()
        except (Failure, OSError, ValueError) as error:
            report.result(key, False, f"cannot check, {error}")

    if report.misses:
        print(f"targets FAIL: {len(report.misses)} of {len(checks)} missed ({', '.join(report.misses)})")
        return 1
    print(f"targets PASS: {len(checks)} of {len(checks)} met")
    return 0

if __name__ == "__main__":
    sys.exit(main())
