import argparse
import hashlib
import re
import subprocess
import sys
import textwrap
from pathlib import Path

# commands that a hand-off SDC may hold, and the queries inside them
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_driving_cell", "set_input_transition", "set_load",
    "set_case_analysis", "set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing", "set_units", "group_path",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "get_libs", "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}


def sdc_faults(path):
    """Lines of an SDC that would need a file, a variable or the environment."""
    faults = []
    text = path.read_text()
    # a backslash at a line's end joins it to the next
    commands = re.sub(r"\\\n", " ", text).split("\n")
    for number, command in enumerate(commands, 1):
        command = command.strip()
        if not command or command.startswith("#"):
            continue
        for word in ("env(", "::env", "getenv"):
            if word in command:
                faults.append((number, f"refers to the environment ({word})"))
        braces = 0
        brackets = []
        word_start = True
        first = re.match(r"\S+", command).group(0)
        if first not in SDC_COMMANDS:
            faults.append((number, f"command {first} is not a constraint"))
        for index, char in enumerate(command):
            if char == "\\":
                continue
            if index and command[index - 1] == "\\":
                continue
            if char == "{":
                braces += 1
            elif char == "}":
                braces -= 1
            elif braces == 0 and char == "$":
                faults.append((number, "substitutes a variable"))
            elif braces == 0 and char == "[":
                name = re.match(r"\[\s*(\S+)", command[index:])
                name = name.group(1).rstrip("]") if name else ""
                if name not in SDC_QUERIES:
                    faults.append((number, f"runs the command {name or '(none)'}"))
                brackets.append(index)
            elif braces == 0 and char == "]" and brackets:
                brackets.pop()
        if braces != 0:
            faults.append((number, "has unbalanced braces"))
    return faults


def check_sdc(paths):
    failed = 0
    for path in paths:
        faults = sdc_faults(path)
        for number, fault in faults:
            print(f"{path}:{number}: {fault}")
        if faults:
            failed += 1
        else:
            print(f"{path}: stands alone")
    return failed


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def expected_views(level, corners, modes, spares=False, masks=False):
    views = [
        (f"{level}.gds", "GDS", "merged layout"),
        (f"{level}.lef", "LEF", "abstract"),
        (f"{level}.v", "netlist", "routed"),
    ]
    views += [(f"{level}_{corner}.lib", "Liberty", corner) for corner in corners]
    views += [(f"{level}_{corner}.spef", "SPEF", corner) for corner in corners]
    views += [(f"{level}_{mode}.sdc", "SDC", f"mode {mode}") for mode in modes]
    if spares:
        views.append((f"{level}_spares.csv", "list", "spare cells"))
    if masks:
        views.append((f"{level}_masks.txt", "list", "masks changed"))
    return views


# cell names that each kind of view gives, read from the file
def named_cells(path, kind):
    patterns = {
        "LEF": r"^\s*MACRO\s+(\S+)",
        "Liberty": r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)",
        "netlist": r"^\s*module\s+(\S+?)\s*[(;]",
        "SPEF": r"^\*DESIGN\s+\"?([^\s\"]+)\"?",
    }
    if kind not in patterns:
        return None
    pattern = re.compile(patterns[kind])
    names = set()
    with path.open(errors="replace") as file:
        for line in file:
            match = pattern.match(line)
            if match:
                names.add(match[1])
                if kind == "SPEF":
                    break
    return names


KINDS = {".lef": "LEF", ".lib": "Liberty", ".v": "netlist", ".spef": "SPEF"}


def cell_fault(path, kind, cell):
    names = named_cells(path, kind)
    if names is None:
        return None
    if kind == "netlist" and cell in names or kind != "netlist" and names == {cell}:
        return None
    return f"{path}: {kind} names {', '.join(sorted(names)) or 'no cell'}, expected {cell}"


