#!/usr/bin/env python3
import argparse
import difflib
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

MODES = ("func", "shift")
EDGES = ("west", "north", "east", "south")
EDGE_TOLERANCE_UM = 1.0

# The SDC is run in a plain Tcl interpreter whose commands only record what
# the constraints set on each port. Any command not listed here stops the run.
SDC_STUBS = r"""
set ports [lindex $argv 0]
set inputs [lindex $argv 1]
rename source tcl_source
rename unknown tcl_unknown

proc unknown {args} {
    error "pin_table: the SDC uses [lindex $args 0], which the pin table does not read"
}

proc source {path} {
    # the helper for budgets against the mean clock arrival; its one command
    # is defined below
    if {[file tail $path] eq "sdc.tcl" && [file tail [file dirname $path]] eq "signoff"} {
        return
    }
    uplevel #0 [list tcl_source $path]
}

proc literal {pattern} {
    string map {\\ \\\\ [ \\[ ] \\]} $pattern
}

proc get_ports {args} {
    set found {}
    foreach pattern [concat {*}$args] {
        set matched [lsearch -all -inline -glob $::ports [literal $pattern]]
        if {![llength $matched]} {
            error "pin_table: get_ports $pattern matches no pin of the layout"
        }
        lappend found {*}$matched
    }
    return $found
}

proc get_clocks {args} {
    lmap name [concat {*}$args] { string cat "clock:" $name }
}

proc all_inputs {} {
    return $::inputs
}

proc at_mean_arrival {clock} {
    list -clock $clock
}

proc create_clock {args} {
    set name ""
    set period ""
    set targets {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -name { set name [lindex $args [incr i]] }
            -period { set period [lindex $args [incr i]] }
            -waveform { incr i }
            default { lappend targets {*}$word }
        }
    }
    foreach port $targets {
        puts "clock\t$port\t$name\t$period"
    }
}

proc port_delay {kind args} {
    set clock ""
    set bound both
    set words {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -clock { set clock [lindex $args [incr i]] }
            -reference_pin { incr i }
            -max { set bound max }
            -min { set bound min }
            -add_delay - -clock_fall - -network_latency_included - -source_latency_included {}
            default { lappend words $word }
        }
    }
    lassign $words value targets
    foreach port $targets {
        foreach side [expr {$bound eq "both" ? {min max} : $bound}] {
            puts "delay\t$port\t$kind\t$clock\t$side\t$value"
        }
    }
}

proc set_input_delay {args} { port_delay input {*}$args }
proc set_output_delay {args} { port_delay output {*}$args }

proc set_case_analysis {value targets} {
    foreach port $targets {
        puts "case\t$port\t$value"
    }
}

proc set_max_delay {args} {
    set value ""
    set from {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -from { set from [lindex $args [incr i]] }
            -to - -through { incr i }
            -ignore_clock_latency {}
            default { set value $word }
        }
    }
    foreach port $from {
        if {![string match clock:* $port]} {
            puts "max_delay\t$port\t$value"
        }
    }
}

# constraints that set no port budget
foreach name {set_clock_uncertainty set_timing_derate get_lib_cells set_driving_cell set_load set_false_path
              set_max_transition set_max_capacitance set_max_fanout set_input_transition set_disable_timing
              set_multicycle_path group_path} {
    proc $name {args} {}
}

tcl_source [lindex $argv 2]
"""


class Failure(Exception):
    pass


