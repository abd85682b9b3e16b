#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

# the specification's floorplan and scan targets
TARGETS = {
    "vdec_engine": {
        "utilization": 0.53,
        "top_layer": "M6",
        "supply_layer": "M6",
        "pin_edges": [("*", "bottom")],
        "chains": {"core_clk": 4},
    },
    "vdec_top": {
        "top_layer": "M7",
        "supply_layer": "M9",
        "channel_um": 12.0,
        "pin_edges": [("sym_*", "left"), ("dec_*", "right"), ("h*", "top"), ("irq", "top"),
                      ("scan_*", "top"), ("core_*", "top"), ("fabric_*", "top")],
        "chains": {"core_clk": 2, "fabric_clk": 1},
    },
}
CHAIN_LIMIT = 2000
ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
# placed cells sit below the routed target by what clock tree, hold and routing repair add
UTILIZATION_BAND = 0.08
BUFFERS = ("BUF", "INV", "HB")


def tcl_words(text):
    words = []
    i = 0
    while i < len(text):
        if text[i].isspace():
            i += 1
            continue
        if text[i] == "{":
            depth = 1
            j = i + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            words.append(text[i + 1:j - 1])
        else:
            j = i
            while j < len(text) and not text[j].isspace():
                j += 1
            words.append(re.sub(r"\\(.)", r"\1", text[i:j]))
        i = j
    return words


