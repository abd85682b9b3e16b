#!/usr/bin/env python3
"""Find how a removed cell of the release can again drive its old net.

The netlist update may form a register's input with a new cell where a cell
of the release stood. This looks for a way to make the release's cell compute
the new cell's function instead: its pins take the new cell's input nets or
constants (embed), or one of its pins takes the new cell itself with some of
that cell's pins tied (split), so that the release's cell stays in place and
no cell is added. The answer is one line for the flow script."""

import argparse
import gzip
import itertools
import re
import sys


def liberty_functions(paths, names):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for name in names:
            if name in functions:
                continue
            start = text.find(f"cell ({name})")
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            block = text[start:end if end > 0 else len(text)]
            pins = {}
            for match in re.finditer(r'pin \((\w+)\) \{(.*?)\n    \}', block, re.S):
                pin, body = match.groups()
                direction = re.search(r'direction : (\w+);', body)
                function = re.search(r'function : "([^"]+)";', body)
                pins[pin] = (direction.group(1) if direction else None, function.group(1) if function else None)
            inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
            outputs = [(pin, function) for pin, (direction, function) in pins.items()
                       if direction == "output" and function]
            if len(outputs) != 1:
                raise SystemExit(f"eco revive: {name} has {len(outputs)} outputs with a function")
            functions[name] = (inputs, outputs[0][0], outputs[0][1])
    missing = [name for name in names if name not in functions]
    if missing:
        raise SystemExit(f"eco revive: no Liberty function for {' '.join(missing)}")
    return functions


def compile_function(inputs, function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{pin}\b", f"v['{pin}']", expression)
    return eval(f"lambda v, mask: ({expression}) & mask")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--old", required=True, help="master of the removed cell")
    parser.add_argument("--new", required=True, help="master of the new driver")
    parser.add_argument("--pins", nargs="+", required=True, help="PIN=NET of the new driver's inputs")
    args = parser.parse_args()

    functions = liberty_functions(args.liberty, [args.old, args.new])
    old_inputs, _, old_function = functions[args.old]
    new_inputs, _, new_function = functions[args.new]
    old_eval = compile_function(old_inputs, old_function)
    new_eval = compile_function(new_inputs, new_function)

    connections = dict(pin.split("=", 1) for pin in args.pins)
    if sorted(connections) != new_inputs:
        raise SystemExit(f"eco revive: pins {sorted(connections)} are not the inputs {new_inputs} of {args.new}")
    nets = sorted(set(connections.values()))
    width = 1 << len(nets)
    mask = (1 << width) - 1

    # each distinct net as a bit-parallel truth table over all its values
    tables = {}
    for index, net in enumerate(nets):
        bits = 0
        for row in range(width):
            if row >> index & 1:
                bits |= 1 << row
        tables[net] = bits
    target = new_eval({pin: tables[net] for pin, net in connections.items()}, mask)
    sources = [(net, tables[net]) for net in nets] + [("0", 0), ("1", mask)]

    def first_embedding(pins, extra):
        for choice in itertools.product(sources + extra, repeat=len(pins)):
            values = {pin: value for pin, (_, value) in zip(pins, choice)}
            if old_eval(values, mask) == target:
                return [f"{pin}={name}" for pin, (name, _) in zip(pins, choice)]
        return None

    found = first_embedding(old_inputs, [])
    if found:
        print("embed " + " ".join(found))
        return 0

    # one pin of the old cell takes the new cell, some of whose pins are tied
    if len(old_inputs) <= 4:
        for ties in itertools.product(["keep", "0", "1"], repeat=len(new_inputs)):
            if all(tie == "keep" for tie in ties):
                continue
            values = {pin: (tables[connections[pin]] if tie == "keep" else (0 if tie == "0" else mask))
                      for pin, tie in zip(new_inputs, ties)}
            helper = new_eval(values, mask)
            for position, pin in enumerate(old_inputs):
                others = old_inputs[:position] + old_inputs[position + 1:]
                for choice in itertools.product(sources, repeat=len(others)):
                    values = {other: value for other, (_, value) in zip(others, choice)}
                    values[pin] = helper
                    if old_eval(values, mask) == target:
                        tied = [f"{new_pin}:{tie}" for new_pin, tie in zip(new_inputs, ties) if tie != "keep"]
                        rest = [f"{other}={name}" for other, (name, _) in zip(others, choice)]
                        print(f"split {pin} ties={','.join(tied)} " + " ".join(rest))
                        return 0
    print("none")
    return 0


if __name__ == "__main__":
    sys.exit(main())
