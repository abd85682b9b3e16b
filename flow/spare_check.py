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
TIES = ("CORE TIELOW", "CORE TIEHIGH")
SIGNS = ((1, 1), (1, -1), (-1, 1), (-1, -1))


class Failure(Exception):
    pass


def read_settings(path):
    """Distances and set members (kind, master) of a level's settings. The
    distance for cells near used sets is None where the level names none."""
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    script = (f"source {{{path}}}\n"
              "puts $spare_distance\n"
              "puts [expr {[info exists spare_distance_near_used] ? $spare_distance_near_used : {none}}]\n"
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
    near_used = None
    if lines[1] != "none":
        try:
            near_used = float(lines[1])
        except ValueError:
            raise Failure(f"{path}: spare_distance_near_used is '{lines[1]}', not a number")
    members = {}
    for line in lines[2:]:
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 2 or words[0] in members:
            raise Failure(f"{path}: cannot read the set member '{line}'")
        members[words[0]] = words[1]
    if not members:
        raise Failure(f"{path}: spare_rows names no member")
    return distance, near_used, members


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
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
                if use and use[1] in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
                pins[pin] = direction[1] if direction else None
            masters[name] = (float(size[1]), float(size[2]), " ".join(kind[1].split()), pins)
    if not masters:
        raise Failure("no LEF macro read")
    return masters


def read_def(path):
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    text = Path(path).read_text(errors="replace")
    return read_components(text, path), read_nets(text, path)


def read_components(text, path):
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


# Only the nets that reach a spare cell are kept, each with its connections
# as (component, pin), a pin of the level standing as ("PIN", name).
def read_nets(text, path):
    section = re.search(r"^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no NETS section")
    head = re.compile(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)")
    nets = {}
    count = 0
    for entry in section[2].split(";"):
        if not entry.strip():
            continue
        count += 1
        match = head.match(entry)
        if not match:
            raise Failure(f"{path}: cannot read the net '{' '.join(entry.split())[:100]}'")
        if "spare_" not in match[2]:
            continue
        nets[match[1]] = connection.findall(match[2])
    if count != int(section[1]):
        raise Failure(f"{path}: NETS announces {section[1]} and holds {count}")
    return nets


def centre(component, masters):
    name, master, status, x, y, orient = component
    width, height = masters[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


# A member is used when an input is off its own set's tie nets or an output
# is on any net. A tie cell is used when its net is not its own set's or
# reaches a pin outside the set. Returns the used members of each set, each
# with what makes it used.
def spare_use(sets, masters, nets):
    net_of = {}
    for net, connections in nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net
    used = {}
    for number, found in sets.items():
        own = {f"spare_{number}_tie_low_out", f"spare_{number}_tie_high_out"}
        names = {component[0] for component in found.values()}
        for kind, component in found.items():
            name, master = component[:2]
            tie = masters[master][2] in TIES
            reasons = []
            for pin, direction in masters[master][3].items():
                if direction is None:
                    raise Failure(f"{master} has no DIRECTION for pin {pin}")
                net = net_of.get((name, pin))
                if tie:
                    if net is None:
                        continue
                    outside = [f"{other} {other_pin}" for other, other_pin in nets[net] if other not in names]
                    if net not in own:
                        reasons.append(f"{pin} on {net}")
                    elif outside:
                        reasons.append(f"{pin} reaches {plural(len(outside), 'pin')} outside the set ({outside[0]})")
                elif direction == "INPUT":
                    if net is None:
                        reasons.append(f"{pin} open")
                    elif net not in own:
                        reasons.append(f"{pin} on {net}")
                elif net is not None:
                    reasons.append(f"{pin} on {net}")
            if reasons:
                used.setdefault(number, {})[kind] = reasons
    return used


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def nearest(point, reach):
    x, y = point
    best = None
    for number, lows in reach.items():
        far = max(sx * x + sy * y - low for (sx, sy), low in zip(SIGNS, lows))
        if best is None or far < best[0]:
            best = (far, number)
    return best


def main():
    parser = argparse.ArgumentParser(
        description="every design cell has a complete free set of spare cells within the level's spare_distance, "
                    "taken from the cell's centre to the centre of the farthest member of its nearest set, "
                    "in Manhattan distance; a set with a used member is not free, and the cells nearest to used "
                    "sets are held to spare_distance_near_used where the settings give it")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the level's flow/settings file")
    parser.add_argument("--list", type=Path, help="write the spare cells to this CSV file instead of checking")
    parser.add_argument("--near", nargs="+", metavar="PATTERN",
                        help="instead of checking, list the complete free sets nearest to the design cells whose "
                             "names match these patterns (* is the only wildcard), for a fix made from the spares")
    parser.add_argument("--sets", type=int, default=6, help="how many sets --near lists")
    args = parser.parse_args()

    try:
        distance, near_used_distance, members = read_settings(args.settings)
        masters = read_lef(args.lef)
        components, nets = read_def(args.def_file)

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
                   if masters[component[1]][2] in TIES)
        used = spare_use(sets, masters, nets)
        free = {number: found for number, found in complete.items() if number not in used}

        if args.list:
            with args.list.open("w", newline="") as file:
                writer = csv.writer(file)
                writer.writerow(["set", "name", "kind", "master", "x_um", "y_um", "orientation", "use"])
                for number, found in sorted(sets.items()):
                    for kind in members:
                        if kind in found:
                            name, master, status, x, y, orient = found[kind]
                            use = "used" if kind in used.get(number, {}) else "free"
                            writer.writerow([number, name, kind, master, f"{x:.3f}", f"{y:.3f}", orient, use])
            used_cells = sum(len(kinds) for kinds in used.values())
            print(f"spare list: {spare_cells} cells of {len(sets)} sets in {args.list}, {plural(used_cells, 'cell')} "
                  f"used in {plural(len(used), 'set')}, lower-left corners in um as the DEF places them")
            return 0 if len(complete) == len(sets) else 1

        if not free:
            raise Failure(f"{args.def_file}: no complete free set of spare cells")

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
            for number, found in free.items():
                members_at = [centre(component, masters) for component in found.values()]
                far = max(abs(mx - x) + abs(my - y) for mx, my in members_at)
                ranked.append((far, number, found))
            ranked.sort()
            for far, number, found in ranked[:args.sets]:
                flop = found.get("flop")
                where = f" ({flop[3]:.2f}, {flop[4]:.2f})" if flop else ""
                print(f"set {number}: farthest member {far:.2f} um from the centre, lower-left of its flop{where} um")
            if used:
                print(f"used sets, not listed: {', '.join(map(str, sorted(used)))}")
            return 0

        # Manhattan distance from a point to the farthest member of a set,
        # from the set's least value of each signed sum of coordinates
        reach = {}
        for number, found in complete.items():
            points = [centre(component, masters) for component in found.values()]
            reach[number] = [min(sx * x + sy * y for x, y in points) for sx, sy in SIGNS]
        reach_free = {number: lows for number, lows in reach.items() if number in free}

        # A cell is near a used set when its nearest complete set, used or
        # not, is a used one. Its distance is still to a free set.
        worst = {"near": None, "away": None}
        cells = {"near": 0, "away": 0}
        beyond = {"near": 0, "away": 0}
        for component in design:
            point = centre(component, masters)
            group = "near" if used and nearest(point, reach)[1] in used else "away"
            far, number = nearest(point, reach_free)
            limit = near_used_distance if group == "near" and near_used_distance is not None else distance
            cells[group] += 1
            if far > limit:
                beyond[group] += 1
            if worst[group] is None or far > worst[group][0]:
                worst[group] = (far, number, component[0], *point)
    except (Failure, OSError) as error:
        print(f"spare check FAIL: {error}")
        return 1

    def farthest(group):
        far, number, name, x, y = worst[group]
        points = {kind: centre(component, masters) for kind, component in complete[number].items()}
        kind = max(points, key=lambda kind: abs(points[kind][0] - x) + abs(points[kind][1] - y))
        return (f"{name} at ({x:.2f}, {y:.2f}) um: {far:.2f} um to spare_{number}_{kind}, "
                f"the farthest member of set {number}")

    print(f"{args.def_file}: {len(sets)} sets of spare cells, {len(complete)} complete with {len(members)} cells each, "
          f"{len(design)} design cells")
    print(f"left out: {left_out['taps']} taps, {left_out['fill']} fill cells and {left_out['macros']} macros, "
          f"which are no logic, and {spare_cells} spare cells, {ties} of them the sets' tie cells")
    if not used:
        print("used sets: none")
        print(f"worst cell {farthest('away')}")
        if beyond["away"]:
            print(f"spare check FAIL: {beyond['away']} of {len(design)} design cells have no complete set "
                  f"within {distance:.1f} um")
            return 1
        print(f"spare check PASS: every design cell has a complete set within {distance:.1f} um "
              f"(worst {worst['away'][0]:.2f} um)")
        return 0

    print(f"used sets: {len(used)} of {len(sets)}, {plural(len(free), 'complete set')} left free")
    for number, kinds in sorted(used.items()):
        print(f"  set {number}: " + ", ".join(f"{kind} ({', '.join(reasons)})" for kind, reasons in kinds.items()))
    near_limit = near_used_distance if near_used_distance is not None else distance
    if cells["near"]:
        print(f"near used sets: {plural(cells['near'], 'design cell')}, worst {farthest('near')}")
    else:
        print("near used sets: no design cell")
    if cells["away"]:
        print(f"elsewhere: {plural(cells['away'], 'design cell')}, worst {farthest('away')}")
    faults = []
    if beyond["away"]:
        faults.append(f"{beyond['away']} of {cells['away']} design cells away from used sets have no complete free set "
                      f"within {distance:.1f} um")
    if beyond["near"]:
        faults.append(f"{beyond['near']} of {cells['near']} design cells near used sets have no complete free set "
                      f"within {near_limit:.1f} um")
    if faults:
        print(f"spare check FAIL: {'; '.join(faults)}"
              + ("" if near_used_distance is not None else " (the settings give no distance for cells near used sets)"))
        return 1
    figures = [f"{cells[group]} design cells {label} within {limit:.1f} um (worst {worst[group][0]:.2f} um)"
               for group, label, limit in (("away", "away from used sets", distance),
                                           ("near", "near used sets", near_limit)) if cells[group]]
    print(f"spare check PASS: a complete free set for the {' and the '.join(figures)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