def read_settings(path):
    script = (f"source {{{path}}}\n"
              "set out {}\n"
              "foreach name [info vars] {\n"
              "  if {![array exists $name] && $name ni {out argv argv0 argc env} && ![string match tcl* $name]} {\n"
              "    lappend out $name [set $name]\n"
              "  }\n"
              "}\n"
              "puts $out\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    words = tcl_words(result.stdout)
    return dict(zip(words[0::2], words[1::2]))


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section = None
    body = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                body = []
            continue
        if words[0] == "END" and words[1] == section:
            parse_section(design, section, body)
            section = None
        else:
            body.append(line)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            component = {"master": words[2], "status": None, "location": None, "orient": None}
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    at = words.index(status)
                    component["status"] = status
                    component["location"] = (int(words[at + 2]), int(words[at + 3]))
                    component["orient"] = words[at + 5]
            design["components"][name] = component
        elif section == "PINS":
            pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": set(), "location": None}
            for i, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[i + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[i + 1]
                elif word == "USE":
                    pin["use"] = words[i + 1]
                elif word == "LAYER":
                    pin["layers"].add(words[i + 1])
                elif word in ("PLACED", "FIXED"):
                    pin["location"] = (int(words[i + 2]), int(words[i + 3]))
            design["pins"][name] = pin
        elif section == "NETS":
            connections = []
            for i, word in enumerate(words):
                if word == "(" and i + 3 < len(words) and words[i + 3] == ")":
                    connections.append((words[i + 1], words[i + 2]))
            design["nets"][name] = connections
        else:
            for i, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and i + 1 < len(words):
                    design["special_layers"].add(words[i + 1])


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design["nets"].items():
            for connection in connections:
                self.net_of[connection] = net

    def master(self, component):
        return self.design["components"][component]["master"]

    def direction(self, connection):
        component, pin = connection
        if component == "PIN":
            port = self.design["pins"][pin]["direction"]
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port, port)
        return self.masters[self.master(component)]["pins"].get(pin, "INOUT")

    def is_buffer(self, component):
        master = self.master(component)
        return master.startswith(BUFFERS) and len(self.masters[master]["pins"]) <= 4

    def buffer_output(self, component):
        pins = self.masters[self.master(component)]["pins"]
        return [pin for pin, direction in pins.items() if direction == "OUTPUT"][0]

    def buffer_input(self, component):
        pins = self.masters[self.master(component)]["pins"]
        return [pin for pin, direction in pins.items() if direction == "INPUT"][0]

    def loads(self, net):
        # loads of a net, seen through the buffers and inverters that repair put in
        found = []
        for connection in self.design["nets"].get(net, []):
            if self.direction(connection) != "INPUT":
                continue
            component = connection[0]
            if component != "PIN" and self.is_buffer(component):
                onward = self.net_of.get((component, self.buffer_output(component)))
                if onward is not None:
                    found.extend(self.loads(onward))
            else:
                found.append(connection)
        return found

    def source(self, net):
        for connection in self.design["nets"].get(net, []):
            if self.direction(connection) != "OUTPUT":
                continue
            component = connection[0]
            if component != "PIN" and self.is_buffer(component):
                back = self.net_of.get((component, self.buffer_input(component)))
                return self.source(back) if back is not None else None
            return connection
        return None

    def clock_port(self, component):
        net = self.net_of.get((component, "CLK"))
        while net is not None:
            driver = self.source(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            if not self.master(driver[0]).startswith("ICG"):
                return None
            net = self.net_of.get((driver[0], "CLK"))
        return None


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 0


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    dbu = design["dbu"]
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def edge_of(design, location):
    x, y = location
    x0, y0, x1, y1 = design["die"]
    distances = {"left": x - x0, "right": x1 - x, "bottom": y - y0, "top": y1 - y}
    return min(distances, key=distances.get)


def top_spans(design, masters, settings, boxes):
    engines = [box(design, masters, name) for name in boxes if design["components"][name]["master"] == settings["engine_master"]]
    fifos = [box(design, masters, name) for name in boxes if design["components"][name]["master"] in tcl_words(settings["macro_masters"])]
    west = min(engine[0] for engine in engines)
    east = max(engine[0] for engine in engines)
    south = min(engine[1] for engine in engines)
    north = max(engine[1] for engine in engines)
    margin = float(settings["core_margin"])
    reach = float(settings["pin_spine_reach"])
    south_top = max(engine[3] for engine in engines if engine[1] == south)
    fifo_middle = sum(fifo[1] + fifo[3] for fifo in fifos) / (2 * len(fifos))
    halo = float(settings["macro_halo"])
    return {
        "west_strip": (margin, west - halo),
        "channel": (max(engine[2] for engine in engines if engine[0] == west) + halo, east - halo),
        "spine": (south_top - reach, north + reach),
        "fifo_gap": (max(fifo[3] for fifo in fifos if fifo[1] < fifo_middle) + halo,
                     min(fifo[1] for fifo in fifos if fifo[1] > fifo_middle) - halo),
    }


def check(design, masters, settings, target):
    results = []
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    components = design["components"]
    unplaced = [name for name, component in components.items() if component["location"] is None]
    results.append(("placed", not unplaced, f"{len(unplaced)} components without a place"))
    blocks = [name for name, component in components.items() if masters[component["master"]]["class"] == "BLOCK"]
    boxes = {name: box(design, masters, name) for name in blocks}

    # utilization of cells, taps and macros over the core
    if "utilization" in target:
        area = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
                   for component in components.values())
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = area / core_area
        goal = target["utilization"]
        setting = float(settings["utilization"])
        results.append(("utilization setting", abs(setting - goal) < 1e-6, f"{setting:.2f} for a target of {goal:.2f}"))
        results.append(("utilization", goal - UTILIZATION_BAND <= utilization <= goal + 0.005,
                        f"{100 * utilization:.1f}% placed, {100 * (goal - UTILIZATION_BAND):.0f} to {100 * goal:.1f}% allowed"))

    # macros: orientation, inside the core, apart, keep-outs
    bad = [f"{name} {components[name]['orient']}" for name in blocks if components[name]["orient"] not in ORIENTATIONS]
    results.append(("macro orientation", not bad, ", ".join(bad) or f"{len(blocks)} macros in R0, MY, MX or R180"))
    if "engines" in settings:
        words = tcl_words(settings["engines"])
        wrong = [f"{name} {ORIENTATIONS.get(components[name]['orient'], components[name]['orient'])}"
                 for name, orient in zip(words[0::4], words[3::4])
                 if name not in components or ORIENTATIONS.get(components[name]["orient"]) != orient]
        results.append(("engine orientation", not wrong, ", ".join(wrong) or "as planned"))
    outside = [name for name, corners in boxes.items()
               if corners[0] < core[0] - 1e-3 or corners[1] < core[1] - 1e-3 or corners[2] > core[2] + 1e-3 or corners[3] > core[3] + 1e-3]
    results.append(("macros inside core", not outside, ", ".join(outside) or "all"))
    touching = [f"{a} {b}" for i, a in enumerate(blocks) for b in blocks[i + 1:] if overlaps(boxes[a], boxes[b])]
    results.append(("macros apart", not touching, ", ".join(touching) or "no overlap"))
    halo = float(settings["macro_halo"]) - 1e-3
    intruders = []
    for name, component in components.items():
        if name in boxes or component["location"] is None:
            continue
        corners = box(design, masters, name)
        for block, outline in boxes.items():
            if overlaps(corners, (outline[0] - halo, outline[1] - halo, outline[2] + halo, outline[3] + halo)):
                intruders.append(f"{name} in {block}")
    results.append(("keep-outs", not intruders, f"{len(intruders)} cells within {halo:.2f} um of a macro " + " ".join(intruders[:5])))

    # channels between engines
    if "channel_um" in target:
        engines = sorted(boxes[name] for name in blocks if components[name]["master"] == settings["engine_master"])
        gaps = []
        for a in engines:
            for b in engines:
                if b[0] >= a[2] and overlaps((a[0], a[1], b[2], a[3]), b):
                    gaps.append(b[0] - a[2])
                if b[1] >= a[3] and overlaps((a[0], a[1], a[2], b[3]), b):
                    gaps.append(b[1] - a[3])
        widest = max(gaps) if gaps else float("inf")
        results.append(("channels", len(engines) == 4 and widest <= target["channel_um"] + 1e-6,
                        f"{len(engines)} engines, widest channel {widest:.2f} um, at most {target['channel_um']:.0f}"))

    # pins: sides, spans, layers
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    groups = tcl_words(settings["pin_groups"])
    if "pin_spans" in settings:
        words = tcl_words(settings["pin_spans"])
        spans = {name: [float(end) * die[2] for end in tcl_words(ends)] for name, ends in zip(words[0::2], words[1::2])}
    else:
        spans = top_spans(design, masters, settings, blocks)
    wrong_edge = []
    wrong_span = []
    no_group = []
    for name, pin in signal_pins.items():
        group = next((i for i in range(0, len(groups), 3)
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in tcl_words(groups[i]))), None)
        if group is None or pin["location"] is None:
            no_group.append(name)
            continue
        edge = edge_of(design, pin["location"])
        planned = groups[group + 1]
        goal = next(side for pattern, side in target["pin_edges"] if fnmatch.fnmatchcase(name, pattern))
        if edge != planned or planned != goal:
            wrong_edge.append(f"{name} {edge}")
        along = pin["location"][0 if edge in ("top", "bottom") else 1] / dbu
        low, high = spans[groups[group + 2]]
        if not low - 1e-3 <= along <= high + 1e-3:
            wrong_span.append(f"{name} {along:.2f}")
    results.append(("pins placed", not no_group, ", ".join(no_group[:10]) or f"{len(signal_pins)} pins"))
    results.append(("pin sides", not wrong_edge, ", ".join(wrong_edge[:10]) or "every pin on its edge"))
    results.append(("pin spans", not wrong_span, ", ".join(wrong_span[:10]) or "every pin in its span"))
    allowed = set(tcl_words(settings["pin_hor_layers"]) + tcl_words(settings["pin_ver_layers"]))
    off_layer = [name for name, pin in signal_pins.items() if not pin["layers"] <= allowed]
    results.append(("pin layers", not off_layer, ", ".join(off_layer[:10]) or "/".join(sorted(allowed))))

    # routing layers
    top = target["top_layer"]
    results.append(("signal layer setting", settings["max_layer"] == top, f"{settings['max_layer']}, target {top}"))
    high_pins = [name for name, pin in signal_pins.items() if any(layer_number(layer) > layer_number(top) for layer in pin["layers"])]
    results.append(("signal pin layers", not high_pins, ", ".join(high_pins[:10]) or f"none above {top}"))
    supply = target["supply_layer"]
    supply_pins = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    results.append(("supply pins", supply_pins == {supply}, f"{'/'.join(sorted(supply_pins)) or 'none'}, target {supply}"))
    above = sorted(layer for layer in design["special_layers"] if layer_number(layer) > layer_number(supply))
    results.append(("supply layers", not above, ", ".join(above) or f"none above {supply}"))

    results.extend(check_scan(design, masters, settings, target))
    return results


