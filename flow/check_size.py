#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*\)\s+)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
SLVT_SHARE = 0.28
SIZE_MARGIN = 1.5


def instances(text, top):
    masters = Counter()
    inside = False
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["module"]:
            inside = words[1].split("(")[0] == top
            continue
        if not inside:
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1
    return masters


def kind(master):
    if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")):
        return "macro"
    for prefix, name in (("BUF", "buffer"), ("HB", "buffer"), ("TIE", "tie"), ("ICG", "clock gate"),
                         ("DFF", "register"), ("SDF", "register"), ("DHL", "latch"), ("DLL", "latch")):
        if master.startswith(prefix):
            return name
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="cell counts of a netlist against the level's limits")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    planned = tomllib.loads(Path(args.limits).read_text())["cells"]
    masters = instances(Path(args.netlist).read_text(), args.top)
    if not masters:
        print(f"size FAIL: no cells of {args.top} in {args.netlist}")
        return 1

    kinds = Counter()
    flavours = Counter()
    for master, count in masters.items():
        kinds[kind(master)] += count
        if kind(master) != "macro":
            flavours[master.rsplit("_", 1)[1]] += count
    cells = sum(flavours.values())
    logic_cells = cells - kinds["buffer"] - kinds["tie"]
    ceiling = SIZE_MARGIN * planned
    slvt = flavours["SL"] / cells if cells else 0.0
    no_twin = sorted(master for master in masters if re.match(r"DFF[HL]Qx4_|DFFLQN|DHL|DLL", master))

    lines = [f"{args.top}: {args.netlist}",
             f"{'kind':<12}{'cells':>8}"]
    lines += [f"{name:<12}{kinds[name]:>8}" for name in ("logic", "register", "clock gate", "buffer", "tie", "latch", "macro")]
    lines += [f"{'LVT':<12}{flavours['L']:>8}", f"{'SLVT':<12}{flavours['SL']:>8}", f"{'RVT':<12}{flavours['R']:>8}",
              f"logic_cells {logic_cells} against {planned} planned, at most {ceiling:.0f}",
              f"SLVT share {100 * slvt:.1f}%, at most {100 * SLVT_SHARE:.0f}%"]
    faults = []
    if logic_cells > ceiling:
        faults.append(f"{logic_cells} logic cells over {ceiling:.0f}")
    if slvt > SLVT_SHARE:
        faults.append(f"SLVT share {100 * slvt:.1f}%")
    if no_twin:
        faults.append("cells without a scan twin: " + " ".join(no_twin))
    lines.append(f"size {'FAIL' if faults else 'PASS'}: {args.top} {logic_cells} logic cells"
                 + (", " + "; ".join(faults) if faults else ""))
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
