#!/usr/bin/env python3
import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

SPARE = re.compile(r"spare_(\d+)_(\w+)$")
# classes of the kit's LEF that are no design cells: macros and blocks,
# taps, and fill with decaps
LEFT_OUT = {"BLOCK": "macros", "CORE WELLTAP": "taps", "CORE SPACER": "fill"}
SIGNS = ((1, 1), (1, -1), (-1, 1), (-1, -1))


class Failure(Exception):
    pass


def read_settings(path):
    """Distance and set members (kind, master) of a level's settings."""
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    script = (f"source {{{path}}}\n"
              "puts $spare_distance\n"
              "foreach members $spare_rows {foreach member $members {puts [lrange $member 0 1]}}\n")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    except OSError as error:
        raise Failure(f"tclsh cannot run: {error}")
    if result.returncode:
        raise Failure(f"{path}: {result.stderr.strip()}")
    lines = result.stdout.split("\n")
    try:
        distance = float(lines[0])
    except ValueError:
        raise Failure(f"{path}: spare_distance is '{lines[0]}', not a number")
    members = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 2 or words[0] in members:
            raise Failure(f"{path}: cannot read the set member '{line}'")
        members[words[0]] = words[1]
    if not members:
        raise Failure(f"{path}: spare_rows names no member")
    return distance, members


def read_lef(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"{path} is missing")
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise Failure(f"{path}: macro {name} has no SIZE or CLASS")
            masters[name] = (float(size[1]), float(size[2]), " ".join(kind[1].split()))
    if not masters:
        raise Failure("no LEF macro read")
    return masters


def read_components(path):
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise Failure(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units[1])
    components = []
    for entry in section[2].split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.fullmatch(r"- (\S+) (\S+)(.*)", entry)
        if not match:
            raise Failure(f"{path}: cannot read the component '{entry[:100]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b", rest)
        if place:
            status, x, y, orient = place[1], int(place[2]) / scale, int(place[3]) / scale, place[4]
        elif re.search(r"\+ UNPLACED\b", rest) or "+" not in rest:
            status, x, y, orient = "UNPLACED", None, None, None
        else:
            raise Failure(f"{path}: cannot read the placement of '{entry[:100]}'")
        components.append((name, master, status, x, y, orient))
    if len(components) != int(section[1]):
        raise Failure(f"{path}: COMPONENTS announces {section[1]} and holds {len(components)}")
    return components


