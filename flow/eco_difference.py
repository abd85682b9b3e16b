#!/usr/bin/env python3
"""Find what the patched netlist adds to the routed netlist of the release.

Both netlists are simulated on the same random states: registers, macro
outputs and input ports of the same name get the same values, and every net
gets a signature, its values over all patterns. A register of the patched
netlist whose data input has a signature that the release's register of that
name lacks is a target. The logic of the difference is the fan-in of the
targets back to nets whose signature the release already has, as a net or
its complement. It is written as a module of plain expressions, for synthesis
onto the kinds of the spare cells, and a JSON file that ties each of its
ports to a net or pin of the release."""

import argparse
import gzip
import json
import numpy
import random
import re
import sys
from pathlib import Path

WORDS = 1 << 18
SMALL_VALUES = numpy.array([0, 1, 2, 3, 4, 8, 12, 16], dtype=numpy.int64)


class Failure(Exception):
    pass


# liberty
def read_liberty(path, cells):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        cell = {"pins": {}, "state": None}
        state = re.search(r"\b(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", body)
        if state:
            next_state = re.search(r"(next_state|data_in)\s*:\s*\"([^\"]*)\"", state.group(4))
            cell["state"] = {"kind": state.group(1), "names": (state.group(2), state.group(3)),
                             "next": next_state.group(2) if next_state else None}
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
            pin_start = pin.end()
            depth = 1
            position = pin_start
            while depth and position < len(body):
                char = body[position]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                position += 1
            pin_body = body[pin_start:position]
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body)
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
            cell["pins"][pin.group(1)] = {"direction": direction.group(1) if direction else "input",
                                          "function": function.group(1) if function else None}
        for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", body[bus.end():])
            cell["pins"].setdefault(bus.group(1), {"direction": direction.group(1) if direction else "input",
                                                   "function": None})
        cells.setdefault(name, cell)


def expression(function):
    """A liberty function as a Python expression over names and ~."""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)'", r"(~\1)", text)
    text = re.sub(r"\)\s+\(", ") & (", text)
    text = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", text)
    return text


