#!/usr/bin/env python3
"""Logic cones that a functional change adds to a placed design.

Both netlists come from synthesis of the base and of the changed RTL, which
keeps every register's name. A register input or output port whose cone,
traced back to registers, macros and input ports, differs between the two
is a sink of the change. The changed netlist's cone of each sink is written
as a Tcl list of new cells, new flops and sinks, which the layout ECO builds
in the base's routed database. Gate names differ between two syntheses, so
every gate of a changed cone is new; registers, macros and ports are found
in the database by name.
"""

import argparse
import gzip
import hashlib
import re
import sys

sys.setrecursionlimit(200000)


# Liberty: direction of each pin, and which cells hold state
def read_liberty(paths):
    directions = {}
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\].]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1), cell)
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
    return directions, functions, sequential


# A Liberty function as Python on bit vectors of MASK's width
def compile_function(text, cell):
    if re.search(r"![^A-Za-z]", text):
        raise SystemExit(f"eco_cones: {cell}: cannot read function {text}")
    python = re.sub(r"!([A-Za-z]\w*)", r"(MASK ^ v['\1'])", text)
    python = re.sub(r"(?<!')\b([A-Za-z]\w*)\b(?!')", lambda m: m.group(0) if m.group(0) in ("MASK", "v") else f"v['{m.group(0)}']", python)
    python = python.replace("*", "&").replace("+", "|")
    python = re.sub(r"\b1\b", "MASK", python)
    return python


BITS = 256
MASK = (1 << BITS) - 1


# Netlist
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


