#!/usr/bin/env python3
# ============================================================================
# netlist_diff.py : register cones that differ between two synthesised netlists
# ============================================================================
"""Compare the released and the patched synthesis netlists register by
register, and write the patched cones of the registers that differ.

Registers keep their names through synthesis, gates and internal nets do
not, and ABC maps the whole chip afresh, so that most cones change shape
without changing function. Each register input is therefore compared by
its function: both cones, cut at registers, clock gates, macros, pads and
ports, are simulated on the same random patterns. A register whose input
differs, or that is new, gets its patched cone in the output; registers
that the patch no longer has are listed as removed. Random patterns can
miss a difference, which the sign-off equivalence check of the patched
layout then finds.

Usage: netlist_diff.py OLD.v NEW.v LIBERTY... --out PATCH.json
"""

import argparse
import json
import random
import re
import sys

# Random patterns a comparison, as one integer each
PATTERNS = 4096

# ----------------------------------------------------------------------------
# Liberty: pin directions and sequential cells
# ----------------------------------------------------------------------------


def read_liberty(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        depth = 0
        cell_depth = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match:
                    name = match.group(1)
                    cells[name] = {"pins": {}, "sequential": False, "functions": {}}
                    cell_depth = depth
                match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w\[\]$]+)"?\s*\)', text)
                if match and name:
                    pin = match.group(1)
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match and name and pin:
                    cells[name]["pins"][pin] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and name and pin:
                    cells[name].setdefault("functions", {})[pin] = match.group(1)
                if name and re.match(r'(ff|latch|ff_bank|statetable)\s*\(', text):
                    cells[name]["sequential"] = True
                if name and re.match(r'clock_gating_integrated_cell', text):
                    cells[name]["sequential"] = True
                depth += text.count("{") - text.count("}")
                if cell_depth is not None and depth <= cell_depth:
                    name = None
                    pin = None
                    cell_depth = None
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:].rstrip()
        yield token


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})} and aliases from assigns."""
    stream = list(tokens(open(path).read()))
    instances = {}
    aliases = {}
    ports = set()
    index = 0

    def net_at(position):
        # name, or name [ bit ], or a constant
        name = stream[position]
        position += 1
        if position < len(stream) and stream[position] == "[":
            name = f"{name}[{stream[position + 1]}]"
            position += 3
        return name, position

    keywords = {"module", "endmodule", "wire", "input", "output", "inout", "assign", "reg"}
    while index < len(stream):
        token = stream[index]
        if token in ("input", "output", "inout"):
            index += 1
            width = None
            if stream[index] == "[":
                width = (int(stream[index + 1]), int(stream[index + 3]))
                index += 5
            while stream[index] != ";":
                if stream[index] != ",":
                    name = stream[index]
                    if width:
                        low, high = min(width), max(width)
                        ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                    else:
                        ports.add(name)
                index += 1
        elif token == "assign":
            left, index = net_at(index + 1)
            index += 1
            right, index = net_at(index)
            aliases[left] = right
        elif token in ("wire", "reg", "module"):
            while stream[index] != ";":
                index += 1
        elif re.match(r"[A-Za-z_]", token) and token not in keywords and index + 2 < len(stream) \
                and stream[index + 2] == "(" and stream[index + 1] not in ("(", ";"):
            cell = token
            name = stream[index + 1]
            index += 3
            pins = {}
            while stream[index] != ")":
                if stream[index] == ".":
                    pin = stream[index + 1]
                    index += 3
                    if stream[index] == ")":
                        pins[pin] = None
                    elif stream[index] == "{":
                        bits = []
                        index += 1
                        while stream[index] != "}":
                            if stream[index] == ",":
                                index += 1
                                continue
                            net, index = net_at(index)
                            bits.append(net)
                        index += 1
                        for position, net in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - position}]"] = net
                    else:
                        pins[pin], index = net_at(index)
                    index += 1
                elif stream[index] == ",":
                    index += 1
                else:
                    raise SyntaxError(f"{path}: unread token {stream[index]!r} in {name}")
            instances[name] = (cell, pins)
        index += 1
    return instances, aliases, ports


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------


class Design:
    def __init__(self, path, cells):
        self.instances, self.aliases, self.ports = read_netlist(path)
        self.cells = cells
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is not None and self.direction(cell, pin) == "output":
                    self.driver[resolve(net, self.aliases)] = (name, pin)
        self.memo = {}

    def direction(self, cell, pin):
        if cell in self.cells and pin not in self.cells[cell]["pins"]:
            pin = re.sub(r"\[\d+\]$", "", pin)
        if cell not in self.cells or pin not in self.cells[cell]["pins"]:
            raise KeyError(f"no direction for {cell}/{pin}")
        return self.cells[cell]["pins"][pin]

    def is_leaf_cell(self, cell):
        return cell not in self.cells or self.cells[cell]["sequential"] or not cell.startswith("sg13g2_") \
            or cell.startswith("sg13g2_IOPad")

    def leaf_of(self, net):
        """The leaf that drives net, or None for combinational logic."""
        net = resolve(net, self.aliases)
        if re.match(r"\d+'[bh]", net):
            return ("const", net)
        source = self.driver.get(net)
        if source is None:
            if net in self.ports:
                return ("port", net)
            return ("undriven", net)
        name, pin = source
        cell = self.instances[name][0]
        if self.is_leaf_cell(cell):
            return ("reg", name, pin)
        return None

    def value(self, net, leaves, mask):
        """Bit-parallel value of net over the random patterns of leaves."""
        net = resolve(net, self.aliases)
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf_of(net)
        if leaf is not None:
            if leaf[0] == "const":
                result = mask if leaf[1].endswith("1") else 0
            else:
                result = leaves(tuple(register_key(part) for part in leaf))
        else:
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            function = self.cells[cell]["functions"].get(pin)
            if function is None:
                raise KeyError(f"no function for {cell}/{pin}")
            inputs = {p: self.value(n, leaves, mask) for p, n in pins.items()
                      if n is not None and self.direction(cell, p) == "input"}
            result = evaluate(function, inputs, mask)
        self.memo[net] = result
        return result

    def registers(self):
        return {name: (cell, pins) for name, (cell, pins) in self.instances.items()
                if cell in self.cells and self.cells[cell]["sequential"] and cell.startswith("sg13g2_")
                and not cell.startswith("sg13g2_IOPad")}

    def cone(self, nets):
        """Combinational cells behind nets, in the order that builds them."""
        order = []
        seen = set()

        def visit(net):
            net = resolve(net, self.aliases)
            if self.leaf_of(net) is not None:
                return
            name, _ = self.driver[net]
            if name in seen:
                return
            seen.add(name)
            cell, pins = self.instances[name]
            for pin, input_net in pins.items():
                if input_net is not None and self.direction(cell, pin) == "input":
                    visit(input_net)
            order.append(name)

        for net in nets:
            visit(net)
        return order


def evaluate(function, inputs, mask):
    """A Liberty function over bit-parallel inputs."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"inputs[{m.group(1)!r}]", text)
    return eval(text, {"inputs": inputs}) & mask