def check_cells(cell, paths):
    failed = 0
    for path in paths:
        kind = KINDS.get(path.suffix)
        fault = cell_fault(path, kind, cell) if kind else f"{path}: not a LEF, Liberty, netlist or SPEF file"
        if fault:
            print(fault)
            failed += 1
        else:
            print(f"{path}: names {cell}")
    return failed


def pairs(values, what):
    table = {}
    for value in values:
        level, separator, other = value.partition("=")
        if not separator or not level or not other:
            sys.exit(f"handoff: {what} '{value}' is not LEVEL=VALUE")
        table[level] = other
    return table


def main():
    parser = argparse.ArgumentParser(description="list the hand-off views with their sizes and checksums")
    parser.add_argument("--views", type=Path, help="folder with one subfolder of views for each level")
    parser.add_argument("--levels", nargs="+", default=[])
    parser.add_argument("--corners", nargs="+", default=[])
    parser.add_argument("--modes", nargs="+", default=[])
    parser.add_argument("--run", default="unnamed")
    parser.add_argument("--release", help="the release that the views make up")
    parser.add_argument("--eco", action="append", default=[], metavar="LEVEL=CELL",
                        help="a level that is an ECO of the cell CELL and keeps its name")
    parser.add_argument("--grade", action="append", default=[], metavar="LEVEL=OTHER",
                        help="a speed grade of the level OTHER: the same cell, whose LEF must equal OTHER's")
    parser.add_argument("--unchanged", action="append", default=[], metavar="LEVEL=RELEASE",
                        help="a level whose views are those of an earlier release")
    parser.add_argument("--spares", action="append", default=[], metavar="LEVEL",
                        help="a level whose spare cells are listed beside its views")
    parser.add_argument("--masks", action="append", default=[], metavar="LEVEL",
                        help="a fix in metal only whose changed masks are listed beside its views")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--check-sdc", nargs="+", type=Path, default=[], help="only check these SDC files")
    parser.add_argument("--check-cells", nargs="+", default=[], metavar="CELL FILE",
                        help="only check that these views name the cell CELL")
    args = parser.parse_args()

    if args.check_sdc:
        failed = check_sdc(args.check_sdc)
        if failed:
            sys.exit(f"handoff: {failed} of {len(args.check_sdc)} SDC files do not stand alone")
        return
    if args.check_cells:
        if len(args.check_cells) < 2:
            parser.error("--check-cells needs a cell and at least one file")
        cell, paths = args.check_cells[0], [Path(path) for path in args.check_cells[1:]]
        failed = check_cells(cell, paths)
        if failed:
            sys.exit(f"handoff: {failed} of {len(paths)} views do not name {cell}")
        return
    if not (args.views and args.out and args.levels and args.corners and args.modes):
        parser.error("--views, --out, --levels, --corners and --modes are needed")

    # every view must be there, and nothing else
    rows = []
    missing = []
    unknown = []
    for level in args.levels:
        folder = args.views / level
        views = expected_views(level, args.corners, args.modes, level in args.spares, level in args.masks)
        names = {name for name, _, _ in views}
        for name, kind, what in views:
            path = folder / name
            if not path.is_file() or path.stat().st_size == 0:
                missing.append(str(path))
            else:
                rows.append((level, kind, what, path))
        if folder.is_dir():
            unknown += [str(path) for path in sorted(folder.iterdir()) if path.name not in names]
    if missing or unknown:
        for path in missing:
            print(f"handoff: missing or empty view {path}")
        for path in unknown:
            print(f"handoff: {path} is not a view of the hand-off")
        sys.exit(f"handoff: {len(missing)} views missing, {len(unknown)} files unknown")

    sdc_files = [path for _, kind, _, path in rows if kind == "SDC"]
    failed = check_sdc(sdc_files)
    if failed:
        sys.exit(f"handoff: {failed} of {len(sdc_files)} SDC files do not stand alone")

    # every view must name its level's cell, which is the ECO's original for an ECO
    ecos = pairs(args.eco, "--eco")
    grades = pairs(args.grade, "--grade")
    unchanged = pairs(args.unchanged, "--unchanged")
    for level in list(ecos) + list(grades) + list(grades.values()) + list(unchanged) + args.spares + args.masks:
        if level not in args.levels:
            sys.exit(f"handoff: {level} is not a level of the hand-off")
    cells = dict(ecos)
    cells.update({level: cells.get(other, other) for level, other in grades.items()})
    wrong = [fault for level, kind, what, path in rows if (fault := cell_fault(path, kind, cells.get(level, level)))]
    if wrong:
        print("\n".join(wrong))
        sys.exit(f"handoff: {len(wrong)} views do not name their cell")

    # a grade is a drop-in for the other: its LEF must be the same file
    differ = [level for level, other in grades.items()
              if (args.views / level / f"{level}.lef").read_bytes() != (args.views / other / f"{other}.lef").read_bytes()]
    if differ:
        sys.exit("handoff: the LEF of " + ", ".join(f"{level} differs from that of {grades[level]}" for level in differ))

    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain").splitlines()
    tree = "clean" if not changes else f"modified ({len(changes)} paths differ from the commit)"

    lines = [
        "Hand-off views of Cordillera-VDEC" + (f", release {args.release}" if args.release else ""),
        "",
        f"commit  {commit}",
        f"tree    {tree}",
        f"run     {args.run}",
        "",
        "Written by flow/handoff_manifest.py (make handoff). The views are built",
        "from the commit above and are not kept in the repository.",
        "",
        "The Liberty views are written one corner a session from the routed database,",
        "with constraints that leave out the driving cells. The SPEF of each corner",
        "holds the same extraction, because the kit has one set of extraction rules",
        "(rcx_patterns.rules) for every corner. Each SDC is written from the routed",
        "database with every value resolved, and sources nothing.",
        "",
    ]
    notes = []
    for level, cell in ecos.items():
        notes.append(f"{level} is an ECO of {cell} on its routed database. Its files carry the name {level}, "
                     f"but its LEF and Liberty name the cell {cell}, and its netlist and SPEF the module {cell}, "
                     f"which keeps the name, ports and outline of {cell}. A chip takes one of the two.")
    for level, other in grades.items():
        cell = cells[level]
        notes.append(f"{level} is another speed grade of {other}, a drop-in for it: its files carry the name "
                     f"{level}, and its LEF, Liberty, netlist and SPEF name the cell {cell}. Its LEF equals that "
                     f"of {other} byte for byte (checked when this list was written), while its timing views, "
                     f"netlist, SPEF and GDS are its own. A chip takes one of the two.")
    for level, release in unchanged.items():
        notes.append(f"The views of {level} are those of release {release}, unchanged.")
    for level in args.spares:
        notes.append(f"{level}_spares.csv lists the spare cells of {level} from its routed DEF: set, name, kind, "
                     f"master, the lower-left corner in um, the orientation, and whether the cell is used or "
                     f"free by its connections.")
    for level in args.masks:
        notes.append(f"{level}_masks.txt lists the GDS layers of {level} that change against the release it "
                     f"fixes in metal only; every other mask, and every base layer, is the same.")
    for note in notes:
        lines += textwrap.wrap(note, 79) + [""]
    width = max(len(str(path.relative_to(args.views))) for _, _, _, path in rows)
    lines.append(f"{'file':<{width}}  {'view':<8}  {'of':<13}  {'bytes':>11}  sha256")
    for level, kind, what, path in rows:
        name = str(path.relative_to(args.views))
        lines.append(f"{name:<{width}}  {kind:<8}  {what:<13}  {path.stat().st_size:>11}  {sha256(path)}")
    args.out.write_text("\n".join(lines) + "\n")
    total = sum(path.stat().st_size for _, _, _, path in rows)
    print(f"handoff: {len(rows)} views, {total} bytes, listed in {args.out} (commit {commit[:7]}, {tree}, run {args.run})")


if __name__ == "__main__":
    main()
