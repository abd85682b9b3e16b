#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)

# pass-through cells: one input, one output
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")
ASYNCHRONOUS = re.compile(r"^DFFASR\w*_ASAP7")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def parse(path):
    text = open(path).read()
    body = text[text.index(");") + 2:] if ");" in text else text
    instances = []
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "reg"):
            continue
        instances.append((master, name, dict(PIN.findall(pins))))
    aliases = {}
    for left, right in ASSIGN.findall(text):
        aliases.setdefault(right, []).append(left)
    return instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    instances, aliases = parse(args.netlist)
    if not instances:
        print(f"reset structure FAIL: no cell read from {args.netlist}")
        return 1

    loads = {}
    drivers = {}
    by_name = {}
    for master, name, pins in instances:
        by_name[name] = pins
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loads.setdefault(net, []).append((master, name, pin))
            elif pin in OUTPUT_PINS and net:
                drivers[net] = (master, name)
    driven_by_alias = {left: right for right, lefts in aliases.items() for left in lefts}

    # the clock tree's buffers give each register its own leaf net
    def clock_root(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in driven_by_alias:
                net = driven_by_alias[net]
                continue
            driver = drivers.get(net)
            if driver is None or not PASS_THROUGH.match(driver[0]):
                return net
            net = by_name[driver[1]].get("A")
        return net

    # An asynchronous clear can fall inside a setup window, so such a flop may
    # feed only the data pin of one flop of its own clock, and the rest of the
    # logic sees the reset two edges later.
    asynchronous = [(master, name, pins) for master, name, pins in instances if ASYNCHRONOUS.match(master)]
    if not asynchronous:
        print("reset structure FAIL: no asynchronously cleared flop found")
        return 1

    faults = []
    for master, name, pins in asynchronous:
        clock = clock_root(pins.get("CLK"))
        output = pins.get("QN") or pins.get("Q")
        seen = set()
        frontier = [output]
        reached = []
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            frontier.extend(aliases.get(net, []))
            for load_master, load_name, load_pin in loads.get(net, []):
                if PASS_THROUGH.match(load_master):
                    frontier.append(by_name[load_name].get("Y"))
                else:
                    reached.append((load_master, load_name, load_pin))
        for load_master, load_name, load_pin in reached:
            same_clock = clock_root(by_name[load_name].get("CLK")) == clock
            if not (FLOP.match(load_master) and load_pin == "D" and same_clock):
                faults.append(f"{name} ({master}) reaches {load_name}.{load_pin} ({load_master})")
        flops = [r for r in reached if FLOP.match(r[0]) and r[2] == "D"]
        if len(flops) > 1:
            faults.append(f"{name} ({master}) reaches the data pins of {len(flops)} flops")

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"reset structure FAIL: {len(faults)} loads of {len(asynchronous)} asynchronous flops")
        return 1
    print(f"reset structure PASS: {len(asynchronous)} asynchronous flops, each feeding one flop of its clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