def register_key(name):
    """Register name without the type suffix that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Design(args.old, cells)
    new = Design(args.new, cells)
    old_registers = {register_key(name): name for name in old.registers()}
    new_registers = {register_key(name): name for name in new.registers()}

    # Both netlists see the same random values at each register output,
    # macro pin and port, so that equal functions give equal patterns.
    random.seed(1)
    mask = (1 << PATTERNS) - 1
    values = {}

    def leaves(key):
        if key not in values:
            values[key] = random.getrandbits(PATTERNS)
        return values[key]

    changed = []
    for key, name in sorted(new_registers.items()):
        cell, pins = new.instances[name]
        inputs = {pin: net for pin, net in pins.items()
                  if net is not None and new.direction(cell, pin) == "input"}
        if key not in old_registers:
            changed.append((key, name, None))
            continue
        old_cell, old_pins = old.instances[old_registers[key]]
        if old_cell != cell:
            raise SystemExit(f"netlist_diff: {key} is {old_cell} before and {cell} after")
        for pin, net in inputs.items():
            if new.value(net, leaves, mask) != old.value(old_pins[pin], leaves, mask):
                changed.append((key, name, pin))
    removed = sorted(key for key in old_registers if key not in new_registers)
    added = sorted({key for key, _, pin in changed if pin is None})

    # Patched cones of the changed register inputs
    targets = []
    roots = []
    for key, name, pin in changed:
        cell, pins = new.instances[name]
        wanted = [pin] if pin else [p for p, n in pins.items()
                                    if n is not None and new.direction(cell, p) == "input"]
        for each in wanted:
            targets.append({"register": key, "cell": cell, "pin": each,
                            "net": resolve(pins[each], new.aliases)})
            roots.append(pins[each])
    order = new.cone(roots)

    def reference(net):
        net = resolve(net, new.aliases)
        leaf = new.leaf_of(net)
        if leaf is None:
            return {"internal": net}
        if leaf[0] == "reg":
            return {"instance": register_key(leaf[1]), "pin": leaf[2]}
        if leaf[0] == "port":
            return {"port": net}
        raise SystemExit(f"netlist_diff: cone input {net} is {leaf[0]}")

    gates = []
    for name in order:
        cell, pins = new.instances[name]
        connections = {}
        for pin, net in pins.items():
            if net is None:
                continue
            if new.direction(cell, pin) == "output":
                connections[pin] = {"internal": resolve(net, new.aliases)}
            else:
                connections[pin] = reference(net)
        gates.append({"name": name, "cell": cell, "pins": connections})
    for target in targets:
        target["source"] = reference(target.pop("net"))

    # Buffers that synthesis left in a cone are wires here: the layout's
    # repair buffers what its wires need
    through = {}
    for gate in gates:
        if gate["cell"].startswith("sg13g2_buf_"):
            through[gate["pins"]["X"]["internal"]] = gate["pins"]["A"]

    def collapse(ref):
        while "internal" in ref and ref["internal"] in through:
            ref = through[ref["internal"]]
        return ref

    gates = [gate for gate in gates if not gate["cell"].startswith("sg13g2_buf_")]
    for gate in gates:
        gate["pins"] = {pin: collapse(ref) for pin, ref in gate["pins"].items()}
    for target in targets:
        target["source"] = collapse(target["source"])

    patch = {"changed": targets, "removed": removed, "added": added, "gates": gates,
             "old_registers": len(old_registers), "new_registers": len(new_registers)}
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    print(f"registers {len(old_registers)} -> {len(new_registers)}: {len(targets)} inputs changed, "
          f"{len(added)} added, {len(removed)} removed; {len(gates)} gates in the patched cones")
    for target in targets:
        print(f"changed {target['register']}/{target['pin']}")
    for key in removed:
        print(f"removed {key}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