def centre(component, masters):
    name, master, status, x, y, orient = component
    width, height, _ = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser(
        description="every design cell has a complete set of spare cells within the level's spare_distance, "
                    "taken from the cell's centre to the centre of the farthest member of its nearest set, "
                    "in Manhattan distance")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the level's flow/settings file")
    parser.add_argument("--list", type=Path, help="write the spare cells to this CSV file instead of checking")
    parser.add_argument("--near", nargs="+", metavar="PATTERN",
                        help="instead of checking, list the complete sets nearest to the design cells whose names "
                             "match these patterns (* is the only wildcard), for a fix made from the spares")
    parser.add_argument("--sets", type=int, default=6, help="how many sets --near lists")
    args = parser.parse_args()

    try:
        distance, members = read_settings(args.settings)
        masters = read_lef(args.lef)
        components = read_components(args.def_file)

        # design cells, spares by set, and what is left out
        design = []
        sets = {}
        left_out = {kind: 0 for kind in LEFT_OUT.values()}
        for component in components:
            name, master, status, x, y, orient = component
            if master not in masters:
                raise Failure(f"{args.def_file}: {name} is a {master}, which is in no LEF")
            kind = masters[master][2]
            spare = SPARE.match(name)
            if name.startswith("spare_"):
                if not spare:
                    raise Failure(f"{args.def_file}: {name} is named like a spare cell but names no set and kind")
                if status not in ("FIXED", "FIRM"):
                    raise Failure(f"{args.def_file}: spare cell {name} is {status}, not fixed")
                sets.setdefault(int(spare[1]), {})[spare[2]] = component
            elif kind in LEFT_OUT:
                left_out[LEFT_OUT[kind]] += 1
            elif status == "UNPLACED":
                raise Failure(f"{args.def_file}: design cell {name} is not placed")
            else:
                design.append(component)
        if not design:
            raise Failure(f"{args.def_file}: no design cell")

        complete = {}
        for number, found in sorted(sets.items()):
            strange = [f"{kind} ({found[kind][1]})" for kind in found
                       if kind not in members or found[kind][1] != members[kind]]
            if strange:
                raise Failure(f"set {number} holds {', '.join(strange)}, which the settings do not name")
            missing = [kind for kind in members if kind not in found]
            if missing:
                print(f"set {number} is incomplete, without {', '.join(missing)}")
            else:
                complete[number] = found
        spare_cells = sum(len(found) for found in sets.values())
        ties = sum(1 for found in sets.values() for kind, component in found.items()
                   if masters[component[1]][2] in ("CORE TIELOW", "CORE TIEHIGH"))

        if args.list:
            with args.list.open("w", newline="") as file:
                writer = csv.writer(file)
                writer.writerow(["set", "name", "kind", "master", "x_um", "y_um", "orientation"])
                for number, found in sorted(sets.items()):
                    for kind in members:
                        if kind in found:
                            name, master, status, x, y, orient = found[kind]
                            writer.writerow([number, name, kind, master, f"{x:.3f}", f"{y:.3f}", orient])
            print(f"spare list: {spare_cells} cells of {len(sets)} sets in {args.list}, "
                  f"lower-left corners in um as the DEF places them")
            return 0 if len(complete) == len(sets) else 1

        if not complete:
            raise Failure(f"{args.def_file}: no complete set of spare cells")

        if args.near:
            patterns = [re.compile("^" + ".*".join(map(re.escape, pattern.split("*"))) + "$") for pattern in args.near]
            chosen = [component for component in design if any(p.match(component[0]) for p in patterns)]
            if not chosen:
                raise Failure(f"{args.def_file}: no design cell matches {' '.join(args.near)}")
            points = [centre(component, masters) for component in chosen]
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            spread = max(abs(px - x) + abs(py - y) for px, py in points)
            print(f"{len(chosen)} design cells match, centred at ({x:.2f}, {y:.2f}) um, "
                  f"the farthest {spread:.2f} um from the centre")
            ranked = []
            for number, found in complete.items():
                members_at = [centre(component, masters) for component in found.values()]
                far = max(abs(mx - x) + abs(my - y) for mx, my in members_at)
                ranked.append((far, number, found))
            ranked.sort()
            for far, number, found in ranked[:args.sets]:
                flop = found.get("flop")
                where = f" ({flop[3]:.2f}, {flop[4]:.2f})" if flop else ""
                print(f"set {number}: farthest member {far:.2f} um from the centre, lower-left of its flop{where} um")
            return 0

        # Manhattan distance from a point to the farthest member of a set,
        # from the set's least value of each signed sum of coordinates
        reach = {}
        for number, found in complete.items():
            points = [centre(component, masters) for component in found.values()]
            reach[number] = [min(sx * x + sy * y for x, y in points) for sx, sy in SIGNS]

        worst = None
        beyond = 0
        for component in design:
            x, y = centre(component, masters)
            best = None
            for number, lows in reach.items():
                far = max(sx * x + sy * y - low for (sx, sy), low in zip(SIGNS, lows))
                if best is None or far < best[0]:
                    best = (far, number)
            if best[0] > distance:
                beyond += 1
            if worst is None or best[0] > worst[0]:
                worst = (best[0], best[1], component[0], x, y)
    except (Failure, OSError) as error:
        print(f"spare check FAIL: {error}")
        return 1

    far, number, name, x, y = worst
    points = {kind: centre(component, masters) for kind, component in complete[number].items()}
    farthest = max(points, key=lambda kind: abs(points[kind][0] - x) + abs(points[kind][1] - y))
    print(f"{args.def_file}: {len(sets)} sets of spare cells, {len(complete)} complete with {len(members)} cells each, "
          f"{len(design)} design cells")
    print(f"left out: {left_out['taps']} taps, {left_out['fill']} fill cells and {left_out['macros']} macros, "
          f"which are no logic, and {spare_cells} spare cells, {ties} of them the sets' tie cells")
    print(f"worst cell {name} at ({x:.2f}, {y:.2f}) um: {far:.2f} um to spare_{number}_{farthest}, "
          f"the farthest member of set {number}")
    if beyond:
        print(f"spare check FAIL: {beyond} of {len(design)} design cells have no complete set within {distance:.1f} um")
        return 1
    print(f"spare check PASS: every design cell has a complete set within {distance:.1f} um (worst {far:.2f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