# verilog
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    items = tokens(Path(path).read_text())
    ports = {}
    instances = {}
    index = 0
    width_of = {}

    def take_range(position):
        if items[position] == "[":
            high = int(items[position + 1])
            low = int(items[position + 3])
            return (high, low), position + 5
        return None, position

    def bits(name):
        if name in width_of and width_of[name] is not None:
            high, low = width_of[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def signal(position):
        """One connection: a list of bit names, and the next position."""
        token = items[position]
        if token == "{":
            result = []
            position += 1
            while items[position] != "}":
                if items[position] == ",":
                    position += 1
                    continue
                part, position = signal(position)
                result += part
            return result, position + 1
        if token == ")":
            return [], position
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)], position + 1
        name = plain(token)
        position += 1
        if position < len(items) and items[position] == "[":
            if items[position + 2] == ":":
                high, low = int(items[position + 1]), int(items[position + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
            return [f"{name}[{items[position + 1]}]"], position + 3
        return bits(name), position

    while index < len(items):
        token = items[index]
        if token in ("input", "output", "inout", "wire"):
            index += 1
            width, index = take_range(index)
            while items[index] != ";":
                if items[index] != ",":
                    name = plain(items[index])
                    width_of[name] = width
                    if token != "wire":
                        for bit in bits(name):
                            ports[bit] = token
                index += 1
            index += 1
        elif token in ("module", "endmodule", "assign"):
            if token == "assign":
                raise Failure(f"{path}: assign statements are not read")
            while token == "module" and items[index] != ";":
                index += 1
            index += 1
        elif re.match(r"[A-Za-z_\\]", token) and index + 2 < len(items) and items[index + 2] == "(":
            master = token
            name = plain(items[index + 1])
            index += 3
            pins = {}
            while items[index] != ")":
                if items[index] == ".":
                    pin = items[index + 1]
                    bits_, index = signal(index + 3)
                    pins[pin] = bits_
                    index += 1
                else:
                    index += 1
            instances[name] = (master, pins)
            index += 2
        else:
            index += 1
    return ports, instances


# simulation
class Netlist:
    def __init__(self, path, cells, fixed, seed):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.fixed = fixed
        self.seed = seed
        self.driver = {}
        self.loads = {}
        self.compiled = {}
        for name, (master, pins) in list(self.instances.items()):
            if not pins:
                # fill, taps and other cells without signal pins
                del self.instances[name]
                continue
            if master not in cells:
                raise Failure(f"{path}: no Liberty cell {master} for {name}")
            cell = cells[master]
            for pin, nets in pins.items():
                direction = self.direction(cell, pin)
                for position, net in enumerate(nets):
                    key = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]")
                    if direction == "output":
                        if net in self.driver:
                            raise Failure(f"{path}: {net} has two drivers")
                        self.driver[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)
        self.values = {}
        self.port_patterns = {}

    @staticmethod
    def direction(cell, pin):
        if pin not in cell["pins"]:
            raise Failure(f"no pin {pin} in the Liberty cell")
        return cell["pins"][pin]["direction"]

    def random_value(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(WORDS)

    def port_value(self, net):
        # Buses take small values in three patterns of four, so that
        # decoders of addresses and sizes are met; the rest are uniform.
        bus = net.split("[")[0]
        if bus not in self.port_patterns:
            width = sum(1 for name in self.ports if name.split("[")[0] == bus)
            generator = numpy.random.default_rng(list(f"{self.seed}:{bus}".encode()))
            uniform = generator.integers(0, 2, size=(WORDS, width), dtype=numpy.uint8)
            small = generator.choice(SMALL_VALUES, size=WORDS)
            small_bits = ((small[:, None] >> numpy.arange(width)[None, :]) & 1).astype(numpy.uint8)
            pick = generator.integers(0, 4, size=WORDS, dtype=numpy.uint8)
            self.port_patterns[bus] = numpy.where(pick[:, None] > 0, small_bits, uniform)
        index = int(net.split("[")[1].rstrip("]")) if "[" in net else 0
        column = self.port_patterns[bus][:, index]
        return int.from_bytes(numpy.packbits(column, bitorder="little").tobytes(), "little")

    def register_value(self, name):
        # a register's stored data, by its name in both netlists
        return self.random_value(("register", name))

    def value(self, net):
        stack = [net]
        mask = (1 << WORDS) - 1
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = mask if current == "1'b1" else 0
                stack.pop()
                continue
            if current in self.fixed:
                self.values[current] = mask if self.fixed[current] else 0
                stack.pop()
                continue
            if current not in self.driver:
                if self.ports.get(current) == "input":
                    self.values[current] = self.port_value(current)
                else:
                    # an undriven net reads as a value of its own
                    self.values[current] = self.random_value(("undriven", self.path, current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            cell = self.cells[master]
            if cell["state"] is not None or pin not in cell["pins"] or cell["pins"][pin]["function"] is None:
                if cell["state"] is not None and cell["state"]["kind"] == "ff" and pin in cell["pins"]:
                    self.values[current] = self.register_output(name, master, pin)
                else:
                    self.values[current] = self.random_value(("macro", name, pin))
                stack.pop()
                continue
            function = cell["pins"][pin]["function"]
            if function.strip() in ("0", "1"):
                self.values[current] = mask if function.strip() == "1" else 0
                stack.pop()
                continue
            inputs = set(re.findall(r"[A-Za-z_]\w*", function))
            missing = []
            for input_pin in inputs:
                nets = pins.get(input_pin)
                if not nets:
                    continue
                if nets[0] not in self.values:
                    missing.append(nets[0])
            if missing:
                stack.extend(missing)
                continue
            scope = {}
            for input_pin in inputs:
                nets = pins.get(input_pin)
                scope[input_pin] = self.values[nets[0]] if nets else 0
            self.values[current] = eval(expression(function), {}, scope) & mask
            stack.pop()
        return self.values[net]

    def register_output(self, name, master, pin):
        mask = (1 << WORDS) - 1
        cell = self.cells[master]
        state = cell["state"]
        data = self.register_value(name)
        scope = {"D": data, "SE": 0, "SI": 0}
        stored = eval(expression(state["next"]), {}, scope) & mask
        scope = {state["names"][0]: stored, state["names"][1]: ~stored & mask}
        return eval(expression(cell["pins"][pin]["function"]), {}, scope) & mask

    def registers(self):
        result = {}
        for name, (master, pins) in self.instances.items():
            state = self.cells[master]["state"]
            if state is not None and state["kind"] == "ff":
                result[name] = (master, pins)
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="routed netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--revision", required=True, help="instance of the revision's tie cells")
    parser.add_argument("--revision-value", required=True, help="the patched minor revision")
    parser.add_argument("--edits", required=True, help="JSON of the rewiring of the revision, written here")
    parser.add_argument("--fixed", nargs="*", default=[], help="PORT=VALUE held in functional use")
    parser.add_argument("--exclude", nargs="*", default=[], help="instance name prefixes that are not design cells")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that layout added (scan)")
    parser.add_argument("--module", required=True, help="module of the difference, written here")
    parser.add_argument("--map", required=True, help="JSON of the module's ports, written here")
    parser.add_argument("--seed", default="eco")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    fixed = {}
    for item in args.fixed:
        name, value = item.split("=")
        fixed[name] = int(value)

    release = Netlist(args.release, cells, fixed, args.seed)
    patched = Netlist(args.patched, cells, fixed, args.seed)

    # The revision's bits move to tie cells of their new value that the
    # release's layout holds: the bit's own other cell if it is there, else
    # the cell of the nearest bit by index that has the value.
    ties = {}
    for name, (master, pins) in release.instances.items():
        match = re.fullmatch(re.escape(args.revision) + r"\.g_bit\[(\d+)\]\.u_(high|low)", name)
        if match:
            ties[(int(match.group(1)), match.group(2))] = pins["H" if match.group(2) == "high" else "L"][0]
    if not ties:
        raise Failure(f"the release has no cells named {args.revision}.g_bit[*].u_high or u_low")
    for (bit, kind), net in sorted(ties.items()):
        print(f"difference: release cell {args.revision}.g_bit[{bit}].u_{kind} drives {net}")
    edits = {"move_loads": [], "revision_cells": sorted(f"g_bit[{bit}].u_{kind}" for bit, kind in ties)}
    value = int(args.revision_value, 0)
    for bit in range(8):
        wanted = "high" if (value >> bit) & 1 else "low"
        held = [kind for (index, kind) in ties if index == bit]
        if wanted in held:
            continue
        if len(held) != 1:
            raise Failure(f"revision bit {bit} has {len(held)} cells in the release")
        sources = sorted((abs(index - bit), index) for (index, kind) in ties if kind == wanted)
        if not sources:
            raise Failure(f"no tie cell of value {wanted} is left for revision bit {bit}")
        donor = sources[0][1]
        edits["move_loads"].append({"from": ties[(bit, held[0])], "to": ties[(donor, wanted)], "bit": bit,
                                    "cell": f"{args.revision}.g_bit[{donor}].u_{wanted}"})
    Path(args.edits).write_text(json.dumps(edits, indent=2) + "\n")

    for edit in edits["move_loads"]:
        source, target = edit["from"], edit["to"]
        if source not in release.loads or target not in release.driver:
            raise Failure(f"edit: {source} has no loads or {target} no driver in the release")
        for name, pin in release.loads[source]:
            master, pins = release.instances[name]
            pins[pin] = [target if net == source else net for net in pins[pin]]
        release.loads.setdefault(target, []).extend(release.loads.pop(source))
        print(f"difference: loads of {source} moved to {target}", flush=True)

    excluded = tuple(args.exclude)
    release_registers = {name: value for name, value in release.registers().items() if not name.startswith(excluded)}
    patched_registers = patched.registers()

    # signatures of the release's nets
    mask = (1 << WORDS) - 1
    known = {}
    equivalents = {}
    for net, (name, pin) in release.driver.items():
        if name.startswith(excluded):
            continue
        signature = release.value(net)
        known.setdefault(signature, (net, False))
        known.setdefault(~signature & mask, (net, True))
        equivalents.setdefault(signature, []).append(net)
    for net, direction in release.ports.items():
        if direction == "input" and net not in fixed:
            signature = release.value(net)
            known.setdefault(signature, (net, False))
            known.setdefault(~signature & mask, (net, True))

    missing = sorted(set(release_registers) - set(patched_registers))
    if missing:
        raise Failure(f"{len(missing)} registers of the release are not in the patched netlist, such as {missing[0]}")

    # targets: new registers, and registers whose data input changed
    targets = []
    new_registers = []
    for name, (master, pins) in sorted(patched_registers.items()):
        data = pins["D"][0]
        signature = patched.value(data)
        if name not in release_registers:
            new_registers.append(name)
            targets.append((name, data))
            continue
        release_master, release_pins = release_registers[name]
        if release.value(release_pins["D"][0]) != signature:
            targets.append((name, data))
    # registers whose data input reaches a new register's output change
    # whatever the patterns show
    new_nets = set()
    for name in new_registers:
        master, pins = patched.instances[name]
        for pin, nets in pins.items():
            if Netlist.direction(cells[master], pin) == "output":
                new_nets.update(nets)
    reached = {}

    def reaches(net):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in new_nets:
                return True
            if current in seen or current not in patched.driver:
                continue
            seen.add(current)
            name, pin = patched.driver[current]
            master, pins = patched.instances[name]
            if cells[master]["state"] is not None:
                continue
            for input_pin, nets in pins.items():
                if input_pin in cells[master]["pins"] and Netlist.direction(cells[master], input_pin) == "input":
                    stack.extend(nets)
        return False

    listed = {name for name, _ in targets}
    for name, (master, pins) in sorted(patched_registers.items()):
        if name not in listed and reaches(pins["D"][0]):
            targets.append((name, pins["D"][0]))
            print(f"difference: {name} reaches a new register, though its patterns are unchanged")

    for net, direction in patched.ports.items():
        if net.startswith(tuple(args.inserted)):
            continue
        if direction == "output" and release.value(net) != patched.value(net):
            raise Failure(f"output {net} changes other than through a register, which the method does not handle")
    print(f"difference: {len(new_registers)} new registers, "
          f"{len(targets) - len(new_registers)} registers with a new data input")

    # fan-in of the targets back to nets the release has
    new_outputs = {}
    for name in new_registers:
        master, pins = patched.instances[name]
        for pin, nets in pins.items():
            if Netlist.direction(cells[master], pin) == "output" and nets:
                new_outputs[nets[0]] = (name, pin)

    logic = {}
    cuts = {}

    def expand(stack):
      while stack:
          net = stack.pop()
          if net in logic or net in cuts or net in new_outputs:
              continue
          signature = patched.value(net)
          driver = patched.driver.get(net)
          tie = driver is not None and cells[patched.instances[driver[0]][0]]["state"] is None and \
              re.fullmatch(r"[01]", cells[patched.instances[driver[0]][0]]["pins"][driver[1]]["function"] or "") is not None
          if net in ("1'b0", "1'b1") or tie:
              cuts[net] = ("constant", 1 if signature == mask else 0)
              continue
          if signature in known and signature not in (0, mask):
              cuts[net] = known[signature]
              continue
          name, pin = patched.driver[net]
          master, pins = patched.instances[name]
          cell = cells[master]
          if cell["state"] is not None:
              raise Failure(f"the difference reaches {name}, a register that the release has with another value")
          function = cell["pins"][pin]["function"]
          inputs = {}
          for input_pin in sorted(set(re.findall(r"[A-Za-z_]\w*", function))):
              inputs[input_pin] = pins[input_pin][0]
              stack.append(pins[input_pin][0])
          logic[net] = (name, master, function, inputs)

    # cones of the new registers first
    expand([data for name, data in targets if name in new_registers])

    # A changed register whose new data input is its old one joined by OR
    # (or AND) to a few products of nets that the release or the new cones
    # already have takes only those products, not its whole new cone.
    literals = []
    for signature, (net, invert) in known.items():
        literals.append((signature, ("release", net, invert)))
    for net in list(logic) + list(new_outputs):
        signature = patched.value(net)
        literals.append((signature, ("patched", net, False)))
        literals.append((~signature & mask, ("patched", net, True)))

    def cover(onset, offset):
        products = []
        remaining = onset
        while remaining:
            useful = []
            for signature, reference in literals:
                hit = (signature & remaining).bit_count()
                if hit:
                    miss = (signature & offset).bit_count()
                    useful.append((hit / (1 + miss), hit, signature, reference))
            useful.sort(key=lambda item: (-item[0], -item[1]))
            best = None
            for _, hit, signature, reference in useful[:400]:
                if signature & offset == 0 and (best is None or hit > best[0]):
                    best = (hit, [reference], signature)
            top = useful[:80]
            for size in (2, 3):
                if best is not None and best[0] == remaining.bit_count():
                    break
                pool = top if size == 2 else top[:30]
                for first in range(len(pool)):
                    for second in range(first + 1, len(pool)):
                        product = pool[first][2] & pool[second][2]
                        references = [pool[first][3], pool[second][3]]
                        if size == 3:
                            for third in range(second + 1, len(pool)):
                                triple = product & pool[third][2]
                                hit = (triple & remaining).bit_count()
                                if triple & offset == 0 and hit and (best is None or hit > best[0]):
                                    best = (hit, references + [pool[third][3]], triple)
                            continue
                        hit = (product & remaining).bit_count()
                        if product & offset == 0 and hit and (best is None or hit > best[0]):
                            best = (hit, references, product)
            if best is None or len(products) == 3:
                return None
            products.append(best[1])
            remaining &= ~best[2]
        return products

    resubstituted = {}
    for name, data in targets:
        if name in new_registers:
            continue
        release_master, release_pins = release_registers[name]
        old_net = release_pins["D"][0]
        old = release.value(old_net)
        new = patched.value(data)
        products = None
        if old & ~new & mask == 0:
            products = cover(new & ~old & mask, ~new & mask)
            join = "|"
        elif new & ~old & mask == 0:
            products = cover(old & ~new & mask, new)
            join = "&"
        if products is None:
            continue
        resubstituted[name] = (old_net, join, products)
        cuts[f"release:{old_net}"] = (old_net, False)
        for product in products:
            for kind, net, invert in product:
                if kind == "release":
                    cuts[f"release:{net}"] = (net, False)
        print(f"difference: {name} takes its old data input {join} {len(products)} products "
              f"of {sum(len(product) for product in products)} nets")
    expand([data for name, data in targets if name not in new_registers and name not in resubstituted])

    # the module
    def port_name(net):
        return "n_" + re.sub(r"\W", "_", net)

    lines = []
    inputs = []
    outputs = []
    ports_map = {"inputs": {}, "outputs": {}, "registers": {}}
    for net, cut in sorted(cuts.items()):
        port = port_name(net)
        if cut[0] == "constant":
            ports_map["inputs"][port] = {"constant": cut[1]}
        else:
            # every net of the release with the same values can serve
            same = equivalents.get(release.value(cut[0]), [cut[0]])
            ports_map["inputs"][port] = {"net": cut[0], "invert": cut[1], "equivalents": sorted(same)}
        inputs.append(port)
    for name in new_registers:
        master, pins = patched.instances[name]
        for net, (register, pin) in new_outputs.items():
            if register == name:
                port = port_name(net)
                inputs.append(port)
                ports_map["registers"].setdefault(name, {"master": master, "outputs": {}})["outputs"][pin] = port
    for name, data in targets:
        port = "d_" + re.sub(r"\W", "_", name)
        outputs.append(port)
        if name in release_registers:
            ports_map["outputs"][port] = {"register": name, "pin": "D"}
        else:
            ports_map["outputs"][port] = {"register": name, "pin": "D", "new": True}
            ports_map["registers"].setdefault(name, {"master": patched.instances[name][0], "outputs": {}})["data"] = port

    def reference(net):
        if net in logic:
            return port_name(net) + "_w"
        if net in cuts and cuts[net][0] != "constant" and cuts[net][1]:
            return f"(~{port_name(net)})"
        return port_name(net)

    for net, (name, master, function, pins) in sorted(logic.items()):
        text = expression(function)
        for pin, source in pins.items():
            text = re.sub(rf"\b{pin}\b", "{" + pin + "}", text)
        scope = {pin: reference(source) for pin, source in pins.items()}
        lines.append(f"  assign {port_name(net)}_w = {text.format(**scope)};")
    for name, data in targets:
        port = "d_" + re.sub(r"\W", "_", name)
        if name in resubstituted:
            old_net, join, products = resubstituted[name]
            terms = []
            for product in products:
                factors = []
                for kind, net, invert in product:
                    text = port_name(f"release:{net}") if kind == "release" else reference(net)
                    factors.append(f"(~{text})" if invert else text)
                terms.append("(" + " & ".join(factors) + ")")
            joined = " | ".join(terms)
            if join == "|":
                lines.append(f"  assign {port} = {port_name('release:' + old_net)} | {joined};")
            else:
                lines.append(f"  assign {port} = {port_name('release:' + old_net)} & ~({joined});")
            continue
        lines.append(f"  assign {port} = {reference(data)};")

    with open(args.module, "w") as file:
        file.write(f"// generated by flow/eco_difference.py from {args.release} and {args.patched}\n")
        file.write(f"module eco_difference ({', '.join(inputs + outputs)});\n")
        for port in inputs:
            file.write(f"  input {port};\n")
        for port in outputs:
            file.write(f"  output {port};\n")
        for net in sorted(logic):
            file.write(f"  wire {port_name(net)}_w;\n")
        file.write("\n".join(lines) + "\n")
        file.write("endmodule\n")

    ports_map["cells"] = {net: {"instance": name, "master": master} for net, (name, master, _, _) in logic.items()}
    Path(args.map).write_text(json.dumps(ports_map, indent=2) + "\n")
    print(f"difference: {len(logic)} cells of the patched netlist, {len(cuts)} nets of the release "
          f"({sum(1 for cut in cuts.values() if cut[0] != 'constant' and cut[1])} inverted), "
          f"{len(targets)} data inputs")
    for name, data in targets:
        print(f"difference: target {name}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"difference FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