class Netlist:
    def __init__(self, path, directions, functions, sequential):
        self.path = path
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.read_statement(statement)
        self.directions = directions
        self.functions = functions
        self.sequential = sequential
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise SystemExit(f"eco_cones: {path}: no Liberty for {master} ({name})")
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: {path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def statements(body):
        current = []
        escaped = False
        for char in body:
            if char == "\\":
                escaped = True
            elif char.isspace():
                escaped = False
            if char == ";" and not escaped:
                yield "".join(current).strip()
                current = []
            else:
                current.append(char)

    def direction(self, master, pin):
        table = self.directions[master]
        if pin in table:
            return table[pin]
        base = pin.split("[")[0]
        if base in table:
            return table[base]
        raise SystemExit(f"eco_cones: {self.path}: {master} has no pin {pin}")

    def expand(self, expr):
        expr = expr.strip()
        if not expr:
            return []
        if expr.startswith("{"):
            nets = []
            for part in split_top(expr[1:-1]):
                nets.extend(self.expand(part))
            return nets
        match = re.fullmatch(r"1'b([01])", expr)
        if match:
            return ["const:" + match.group(1)]
        name = clean(expr)
        if name in self.widths and not re.search(r"\[\d+\]$", expr.strip()):
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def read_statement(self, statement):
        match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if match:
            kind = match.group(1)
            names = [clean(name) for name in split_top(match.group(5))]
            for name in names:
                if match.group(2):
                    self.widths[name] = (int(match.group(3)), int(match.group(4)))
                bits = self.expand(name) if match.group(2) else [name]
                if kind == "input":
                    self.inputs.update(bits)
                elif kind == "output":
                    self.outputs.update(bits)
            return
        if statement.startswith("assign"):
            raise SystemExit(f"eco_cones: {self.path}: assign statements are not handled")
        match = re.match(rf"({IDENT})\s+({IDENT})\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            if statement:
                raise SystemExit(f"eco_cones: {self.path}: cannot read: {statement[:80]}")
            return
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for connection in split_top(connections):
            connection = connection.strip()
            if not connection:
                continue
            pin_match = re.match(r"\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
            if not pin_match:
                raise SystemExit(f"eco_cones: {self.path}: cannot read pin {connection[:60]} of {name}")
            pin, nets = pin_match.group(1), self.expand(pin_match.group(2))
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        self.cells[name] = (master, pins)

    # Registers, macros and partitions, whose outputs have no function
    def boundary(self, name):
        master = self.cells[name][0]
        return master in self.sequential or master not in self.functions

    # Value of a net under random values of every register, macro and port,
    # which are the same for a name in both netlists
    def value(self, net, memo):
        if net in memo:
            return memo[net]
        if net.startswith("const:"):
            result = MASK if net.endswith("1") else 0
        elif net in self.driver:
            name, pin = self.driver[net]
            if self.boundary(name):
                result = leaf_value(f"reg:{name}:{pin}")
            else:
                master, pins = self.cells[name]
                inputs = {input_pin: self.value(input_net, memo) for input_pin, input_net in pins.items()
                          if self.direction(master, input_pin) != "output"}
                function = self.functions.get(master, {}).get(pin)
                if function is None:
                    raise SystemExit(f"eco_cones: {master}/{pin} has no function")
                result = eval(function, {"MASK": MASK, "v": inputs}) & MASK
        elif net in self.inputs:
            result = leaf_value(f"port:{net}")
        else:
            result = leaf_value(f"undriven:{net}")
        memo[net] = result
        return result

    def sinks(self):
        found = {}
        for name, (master, pins) in self.cells.items():
            if not self.boundary(name):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) != "output":
                    found[("inst", name, pin)] = net
        for port in self.outputs:
            found[("port", port)] = port
        return found


def leaf_value(name):
    return int.from_bytes(hashlib.shake_256(name.encode()).digest(BITS // 8), "big")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    directions, functions, sequential = read_liberty(args.liberty)
    base = Netlist(args.base, directions, functions, sequential)
    changed = Netlist(args.changed, directions, functions, sequential)

    base_memo, changed_memo = {}, {}
    base_sinks = base.sinks()
    changed_sinks = changed.sinks()
    differing = []
    for key, net in sorted(changed_sinks.items()):
        if key not in base_sinks:
            differing.append(key)
        elif changed.value(net, changed_memo) != base.value(base_sinks[key], base_memo):
            differing.append(key)
    removed = sorted(name for name in base.cells
                     if base.boundary(name) and name not in changed.cells)
    if removed:
        raise SystemExit(f"eco_cones: registers or macros of the base are gone: {removed[:10]}")
    new_flops = sorted(name for name in changed.cells
                       if changed.boundary(name) and name not in base.cells)
    for name in new_flops:
        if changed.cells[name][0] not in sequential:
            raise SystemExit(f"eco_cones: the change adds a macro or partition ({name})")

    # Copy the changed cones, each gate once
    gates = {}
    nets = {}

    def reference(net):
        if net.startswith("const:"):
            return "tie:" + net[6:]
        if net in changed.driver:
            name, pin = changed.driver[net]
            if name in new_flops:
                nets.setdefault(net, f"eco_net_{len(nets)}")
                return "new:" + nets[net]
            if changed.boundary(name):
                return f"reg:{name}:{pin}"
            if net not in nets:
                nets[net] = f"eco_net_{len(nets)}"
                master, pins = changed.cells[name]
                connections = []
                for gate_pin in sorted(pins):
                    if changed.direction(master, gate_pin) == "output":
                        connections.append((gate_pin, "new:" + nets[pins[gate_pin]]
                                            if pins[gate_pin] in nets else None))
                    else:
                        connections.append((gate_pin, reference(pins[gate_pin])))
                gates[name] = (master, connections)
            return "new:" + nets[net]
        if net in changed.inputs:
            return f"port:{net}"
        raise SystemExit(f"eco_cones: {net} of the changed netlist has no driver")

    sinks = []
    for key in differing:
        net = changed_sinks[key]
        if key[0] == "inst" and key[1] in new_flops:
            continue
        sinks.append((key, reference(net)))
    flops = []
    for name in new_flops:
        master, pins = changed.cells[name]
        connections = []
        for pin in sorted(pins):
            if changed.direction(master, pin) == "output":
                net = pins[pin]
                nets.setdefault(net, f"eco_net_{len(nets)}")
                connections.append((pin, "new:" + nets[net]))
            elif pin != "CLK":
                connections.append((pin, reference(pins[pin])))
        flops.append((name, master, connections))

    # Output pins of gates whose nets were named after the gate was listed
    for name, (master, connections) in gates.items():
        pins = changed.cells[name][1]
        gates[name] = (master, [(pin, ref if ref else "new:" + nets[pins[pin]])
                                for pin, ref in connections if ref or pins[pin] in nets])

    def tcl(word):
        return "{" + word + "}"

    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {args.base} and {args.changed}\n")
        out.write(f"# {len(differing)} sinks changed, {len(gates)} gates and {len(flops)} flops to add\n")
        out.write("set eco_gates {\n")
        for name in sorted(gates):
            master, connections = gates[name]
            pins = " ".join(f"{pin} {tcl(ref)}" for pin, ref in connections)
            out.write(f"    {{{tcl(name)} {master} {{{pins}}}}}\n")
        out.write("}\nset eco_flops {\n")
        for name, master, connections in flops:
            pins = " ".join(f"{pin} {tcl(ref)}" for pin, ref in connections)
            out.write(f"    {{{tcl(name)} {master} {{{pins}}}}}\n")
        out.write("}\nset eco_sinks {\n")
        for key, ref in sinks:
            if key[0] == "inst":
                out.write(f"    {{inst {tcl(key[1])} {key[2]} {tcl(ref)}}}\n")
            else:
                out.write(f"    {{port {tcl(key[1])} {{}} {tcl(ref)}}}\n")
        out.write("}\n")

    print(f"eco_cones: {len(differing)} sinks changed, {len(gates)} gates and {len(flops)} flops to add")
    for key in differing:
        print("eco_cones: sink", " ".join(key))


if __name__ == "__main__":
    main()