def read_pins(path):
    if not path.is_file():
        raise Failure(f"no DEF at {path}; route the top first")
    text = path.read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise Failure(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units[1])
    box = [int(value) / scale for value in die.groups()]

    pins = []
    entries = [entry.strip() for entry in section[2].split(";") if entry.strip()]
    for entry in entries:
        name = re.match(r"- (\S+) \+ NET", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not name or not direction or len(places) != 1 or not shapes:
            raise Failure(f"{path}: pin entry not read: {entry[:80]}")
        x, y, orientation = places[0]
        if orientation != "N":
            raise Failure(f"{path}: pin {name[1]} has orientation {orientation}, only N is read")
        pins.append({
            "name": name[1].replace("\\", ""),
            "direction": direction[1].lower(),
            "special": "+ SPECIAL" in entry,
            "x": int(x) / scale,
            "y": int(y) / scale,
            "shapes": [(layer, *(int(value) / scale for value in corners)) for layer, *corners in shapes],
        })
    if len(pins) != int(section[1]):
        raise Failure(f"{path}: PINS gives {section[1]} pins, {len(pins)} read")
    return box, pins


def edge_of(pin, box):
    x0, y0, x1, y1 = box
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    edge = min(distances, key=distances.get)
    if distances[edge] > EDGE_TOLERANCE_UM:
        raise Failure(f"pin {pin['name']} lies {distances[edge]:.3f} um inside the die")
    return edge


def read_constraints(sdc, pins, mode):
    tclsh = shutil.which("tclsh")
    if not tclsh:
        raise Failure("tclsh is not installed")
    if not sdc.is_file():
        raise Failure(f"no SDC at {sdc}")
    ports = [pin["name"] for pin in pins if not pin["special"]]
    inputs = [pin["name"] for pin in pins if not pin["special"] and pin["direction"] == "input"]
    script = Path(sdc).resolve()
    result = subprocess.run([tclsh, "/dev/stdin", " ".join(ports), " ".join(inputs), str(script)],
                            input=SDC_STUBS, capture_output=True, text=True,
                            env={"PATH": "/usr/bin:/bin", "VDEC_MODE": mode})
    if result.returncode != 0:
        raise Failure(f"{sdc} in mode {mode}: {result.stderr.strip().splitlines()[0] if result.stderr.strip() else 'no output'}")

    constraints = defaultdict(lambda: {"clock": set(), "period": None, "delays": defaultdict(set),
                                       "case": None, "max_delay": None})
    for line in result.stdout.splitlines():
        kind, port, *fields = line.split("\t")
        entry = constraints[port]
        if kind == "clock":
            entry["period"] = float(fields[1])
        elif kind == "delay":
            direction, clock, side, value = fields
            entry["clock"].add(clock)
            entry["delays"][(direction, side)].add(float(value))
        elif kind == "case":
            entry["case"] = fields[0]
        elif kind == "max_delay":
            entry["max_delay"] = float(fields[0])
        else:
            raise Failure(f"unread line from the SDC run: {line}")
    return constraints


def number(value):
    return f"{value:,.0f}" if value == int(value) else f"{value:,.1f}"


def budget(pin, entry):
    if entry["case"] is not None:
        return f"held at {entry['case']}"
    if entry["period"] is not None:
        return f"period {number(entry['period'])}"
    direction = "output" if pin["direction"] == "output" else "input"
    high = entry["delays"].get((direction, "max"))
    low = entry["delays"].get((direction, "min"))
    if high:
        if len(high) > 1 or (low and len(low) > 1):
            raise Failure(f"{pin['name']}: more than one {direction} delay")
        text = number(next(iter(high)))
        if low and next(iter(low)) != 0:
            text = f"{number(next(iter(low)))} to {text}"
        return text
    if entry["max_delay"] is not None:
        return f"at most {number(entry['max_delay'])}, asynchronous"
    return "none"


def clock_of(entry, pin):
    if entry["period"] is not None:
        return "(clock)"
    if entry["clock"]:
        return ", ".join(sorted(entry["clock"]))
    return "none"


def bus_name(base, indices):
    if indices == [None]:
        return base
    indices = sorted(indices)
    runs = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        runs.append(f"{previous}:{start}" if previous != start else f"{start}")
        if index is not None:
            start = previous = index
    return f"{base}[{','.join(reversed(runs))}]"


def signal_rows(box, pins, constraints):
    groups = defaultdict(list)
    for pin in pins:
        if pin["special"]:
            continue
        edge = edge_of(pin, box)
        layers = sorted({shape[0] for shape in pin["shapes"]})
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, index = (match[1], int(match[2])) if match else (pin["name"], None)
        timing = tuple((clock_of(constraints[mode][pin["name"]], pin), budget(pin, constraints[mode][pin["name"]]))
                       for mode in MODES)
        position = pin["y"] if edge in ("west", "east") else pin["x"]
        groups[(edge, base, pin["direction"], ",".join(layers), timing)].append((index, position))

    rows = defaultdict(list)
    for (edge, base, direction, layer, timing), members in groups.items():
        positions = [position for _, position in members]
        axis = "y" if edge in ("west", "east") else "x"
        low, high = min(positions), max(positions)
        place = f"{axis} {low:.3f}" if low == high else f"{axis} {low:.3f} to {high:.3f}"
        clock = timing[0][0] if timing[0][0] == timing[1][0] else f"{timing[0][0]} (func), {timing[1][0]} (shift)"
        name = bus_name(base, [index for index, _ in members])
        rows[edge].append((low, name, direction, layer, place, clock, timing[0][1], timing[1][1]))
    return rows


def supply_rows(pins):
    rows = []
    for pin in pins:
        if not pin["special"]:
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted(pin["x"] + (shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        widths = {round(shape[3] - shape[1], 3) for shape in pin["shapes"]}
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(widths) != 1 or len(pitches) > 1:
            raise Failure(f"supply pin {pin['name']}: straps of several widths or pitches")
        pitch = f"{next(iter(pitches)):.2f}" if pitches else "-"
        rows.append((pin["name"], ",".join(layers), str(len(centres)), f"{next(iter(widths)):.2f}", pitch,
                     f"x {centres[0]:.2f} to {centres[-1]:.2f}"))
    if not rows:
        raise Failure("the layout has no supply pins")
    return sorted(rows)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def table_text(def_path, sdc_path):
    box, pins = read_pins(def_path)
    constraints = {mode: read_constraints(sdc_path, pins, mode) for mode in MODES}
    rows = signal_rows(box, pins, constraints)
    x0, y0, x1, y1 = box
    edge_lines = {"west": f"x = {x0:.3f}", "east": f"x = {x1:.3f}", "south": f"y = {y0:.3f}", "north": f"y = {y1:.3f}"}

    lines = [
        f".. Generated by flow/pin_table.py from the routed top's DEF and {sdc_path}",
        ".. (make pin-table); make pin-table-check compares it with them.",
        "",
    ]
    header = ["Pins", "Direction", "Layer", "Position (um)", "Clock", "Budget, func (ps)", "Budget, shift (ps)"]
    for edge in EDGES:
        if not rows[edge]:
            continue
        table = [[f"``{name}``", direction, layer, place, clock, func, shift]
                 for _, name, direction, layer, place, clock, func, shift in sorted(rows[edge])]
        lines += list_table(f"{edge.capitalize()} edge ({edge_lines[edge]})", header, table)

    supplies = [[f"``{name}``", layer, count, width, pitch, span] for name, layer, count, width, pitch, span in supply_rows(pins)]
    lines += list_table("Supply pins", ["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Strap centres (um)"], supplies)
    count = sum(len(edge_rows) for edge_rows in rows.values())
    return "\n".join(lines).rstrip("\n") + "\n", count


def main():
    parser = argparse.ArgumentParser(description="pin table of the top from its routed DEF and its constraints")
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--sdc", required=True, type=Path)
    output = parser.add_mutually_exclusive_group(required=True)
    output.add_argument("--out", type=Path, help="write the table")
    output.add_argument("--check", type=Path, help="fail when this table differs from the generated one")
    args = parser.parse_args()

    try:
        text, count = table_text(args.def_path, args.sdc)
    except (Failure, OSError, ValueError) as error:
        print(f"pin table FAIL: {error}")
        return 1

    if args.out:
        args.out.write_text(text)
        print(f"pin table written: {args.out}, {count} rows of signal pins")
        return 0

    if not args.check.is_file():
        print(f"pin table FAIL: no table at {args.check}")
        return 1
    committed = args.check.read_text()
    if committed == text:
        print(f"pin table PASS: {args.check} matches {args.def_path}")
        return 0
    diff = list(difflib.unified_diff(committed.splitlines(), text.splitlines(), str(args.check), "generated", lineterm=""))
    for line in diff[:40]:
        print(line)
    changed = sum(1 for line in diff if line.startswith(("+", "-")) and not line.startswith(("+++", "---")))
    print(f"pin table FAIL: {args.check} differs from the table generated from {args.def_path} ({changed} lines)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