def check_scan(design, masters, settings, target):
    results = []
    netlist = Netlist(design, masters)
    components = design["components"]
    flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    # spare flops stay on no chain until a fix uses them
    spares = {name for name in flops if name.startswith("spare_")}
    flops -= spares
    plain = [name for name, component in components.items() if re.match(r"DFF[HL]Q", component["master"])]
    results.append(("scan flops", not plain, f"{len(flops)} scan flops and {len(spares)} spare flops left out, "
                                             f"{len(plain)} flops left unswapped {' '.join(plain[:5])}"))

    chains = [tcl_words(chain) for chain in tcl_words(settings["scan_chains"])]
    by_clock = {}
    for _, _, clock in chains:
        by_clock[clock] = by_clock.get(clock, 0) + 1
    results.append(("chain count", by_clock == target["chains"], f"{by_clock}, target {target['chains']}"))
    limit = int(settings["scan_chain_limit"])
    results.append(("chain limit setting", limit <= CHAIN_LIMIT, f"{limit}, at most {CHAIN_LIMIT}"))
    sync = settings.get("sync_first_stage", "")

    stitched = set()
    for scan_in, scan_out, clock in chains:
        name = f"chain {scan_in}"
        net = design["pins"].get(scan_in, {}).get("net")
        order = []
        faults = []
        while net is not None:
            loads = netlist.loads(net)
            next_flops = [component for component, pin in loads if pin == "SI" and component in flops]
            if len(next_flops) > 1:
                faults.append(f"branches after {order[-1] if order else scan_in}")
                break
            if not next_flops:
                if ("PIN", scan_out) not in loads:
                    faults.append(f"ends at {order[-1] if order else scan_in} without reaching {scan_out}")
                break
            flop = next_flops[0]
            if flop in stitched or flop in order:
                faults.append(f"{flop} twice")
                break
            order.append(flop)
            net = netlist.net_of.get((flop, "QN"))
        stitched.update(order)
        other = sorted({netlist.clock_port(flop) or "unknown" for flop in order} - {clock})
        if other:
            faults.append(f"flops of {', '.join(other)}")
        if len(order) > CHAIN_LIMIT:
            faults.append(f"{len(order)} flops, more than {CHAIN_LIMIT}")
        if order and sync and fnmatch.fnmatchcase(order[-1].replace("\\", ""), sync):
            faults.append(f"ends on synchronizer stage {order[-1]}")
        if not order:
            faults.append("no flops")
        results.append((name, not faults, "; ".join(faults) or f"{len(order)} flops of {clock} to {scan_out}"))
    missing = sorted(flops - stitched)
    results.append(("full scan", not missing, f"{len(missing)} scan flops on no chain {' '.join(missing[:5])}"))

    # scan ports of the partitions pass straight through the top
    own = {chain[0] for chain in chains} | {chain[1] for chain in chains}
    for port in sorted(name for name in design["pins"] if name.startswith("scan_in[") and name not in own):
        index = port[len("scan_in["):-1]
        loads = netlist.loads(design["pins"][port]["net"])
        entry = [(component, pin) for component, pin in loads if pin.startswith("scan_in[")]
        out_port = f"scan_out[{index}]"
        driver = netlist.source(design["pins"].get(out_port, {}).get("net"))
        fine = (len(entry) == 1 and len(loads) == 1 and driver is not None
                and driver[0] == entry[0][0] and driver[1] == entry[0][1].replace("scan_in", "scan_out"))
        results.append((f"partition chain {port}", fine, f"{entry} to {driver}"))
    return results


def main():
    parser = argparse.ArgumentParser(description="hold a placed DEF and the flow settings to the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--settings", required=True, type=Path)
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--lef", action="append", default=[], type=Path, help="further LEF, such as a partition's abstract")
    args = parser.parse_args()

    settings = read_settings(args.settings.resolve())
    lefs = [args.kit / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [args.kit / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [args.kit / "lef" / f"{master}.lef" for master in tcl_words(settings["macro_masters"])]
    masters = read_lef(lefs + args.lef)
    design = read_def(args.def_file)
    target = TARGETS[design["name"]]
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        print(f"FAIL masters: no LEF for {', '.join(unknown)}")
        print("0 passed, 1 failed")
        return 1

    results = check(design, masters, settings, target)
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
