#!/usr/bin/env python3
# Usage: eco_logic.py --base BASE.v --new NEW.v --liberty LIB... --out DIR [--def BASE.def] [--fault flip]

import argparse
import gzip
import itertools
import json
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

sys.setrecursionlimit(100000)

# Spare cells of an island
SPARE_MASTERS = {
    "NAND2": "NAND2xp5_ASAP7_75t_L",
    "NOR2": "NOR2xp33_ASAP7_75t_L",
    "INV": "INVx1_ASAP7_75t_L",
    "BUF": "BUFx2_ASAP7_75t_L",
    "AOI21": "AOI21xp5_ASAP7_75t_L",
    "OAI21": "OAI21xp5_ASAP7_75t_L",
    "XOR2": "XOR2xp5_ASAP7_75t_L",
}
SPARE_TIES = {0: ("TIELOx1_ASAP7_75t_L", "L"), 1: ("TIEHIx1_ASAP7_75t_L", "H")}
SPARE_FLOP = "SDFHx1_ASAP7_75t_L"
# An island has one XOR against two of each NAND, NOR and inverter, so it costs more.
SPARE_AREA = {"NAND2": 1, "NOR2": 1, "INV": 1, "BUF": 1, "AOI21": 1, "OAI21": 1, "XOR2": 3}
FLIPPED_KIND = {"NAND2": "NOR2", "NOR2": "NAND2", "AOI21": "OAI21", "OAI21": "AOI21",
                "INV": "BUF", "BUF": "INV", "XOR2": "NAND2"}

# Only the scan enable is held, as sign-off's equivalence holds it. scan_mode stays free: the
# RTL's reset synchronizers take the reset pins straight through when it is 1, so a net that
# equals a reset only with scan_mode at 0 is not that reset.
HELD_INPUTS = {"scan_en": 0}
# Base signals that one patched register may read. Past seven the greedy choice first tries to
# exchange one signal, since the search for a mapping grows with every input.
MAX_SIGNALS = 9
REGISTER_NAMES = False
IGNORED_OUTPUTS = [r"scan_out\[\d+\]"]


class Failure(Exception):
    pass


def log(message):
    print(message, flush=True)


# Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise Failure(f"bad function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise Failure(f"bad function {text!r}")
    return tree


def python_code(tree):
    kind = tree[0]
    if kind == "var":
        return "v_" + re.sub(r"\W", "_", tree[1])
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_code(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_code(tree[1])} {operator} {python_code(tree[2])})"


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.buses = {}
        self.clock_pins = set()
        self.flop = None
        self.clock_gate = False
        self.kind = None
        self.compiled = {}

    def finish(self):
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if self.clock_gate:
            self.kind = "icg"
        elif self.flop:
            self.kind = "flop"
            next_state, clock = self.flop[2], self.flop[3]
            if "D" not in self.directions:
                raise Failure(f"flip-flop {self.name} has no D pin")
            zeros = {pin: 0 for pin in variables(next_state)}
            self.invert = evaluate(next_state, dict(zeros, D=0)) == 1
            self.clock_pins.add(re.sub(r"[^A-Za-z0-9_]", "", clock))
            names = sorted(variables(next_state))
            self.next_state = (names, eval(f"lambda M, {', '.join('v_' + n for n in names)}: " +
                                           python_code(next_state)))
        elif outputs and all(pin in self.functions for pin in outputs):
            self.kind = "comb"
        else:
            self.kind = "box"
        for pin, tree in self.functions.items():
            names = sorted(variables(tree))
            source = f"lambda M, {', '.join('v_' + re.sub(r'[^A-Za-z0-9_]', '_', n) for n in names)}: " \
                if names else "lambda M: "
            self.compiled[pin] = (names, eval(source + python_code(tree)))


LIBERTY_ITEM = re.compile(
    r"^\s*(?:(cell|pin|bus|ff|latch|type|statetable)\s*\(([^)]*)\)"
    r"|(direction|function|next_state|clocked_on|bus_type|bit_from|bit_to"
    r"|clock_gating_integrated_cell|clock)\s*:\s*\"?([^\";]*?)\"?\s*;)", re.M)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        types = {}
        cell = pin = type_name = None
        group = None
        for match in LIBERTY_ITEM.finditer(text):
            group_kind, group_name, attribute, value = match.groups()
            if group_kind:
                name = group_name.strip().strip('"')
                if group_kind == "cell":
                    cell = Cell(name) if name in wanted and name not in cells else None
                    if cell:
                        cells[name] = cell
                    pin = type_name = None
                elif group_kind == "type":
                    type_name = name
                    types[name] = [None, None]
                elif cell is None:
                    continue
                elif group_kind in ("pin", "bus"):
                    pin = name
                elif group_kind == "ff":
                    cell.flop = [part.strip() for part in name.split(",")] + [None, None]
                group = group_kind
                continue
            if cell is None:
                if type_name and attribute in ("bit_from", "bit_to"):
                    types[type_name][0 if attribute == "bit_from" else 1] = int(value)
                continue
            if attribute == "direction" and pin:
                cell.directions[pin] = value
            elif attribute == "function" and pin:
                cell.functions[pin] = parse_function(value)
            elif attribute == "clock" and pin and value == "true":
                cell.clock_pins.add(pin)
            elif attribute == "bus_type" and pin:
                cell.buses[pin] = types[value]
            elif attribute == "next_state" and group == "ff":
                cell.flop[2] = parse_function(value)
            elif attribute == "clocked_on" and group == "ff":
                cell.flop[3] = value
            elif attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
    for cell in cells.values():
        cell.finish()
    missing = set(wanted) - set(cells)
    if missing:
        raise Failure(f"no Liberty model for {', '.join(sorted(missing))}")
    return cells


# Structural Verilog

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def cell_names(path):
    text = open(path).read()
    return set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(", text, re.M)) - {"module"}


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.escaped = set()
        self.buses = {}
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for escaped, name, width, base, digits, number, symbol in VERILOG_TOKEN.findall(text):
            if escaped:
                tokens.append(("id", escaped))
                self.escaped.add(escaped)
            elif name:
                tokens.append(("id", name))
            elif base:
                value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()])
                bits = [f"$const{(value >> index) & 1}" for index in reversed(range(int(width)))]
                tokens.append(("const", bits))
            elif number:
                tokens.append(("int", int(number)))
            else:
                tokens.append(("sym", symbol))
        self.tokens = tokens
        self.position = 0
        while self.peek() != ("id", "module"):
            self.position += 1
        while self.take() != ("sym", ";"):
            pass
        while True:
            value = self.take()[1]
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise Failure(f"{path}: assign of unequal widths")
                self.assigns.extend(zip(left, right))
            else:
                self.instance(value)
        del self.tokens

    def peek(self):
        return self.tokens[self.position]

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, symbol):
        token = self.take()
        if token != ("sym", symbol):
            raise Failure(f"{self.path}: expected {symbol!r}, found {token[1]!r}")

    def declaration(self, kind):
        width = None
        if self.peek() == ("sym", "["):
            self.take()
            high = self.take()[1]
            self.expect(":")
            low = self.take()[1]
            self.expect("]")
            width = (high, low)
        while True:
            name = self.take()[1]
            if width:
                self.buses[name] = width
            bits = self.bits(name)
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
            if self.take() == ("sym", ";"):
                break

    def bits(self, name):
        if name not in self.buses:
            return [name]
        high, low = self.buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        kind, value = self.take()
        if kind == "const":
            return value
        if (kind, value) == ("sym", "{"):
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == ("sym", "}"):
                    return bits
        if kind != "id":
            raise Failure(f"{self.path}: unexpected {value!r}")
        if self.peek() == ("sym", "["):
            self.take()
            high = self.take()[1]
            if self.peek() == ("sym", ":"):
                self.take()
                low = self.take()[1]
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{value}[{high}]"]
        return self.bits(value)

    def instance(self, master):
        name = self.take()[1]
        cell = self.library.get(master)
        if cell is None:
            raise Failure(f"{self.path}: no Liberty model for {master}")
        connections = {}
        self.expect("(")
        while self.peek() != ("sym", ")"):
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            bits = [] if self.peek() == ("sym", ")") else self.expression()
            self.expect(")")
            if self.peek() == ("sym", ","):
                self.take()
            if pin in cell.buses:
                high, low = cell.buses[pin]
                step = -1 if high >= low else 1
                for index, net in zip(range(high, low + step, step), bits):
                    connections[f"{pin}[{index}]"] = net
            elif bits:
                connections[pin] = bits[0]
        self.take()
        self.expect(";")
        self.instances[name] = (master, connections)


# Functional model with registers, macros and clock gates cut open

class Model:
    def __init__(self, netlist, held=HELD_INPUTS, renamed=None):
        self.netlist = netlist
        self.library = netlist.library
        renamed = renamed or {}
        self.source = {}
        self.loads = defaultdict(list)
        self.points = {}
        self.clocked = {}
        self.gates = []
        for net in netlist.inputs:
            self.source[net] = ("const", held[net]) if net in held else ("key", "port:" + net)
        for value in (0, 1):
            self.source[f"$const{value}"] = ("const", value)
        ignored = re.compile("|".join(IGNORED_OUTPUTS))
        for name, (master, connections) in netlist.instances.items():
            cell = self.library[master]
            label = renamed.get(name, name)
            for pin, net in connections.items():
                if cell.directions.get(pin.split("[")[0]) == "input":
                    self.loads[net].append((name, pin))
            if cell.kind == "comb":
                for pin in cell.functions:
                    if pin in connections:
                        self.source[connections[pin]] = ("cell", name, pin)
                self.gates.append(name)
            elif cell.kind == "flop":
                self.points["reg:" + label] = ("flop", name)
                self.clocked["reg:" + label] = connections.get(next(iter(cell.clock_pins)))
                for pin in cell.functions:
                    if pin in connections:
                        self.source[connections[pin]] = ("flop", name, pin, "reg:" + label)
            elif cell.kind == "icg":
                self.points["icg:" + label] = ("icg", name)
                self.clocked["icg:" + label] = connections.get("CLK")
                for pin, direction in cell.directions.items():
                    if direction == "output" and pin in connections:
                        self.source[connections[pin]] = ("key", f"gclk:{label}")
            else:
                for pin, net in connections.items():
                    base_pin = pin.split("[")[0]
                    direction = cell.directions.get(base_pin)
                    if direction == "output":
                        self.source[net] = ("key", f"box:{label}/{pin}")
                    elif base_pin in cell.clock_pins:
                        self.clocked[f"box:{label}/{pin}"] = net
                    elif direction == "input":
                        self.points[f"box:{label}/{pin}"] = ("net", net)
        for left, right in netlist.assigns:
            self.source[left] = ("alias", right)
        for net in netlist.outputs:
            if not ignored.fullmatch(net):
                self.points["port:" + net] = ("net", net)
        self.order_gates()

    def order_gates(self):
        instances = self.netlist.instances
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name in self.gates:
            master, connections = instances[name]
            cell = self.library[master]
            count = 0
            for pin, direction in cell.directions.items():
                if direction != "input" or pin not in connections:
                    continue
                net = self.resolve(connections[pin])
                if self.source.get(net, ("const",))[0] == "cell":
                    users[net].append(name)
                    count += 1
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, connections = instances[name]
            for pin in self.library[master].functions:
                if pin in connections:
                    for user in users.get(connections[pin], ()):
                        waiting[user] -= 1
                        if waiting[user] == 0:
                            ready.append(user)
        if len(order) != len(self.gates):
            raise Failure(f"{self.netlist.path}: combinational loop")
        self.gates = order

    def resolve(self, net):
        while self.source.get(net, ("const",))[0] == "alias":
            net = self.source[net][1]
        return net

    def through_buffers(self, net):
        """The net behind aliases, buffers and inverters, and whether it arrives inverted."""
        inverted = 0
        while True:
            net = self.resolve(net)
            source = self.source.get(net, ("const", 0))
            if source[0] != "cell":
                return net, inverted
            master, connections = self.netlist.instances[source[1]]
            cell = self.library[master]
            inputs = [p for p, d in cell.directions.items() if d == "input" and p in connections]
            tree = cell.functions[source[2]]
            if len(inputs) != 1 or tree not in (("var", inputs[0]), ("not", ("var", inputs[0]))):
                return net, inverted
            inverted ^= tree[0] == "not"
            net = connections[inputs[0]]

    def gate_signature(self, key):
        master, connections = self.netlist.instances[self.points[key][1]]
        cell = self.library[master]
        pins = tuple(sorted((pin, self.through_buffers(net)) for pin, net in connections.items()
                            if cell.directions.get(pin) == "input" and pin != "CLK"))
        return master, self.clock_root(key), pins

    def merge_gate_copies(self, reference):
        """Clock gates missing from the reference that repeat one of its gates become that gate.

        The clock tree step splits large gates into copies on other leaves. A copy is taken as
        its original only where master, clock root and the buffered enable and test-enable nets
        agree, so a copy with any other enable stays apart and its registers show as changed.
        """
        merged = {}
        while True:
            originals = defaultdict(list)
            copies = []
            for key in sorted(self.points):
                if not key.startswith("icg:"):
                    continue
                if key in reference.points:
                    originals[self.gate_signature(key)].append(key)
                else:
                    copies.append(key)
            found = {}
            for key in copies:
                candidates = originals.get(self.gate_signature(key), [])
                if len(candidates) > 1:
                    candidates = sorted((c for c in candidates if key.startswith(c)), key=len)[-1:]
                if len(candidates) == 1:
                    found[key] = candidates[0]
            if not found:
                return merged, copies
            # Upstream merges change the clock roots of gates below, so look again.
            for key, original in found.items():
                master, connections = self.netlist.instances[self.points.pop(key)[1]]
                del self.clocked[key]
                for pin, direction in self.library[master].directions.items():
                    if direction == "output" and pin in connections:
                        self.source[connections[pin]] = ("key", "gclk:" + original[4:])
            merged.update(found)

    def keys(self):
        found = set()
        for source in self.source.values():
            if source[0] in ("key", "flop"):
                found.add(source[-1] if source[0] == "flop" else source[1])
        return found

    # Simulation on Python integers, one bit a pattern

    def simulate(self, inputs, mask):
        values = {}
        instances = self.netlist.instances
        for net, source in self.source.items():
            kind = source[0]
            if kind == "const":
                values[net] = mask if source[1] else 0
            elif kind == "key":
                values[net] = inputs[source[1]]
        for net, source in self.source.items():
            if source[0] == "flop":
                values[net] = self.flop_output(source, inputs[source[3]], mask)
        for net, source in self.source.items():
            if source[0] == "alias":
                values[net] = values.get(self.resolve(net), 0)
        for name in self.gates:
            master, connections = instances[name]
            cell = self.library[master]
            for pin, (names, function) in cell.compiled.items():
                if pin not in connections:
                    continue
                arguments = [values.get(connections.get(n, "$const0"), 0) for n in names]
                values[connections[pin]] = function(mask, *arguments)
        for net, source in self.source.items():
            if source[0] == "alias":
                values[net] = values.get(self.resolve(net), 0)
        return values

    def flop_output(self, source, captured, mask):
        cell = self.library[self.netlist.instances[source[1]][0]]
        first, second = cell.flop[0], cell.flop[1]
        state = captured ^ (mask if cell.invert else 0)
        names, function = cell.compiled[source[2]]
        table = {first: state, second: mask ^ state}
        return function(mask, *[table[n] for n in names])

    def point_value(self, key, values, mask):
        kind, item = self.points[key]
        if kind == "net":
            return values.get(self.resolve(item), 0)
        master, connections = self.netlist.instances[item]
        cell = self.library[master]
        if kind == "icg":
            result = 0
            for pin, direction in cell.directions.items():
                if direction == "input" and pin != "CLK" and pin in connections:
                    result |= values.get(connections[pin], 0)
            return result
        names, code = cell.next_state
        state = code(mask, *[values.get(connections.get(n, "$const0"), 0) for n in names])
        return state ^ (mask if cell.invert else 0)

    # And-inverter graph

    def build(self, graph, nets):
        literal = {}
        instances = self.netlist.instances

        def visit(start):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in literal:
                    stack.pop()
                    continue
                source = self.source.get(net, ("const", 0))
                kind = source[0]
                if kind == "const":
                    literal[net] = source[1]
                elif kind == "key":
                    literal[net] = graph.input(source[1])
                elif kind == "flop":
                    cell = self.library[instances[source[1]][0]]
                    state = graph.input(source[3]) ^ (1 if cell.invert else 0)
                    table = {cell.flop[0]: state, cell.flop[1]: state ^ 1}
                    literal[net] = graph.tree(cell.functions[source[2]], table)
                elif kind == "alias":
                    target = source[1]
                    if target in literal:
                        literal[net] = literal[target]
                    else:
                        stack.append(target)
                        continue
                else:
                    master, connections = instances[source[1]]
                    cell = self.library[master]
                    tree = cell.functions[source[2]]
                    needed = [connections.get(n, "$const0") for n in variables(tree)]
                    pending = [n for n in needed if n not in literal]
                    if pending:
                        stack.extend(pending)
                        continue
                    table = {n: literal[connections.get(n, "$const0")] for n in variables(tree)}
                    literal[net] = graph.tree(tree, table)
                stack.pop()

        for net in nets:
            visit(net)
        return literal

    def point_literal(self, graph, key, literal_of):
        kind, item = self.points[key]
        if kind == "net":
            return literal_of(item)
        master, connections = self.netlist.instances[item]
        cell = self.library[master]
        if kind == "icg":
            result = 0
            for pin, direction in cell.directions.items():
                if direction == "input" and pin != "CLK" and pin in connections:
                    result = graph.OR(result, literal_of(connections[pin]))
            return result
        table = {n: literal_of(connections.get(n, "$const0")) for n in variables(cell.flop[2])}
        return graph.tree(cell.flop[2], table) ^ (1 if cell.invert else 0)

    def point_nets(self, key):
        kind, item = self.points[key]
        if kind == "net":
            return [item]
        master, connections = self.netlist.instances[item]
        return [net for pin, net in connections.items()
                if self.library[master].directions.get(pin) == "input"]

    def support(self, nets):
        found = set()
        seen = set()
        stack = list(nets)
        instances = self.netlist.instances
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.source.get(net, ("const", 0))
            if source[0] == "key":
                found.add(source[1])
            elif source[0] == "flop":
                found.add(source[3])
            elif source[0] == "alias":
                stack.append(source[1])
            elif source[0] == "cell":
                master, connections = instances[source[1]]
                for pin, direction in self.library[master].directions.items():
                    if direction == "input" and pin in connections:
                        stack.append(connections[pin])
        return found, seen

    def clock_root(self, key):
        net = self.clocked.get(key)
        gates = []
        inverted = 0
        while net is not None:
            source = self.source.get(self.resolve(net), ("const", 0))
            if source[0] == "key" and source[1].startswith("port:"):
                return (source[1][5:], inverted, tuple(gates))
            if source[0] == "key" and source[1].startswith("gclk:"):
                name = source[1][5:]
                gates.append(name)
                net = self.clocked.get("icg:" + name)
                continue
            if source[0] == "cell":
                master, connections = self.netlist.instances[source[1]]
                cell = self.library[master]
                inputs = [p for p, d in cell.directions.items() if d == "input" and p in connections]
                tree = cell.functions[source[2]]
                if len(inputs) == 1:
                    if tree == ("var", inputs[0]):
                        net = connections[inputs[0]]
                        continue
                    if tree == ("not", ("var", inputs[0])):
                        inverted ^= 1
                        net = connections[inputs[0]]
                        continue
            return ("net:" + net, inverted, tuple(gates))
        return (None, 0, ())


class Graph:
    def __init__(self):
        self.nodes = [None]
        self.inputs = {}
        self.table = {}

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = 2 * len(self.nodes)
            self.nodes.append(("input", key))
        return self.inputs[key]

    def AND(self, left, right):
        if left > right:
            left, right = right, left
        if left == 0:
            return 0
        if left == 1:
            return right
        if left == right:
            return left
        if left ^ 1 == right:
            return 0
        pair = (left, right)
        if pair not in self.table:
            self.table[pair] = 2 * len(self.nodes)
            self.nodes.append(("and", left, right))
        return self.table[pair]

    def OR(self, left, right):
        return self.AND(left ^ 1, right ^ 1) ^ 1

    def XOR(self, left, right):
        return self.OR(self.AND(left, right ^ 1), self.AND(left ^ 1, right))

    def tree(self, tree, table):
        kind = tree[0]
        if kind == "var":
            return table[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.tree(tree[1], table) ^ 1
        left, right = self.tree(tree[1], table), self.tree(tree[2], table)
        return {"and": self.AND, "or": self.OR, "xor": self.XOR}[kind](left, right)

    def write(self, path, keys, outputs):
        number = {}
        for index, key in enumerate(keys):
            if key in self.inputs:
                number[self.inputs[key] >> 1] = index + 1
        ands = []
        seen = set()
        stack = [literal >> 1 for literal in outputs]
        while stack:
            node = stack[-1]
            if node == 0 or node in seen or self.nodes[node][0] == "input":
                stack.pop()
                continue
            children = [self.nodes[node][1] >> 1, self.nodes[node][2] >> 1]
            pending = [c for c in children if c and c not in seen and self.nodes[c][0] != "input"]
            if pending:
                stack.extend(pending)
                continue
            seen.add(node)
            ands.append(node)
            stack.pop()
        count = len(keys)
        for node in ands:
            count += 1
            number[node] = count

        def renumber(literal):
            node = literal >> 1
            if node == 0:
                return literal & 1
            if self.nodes[node][0] == "input" and node not in number:
                raise Failure(f"input {self.nodes[node][1]} missing from the input list")
            return 2 * number[node] + (literal & 1)

        body = bytearray()
        for node in ands:
            left = renumber(self.nodes[node][1])
            right = renumber(self.nodes[node][2])
            if left < right:
                left, right = right, left
            for delta in (2 * number[node] - left, left - right):
                while delta >= 0x80:
                    body.append((delta & 0x7F) | 0x80)
                    delta >>= 7
                body.append(delta)
        with open(path, "wb") as handle:
            header = f"aig {count} {len(keys)} 0 {len(outputs)} {len(ands)}\n"
            handle.write(header.encode())
            handle.write("".join(f"{renumber(o)}\n" for o in outputs).encode())
            handle.write(bytes(body))
            symbols = [f"i{i} p{i}\n" for i in range(len(keys))] + \
                [f"o{i} q{i}\n" for i in range(len(outputs))]
            handle.write("".join(symbols).encode())


# Equivalence through ABC

def abc(script, work):
    # A patch with many inputs gives a script longer than a command line may be.
    with open(os.path.join(work, "script.abc"), "w") as handle:
        handle.write(script.replace("; ", "\n") + "\n")
    result = subprocess.run(["yosys-abc", "-f", "script.abc"], cwd=work, capture_output=True, text=True)
    if result.returncode:
        raise Failure(f"ABC failed: {result.stderr[-2000:]}")
    return result.stdout


def prove(first, second, keys, work, name):
    """Both graphs' outputs are proved equal pairwise. Returns (equal, failing indices, pattern)."""
    first_graph, first_literals = first
    second_graph, second_literals = second
    first_graph.write(os.path.join(work, name + "_a.aig"), keys, first_literals)
    second_graph.write(os.path.join(work, name + "_b.aig"), keys, second_literals)
    report = abc(f"cec {name}_a.aig {name}_b.aig", work)
    with open(os.path.join(work, name + ".log"), "w") as handle:
        handle.write(report)
    if "Networks are equivalent" in report:
        return True, [], None
    if "NOT EQUIVALENT" not in report:
        raise Failure(f"equivalence of {name} undecided (see {name}.log)")
    failing = [int(x) for x in re.findall(r"\b(?:q|po)(\d+)\b", report.split("outputs:", 1)[-1].split("\n")[0])]
    pattern = {}
    line = re.search(r"INPUT: (.*?)\.\s+OUTPUT", report)
    if line:
        for index, value in re.findall(r"\bpi?(\d+) = 1'h([01])", line.group(1)):
            pattern[keys[int(index)]] = int(value)
    if not failing:
        raise Failure(f"{name}: ABC reports a difference without naming an output")
    return False, failing, pattern


def random_inputs(keys, width, seed, extra=()):
    generator = random.Random(seed)
    block = 256
    biases = [(1, 0), (1, 0), (3, 0), (3, 1), (5, 0), (5, 1), (2, 0), (2, 1)]
    values = {}
    for key in sorted(keys):
        value = 0
        for start in range(0, width, block):
            depth, invert = biases[(start // block) % len(biases)]
            bits = (1 << block) - 1
            for _ in range(depth):
                bits &= generator.getrandbits(block)
            if invert:
                bits ^= (1 << block) - 1
            value |= bits << start
        values[key] = value
    for offset, pattern in enumerate(extra):
        position = width + offset
        for key in values:
            if pattern.get(key, 0):
                values[key] |= 1 << position
    return values


def compare(base, new, work, label, width=4096, seed=1):
    """Points of both models that differ, proved exactly."""
    common = sorted(set(base.points) & set(new.points))
    keys = sorted(base.keys() | new.keys())
    mask = (1 << width) - 1
    inputs = random_inputs(keys, width, seed)
    base_values = base.simulate(inputs, mask)
    new_values = new.simulate(inputs, mask)
    differing = {key for key in common
                 if base.point_value(key, base_values, mask) != new.point_value(key, new_values, mask)}
    remaining = [key for key in common if key not in differing]
    base_graph, new_graph = Graph(), Graph()
    base_literals = base.build(base_graph, [n for key in remaining for n in base.point_nets(key)])
    new_literals = new.build(new_graph, [n for key in remaining for n in new.point_nets(key)])
    rounds = 0
    while remaining:
        rounds += 1
        first = [base.point_literal(base_graph, key, lambda n: base_literals[n]) for key in remaining]
        second = [new.point_literal(new_graph, key, lambda n: new_literals[n]) for key in remaining]
        equal, failing, _ = prove((base_graph, first), (new_graph, second), keys, work,
                                  f"{label}_{rounds}")
        if equal:
            break
        for index in failing:
            differing.add(remaining[index])
        remaining = [key for key in remaining if key not in differing]
    clocks = {key for key in common if key in base.clocked or key in new.clocked
              if base.clock_root(key) != new.clock_root(key)}
    return sorted(differing), sorted(clocks), common


# Patch synthesis

def closure(model, keys):
    """Base nets that are functions of the given inputs alone."""
    inside = set()
    for net, source in model.source.items():
        if source[0] == "const" or (source[0] == "key" and source[1] in keys) or \
                (source[0] == "flop" and source[3] in keys):
            inside.add(net)
    for net, source in model.source.items():
        if source[0] == "alias" and model.resolve(net) in inside:
            inside.add(net)
    instances = model.netlist.instances
    for name in model.gates:
        master, connections = instances[name]
        cell = model.library[master]
        if all(connections.get(pin, "$const0") in inside
               for pin, direction in cell.directions.items() if direction == "input"):
            inside.update(connections[pin] for pin in cell.functions if pin in connections)
    return inside


def impurity(blocks, target):
    return sum((block & target).bit_count() * (block & ~target).bit_count() for block in blocks)


def split(blocks, signal, mask):
    result = []
    for block in blocks:
        for part in (block & signal, block & (mask ^ signal)):
            if part:
                result.append(part)
    return result


def prime_cover(ones, dont_cares, count):
    """Sum of products by prime implicants and a greedy cover."""
    terms = {(m, 0) for m in ones | dont_cares}
    primes = set()
    while terms:
        merged = set()
        used = set()
        for (value, free), (other, other_free) in itertools.combinations(sorted(terms), 2):
            difference = value ^ other
            if free == other_free and difference and not difference & (difference - 1) and not difference & free:
                merged.add((value & ~difference, free | difference))
                used.update({(value, free), (other, other_free)})
        primes |= terms - used
        terms = merged
    cover = []
    left = set(ones)
    while left:
        best = max(primes, key=lambda p: (sum(1 for m in left if m & ~p[1] == p[0]), bin(p[1]).count("1")))
        cover.append(best)
        left = {m for m in left if m & ~best[1] != best[0]}
    lines = []
    for value, free in cover:
        lines.append("".join("-" if free >> i & 1 else str(value >> i & 1) for i in range(count)))
    return lines


def genlib(library, path):
    lines = []
    for kind, master in SPARE_MASTERS.items():
        cell = library[master]
        output = next(p for p, d in cell.directions.items() if d == "output")
        text = genlib_text(cell.functions[output])
        lines.append(f"GATE {kind} {SPARE_AREA[kind]} {output}={text};")
        lines.append("PIN * UNKNOWN 1 999 1 0 1 0")
    lines.append("GATE ZERO 0 Y=CONST0;")
    lines.append("GATE ONE 0 Y=CONST1;")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def genlib_text(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"CONST{tree[1]}"
    if kind == "not":
        return f"!({genlib_text(tree[1])})"
    operator = {"and": "*", "or": "+"}.get(kind)
    if operator is None:
        left, right = genlib_text(tree[1]), genlib_text(tree[2])
        return f"({left}*!({right})+!({left})*{right})"
    return f"({genlib_text(tree[1])}{operator}{genlib_text(tree[2])})"


def read_mapped(path):
    """Gates of a mapped BLIF as (kind, {pin: net}, output net), and the output's driver."""
    gates = []
    aliases = {}
    constants = {}
    lines = open(path).read().replace("\\\n", " ").split("\n")
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] == ".gate":
            pins = dict(word.split("=", 1) for word in words[2:])
            if words[1] in ("ZERO", "ONE"):
                constants[pins["Y"]] = 1 if words[1] == "ONE" else 0
                continue
            output_pin = [p for p in pins if p == "Y"][0]
            output = pins.pop(output_pin)
            gates.append((words[1], pins, output))
        elif words[0] == ".names":
            cover = []
            while index < len(lines) and lines[index].strip() and not lines[index].startswith("."):
                cover.append(lines[index].split())
                index += 1
            if len(words) == 2:
                constants[words[1]] = 1 if cover and cover[0] == ["1"] else 0
            elif len(words) == 3 and cover == [["1", "1"]]:
                aliases[words[2]] = words[1]
            else:
                raise Failure(f"unmapped logic in {path}")
    return gates, aliases, constants


class Target:
    def __init__(self, key, old_net):
        self.key = key
        self.old_net = old_net
        self.mapping = None
        self.pending = True


def synthesize(targets, base, new, new_keys, library, work, width=4096, seed=2):
    """Each target's new next state from its old D net and a few base signals."""
    keys = sorted(base.keys() | new.keys())
    patterns = []
    genlib(library, os.path.join(work, "spare.genlib"))
    for _ in range(12):
        total = width + len(patterns)
        mask = (1 << total) - 1
        inputs = random_inputs(keys, width, seed, patterns)
        base_values = base.simulate(inputs, mask)
        new_values = new.simulate(inputs, mask)
        refuted = False
        for target in targets:
            if target.mapping and not target.pending:
                continue
            wanted = new.point_value(target.key, new_values, mask)
            shared = [signal[1] for other in targets if other.mapping and other is not target
                      for _, signal in other.mapping[4] if signal[0] == "net"]
            choose(target, base, new, new_keys, base_values, wanted, inputs, mask, shared)
            existing = {identity for other in targets if other.mapping and other is not target
                        for identity in gate_identities(*other.mapping[1:])}
            map_target(target, work, existing)
            verdict = verify_target(target, base, new, keys, work)
            if verdict is not None:
                patterns.append(verdict)
                refuted = True
                target.pending = True
            else:
                target.pending = False
        if not refuted:
            return
    raise Failure("patch search did not converge")


def choose(target, base, new, new_keys, values, wanted, inputs, mask, shared):
    support, _ = new.support(new.point_nets(target.key))
    keys = set(support)
    old = None
    if target.old_net:
        old_support, _ = base.support([target.old_net])
        keys |= old_support
        old = values[base.resolve(target.old_net)]
    keys = {k for k in keys if k not in new_keys}
    pool = {}
    for net in sorted(closure(base, keys)):
        source = base.source.get(net, ("const", 0))
        if source[0] == "const" or net == target.old_net or net.startswith("$const"):
            continue
        value = values.get(net)
        if value is None or value in (0, mask):
            continue
        pool.setdefault(value, []).append(("net", net))
    for key in new_keys:
        if key in support:
            pool.setdefault(mask ^ inputs[key], []).append(("flop_qn", key))
    target.pool = pool
    target.old = old
    blocks = [mask] if old is None else split([mask], old, mask)
    candidates = {}
    for value in pool:
        canonical = min(value, mask ^ value)
        candidates[canonical] = value
    ranked = sorted(candidates, key=lambda v: impurity(split(blocks, v, mask), wanted))
    chosen = []
    current = blocks
    while impurity(current, wanted):
        if len(chosen) > 6:
            swapped = swap_one(chosen, candidates, blocks, wanted, mask)
            if swapped:
                chosen = swapped
                current = split_all(chosen, blocks, mask)
                break
        if len(chosen) > MAX_SIGNALS - 1:
            raise Failure(f"{target.key}: no small set of base signals determines the new function")
        best = min(candidates, key=lambda v: impurity(split(current, v, mask), wanted))
        chosen.append(best)
        current = split(current, best, mask)
    options = [tuple(chosen)]
    # Signals that other targets already read come first, so their gates can be shared.
    reused = [min(values[n], mask ^ values[n]) for n in shared if n in values]
    reused = [v for v in reused if v in candidates]
    shortlist = list(dict.fromkeys(reused + ranked[:10] + chosen))
    for size in range(1, len(chosen) + 1):
        for subset in itertools.combinations(shortlist, size):
            if subset != tuple(chosen) and impurity(
                    split_all(subset, blocks, mask), wanted) == 0:
                options.append(subset)
        if len(options) > 1 and size >= len(chosen):
            break
    target.options = options
    target.wanted = wanted
    target.mask = mask


def swap_one(chosen, candidates, blocks, wanted, mask):
    """The greedy choice with one signal exchanged, if that determines the function."""
    for index in range(len(chosen)):
        rest = split_all(chosen[:index] + chosen[index + 1:], blocks, mask)
        for value in candidates:
            if value not in chosen and impurity(split(rest, value, mask), wanted) == 0:
                return chosen[:index] + [value] + chosen[index + 1:]
    return None


def split_all(subset, blocks, mask):
    for value in subset:
        blocks = split(blocks, value, mask)
    return blocks


def variants(target):
    """Truth tables of every support option and input polarity, with don't cares filled four ways."""
    mask = target.mask
    for option in target.options:
        columns = ([target.old] if target.old is not None else []) + list(option)
        polarity_choices = []
        for index, value in enumerate(columns):
            choices = []
            if index == 0 and target.old is not None:
                choices.append((value, ("net", target.old_net)))
                if mask ^ value in target.pool:
                    choices.append((mask ^ value, target.pool[mask ^ value][0]))
            else:
                for polarity in (value, mask ^ value):
                    if polarity in target.pool:
                        choices.append((polarity, target.pool[polarity][0]))
            polarity_choices.append(choices)
        for selection in itertools.product(*polarity_choices):
            count = len(selection)
            ones, zeros = set(), set()
            for minterm in range(1 << count):
                block = mask
                for bit, (value, _) in enumerate(selection):
                    block &= value if minterm >> bit & 1 else mask ^ value
                if block & target.wanted:
                    ones.add(minterm)
                if block & ~target.wanted & mask:
                    zeros.add(minterm)
            dont_cares = set(range(1 << count)) - ones - zeros
            yield selection, ones, zeros, dont_cares


def gate_identities(gates, aliases, constants, selection):
    """A name for every mapped gate by what it computes from, so that equal gates match."""
    names = {f"x{i}": signal for i, (_, signal) in enumerate(selection)}
    names.update({net: ("const", value) for net, value in constants.items()})
    found = []
    for kind, pins, output in gates:
        inputs = {pin: names[net] for pin, net in pins.items()}
        for left, right in COMMUTATIVE.get(kind, []):
            inputs[left], inputs[right] = sorted([inputs[left], inputs[right]], key=repr)
        names[output] = (kind, tuple(sorted(inputs.items())))
        found.append(names[output])
    return found


def map_target(target, work, existing=()):
    jobs = []
    for number, (selection, ones, zeros, dont_cares) in enumerate(variants(target)):
        count = len(selection)
        fills = {"on": prime_cover(ones, dont_cares, count) if ones else []}
        fills["off"] = prime_cover(zeros, dont_cares, count) if zeros else []
        for fill, cover in fills.items():
            name = f"v{number}_{fill}"
            with open(os.path.join(work, name + ".blif"), "w") as handle:
                handle.write(".model patch\n.inputs " + " ".join(f"x{i}" for i in range(count)) +
                             "\n.outputs y\n")
                handle.write(".names " + " ".join(f"x{i}" for i in range(count)) + " y\n")
                handle.write("".join(f"{line} {1 if fill == 'on' else 0}\n" for line in cover))
                handle.write(".end\n")
            jobs.append((name, selection))
    script = ["read_library spare.genlib"]
    for name, _ in jobs:
        for flow, steps in (("a", "strash; dc2; map -a"), ("b", "collapse; strash; balance; map -a"),
                            ("c", "strash; map -a")):
            script.append(f"read_blif {name}.blif; {steps}; write_blif {name}_{flow}.map")
    abc("; ".join(script), work)
    best = None
    for name, selection in jobs:
        for flow in "abc":
            gates, aliases, constants = read_mapped(os.path.join(work, f"{name}_{flow}.map"))
            fresh = [identity for identity in gate_identities(gates, aliases, constants, selection)
                     if identity not in existing]
            cost = (sum(SPARE_AREA[identity[0]] for identity in fresh), len(gates), len(selection))
            if best is None or cost < best[0]:
                best = (cost, gates, aliases, constants, selection)
    target.mapping = best


def patch_literal(target, graph, literal_of):
    """The mapped patch of a target built on a graph from base nets and new flop outputs."""
    _, gates, aliases, constants, selection = target.mapping
    signals = {f"x{i}": literal_of(signal) for i, (_, signal) in enumerate(selection)}
    for net, value in constants.items():
        signals[net] = value
    for kind, pins, output in gates:
        tree = LIBRARY[SPARE_MASTERS[kind]].functions["Y"]
        signals[output] = graph.tree(tree, {pin: signals[net] for pin, net in pins.items()})
    net = "y"
    while net in aliases:
        net = aliases[net]
    return signals[net]


def verify_target(target, base, new, keys, work):
    base_graph, new_graph = Graph(), Graph()
    nets = [signal[1] for _, signal in target.mapping[4] if signal[0] == "net"]
    base_literals = base.build(base_graph, nets)

    def literal_of(signal):
        if signal[0] == "net":
            return base_literals[signal[1]]
        return base_graph.input(signal[1]) ^ 1

    first = patch_literal(target, base_graph, literal_of)
    new_literals = new.build(new_graph, new.point_nets(target.key))
    second = new.point_literal(new_graph, target.key, lambda n: new_literals[n])
    name = "target_" + re.sub(r"\W", "_", target.key)
    equal, _, pattern = prove((base_graph, [first]), (new_graph, [second]), keys, work, name)
    return None if equal else (pattern or {})


# Patch assembly

COMMUTATIVE = {"NAND2": [("A", "B")], "NOR2": [("A", "B")], "XOR2": [("A", "B")],
               "AOI21": [("A1", "A2")], "OAI21": [("A1", "A2")]}


def register_name(instance):
    return re.sub(r"\$_[A-Z_]+_$", "", instance)


def assemble(targets, new_registers):
    """Gates shared between targets are merged; flops and rewires refer to them."""
    gates = []
    known = {}
    flops = {}
    for number, key in enumerate(new_registers, 1):
        flops[key] = f"eco_f{number}"

    def reference(signal):
        if signal[0] == "net":
            return {"net": signal[1]}
        return {"flop_qn": flops[signal[1]]}

    results = {}
    for target in targets:
        _, mapped, aliases, constants, selection = target.mapping
        signals = {f"x{i}": reference(signal) for i, (_, signal) in enumerate(selection)}
        for net, value in constants.items():
            signals[net] = {"const": value}
        for kind, pins, output in mapped:
            connection = {pin: signals[net] for pin, net in pins.items()}
            canonical = dict(connection)
            for left, right in COMMUTATIVE.get(kind, []):
                pair = sorted([canonical[left], canonical[right]], key=json.dumps)
                canonical[left], canonical[right] = pair
            identity = (kind, json.dumps(canonical, sort_keys=True))
            if identity not in known:
                number = len(gates) + 1
                gates.append({"id": f"eco_g{number}", "kind": kind, "master": SPARE_MASTERS[kind],
                              "pins": connection, "output": f"eco_n{number}"})
                known[identity] = f"eco_g{number}"
            signals[output] = {"gate": known[identity]}
        net = "y"
        while net in aliases:
            net = aliases[net]
        results[target.key] = signals[net]
    return gates, flops, results


def verilog_name(net, netlist):
    if net.startswith("$const"):
        return "1'b" + net[-1]
    if net in netlist.escaped or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net):
        return "\\" + net + " "
    return net


def signal_text(signal, netlist):
    if "net" in signal:
        return verilog_name(signal["net"], netlist)
    if "gate" in signal:
        return signal["gate"].replace("eco_g", "eco_n")
    if "flop_qn" in signal:
        return signal["flop_qn"] + "_qn"
    return "1'b" + str(signal["const"])


def patch_verilog(patch, netlist, library):
    lines = []
    for gate in patch["gates"]:
        lines.append(f" wire {gate['output']};")
    for flop in patch["flops"]:
        lines.append(f" wire {flop['id']}_qn;")
    for gate in patch["gates"]:
        cell = library[gate["master"]]
        output = next(p for p, d in cell.directions.items() if d == "output")
        pins = [f".{pin}({signal_text(signal, netlist)})" for pin, signal in gate["pins"].items()]
        pins.append(f".{output}({gate['output']})")
        lines.append(f" {gate['master']} {gate['id']} ({', '.join(pins)});")
    instances = {register["name"]: register["instance"] for register in patch.get("registers_new", [])}
    for flop in patch["flops"]:
        # Under --register-names the added flop takes its RTL register's name, as a
        # synthesized netlist of the patched RTL would.
        name = flop["id"]
        if REGISTER_NAMES and flop["register"] in instances:
            name = "\\" + instances[flop["register"]] + " "
        lines.append(f" {SPARE_FLOP} {name} (.CLK({flop['clock']}), "
                     f".D({signal_text(flop['D'], netlist)}), .SE(scan_en), .SI(1'b0), "
                     f".QN({flop['id']}_qn));")
    for rewire in patch["rewires"]:
        lines.append(f" // {rewire['inst']} {rewire['pin']}: "
                     f"{signal_text(rewire['signal'], netlist).strip()} in place of {rewire['was']}")
    return "\n".join(lines) + "\n"


def write_patched(patch, netlist, library, source, target):
    text = open(source).read()
    for rewire in patch["rewires"]:
        name = verilog_name(rewire["inst"], netlist)
        start = text.index(" " + name if name.startswith("\\") else f" {name} ")
        end = text.index(");", start)
        block = text[start:end]
        old = verilog_name(rewire["was"], netlist)
        pattern = re.compile(r"\." + rewire["pin"] + r"\(\s*" + re.escape(old.strip()) + r"\s*\)")
        block, count = pattern.subn(f".{rewire['pin']}({signal_text(rewire['signal'], netlist)})", block)
        if count != 1:
            raise Failure(f"pin {rewire['pin']} of {rewire['inst']} not found on {rewire['was']}")
        text = text[:start] + block + text[end:]
    cut = text.rindex("endmodule")
    text = text[:cut] + patch_verilog(patch, netlist, library) + text[cut:]
    with open(target, "w") as handle:
        handle.write(text)


def check_def(patch, path):
    """Every base net and instance that the patch names must exist in the DEF."""
    text = open(path).read()
    nets_part = text.split("\nNETS", 1)[1].split("END NETS", 1)[0]
    components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    nets = set(re.findall(r"^\s*-\s+(\S+)", nets_part, re.M))
    instances = set(re.findall(r"^\s*-\s+(\S+)", components, re.M))
    names = {}
    for kind, name, found in [("net", n, nets) for n in patch_nets(patch)] + \
            [("inst", r["inst"], instances) for r in patch["rewires"]]:
        options = [name, re.sub(r"([\[\]])", r"\\\1", name)]
        match = next((o for o in options if o in found), None)
        if match is None:
            raise Failure(f"{kind} {name} is not in {path}")
        if match != name:
            names[name] = match
    return names


def patch_nets(patch):
    found = []
    signals = [s for g in patch["gates"] for s in g["pins"].values()] + \
        [f["D"] for f in patch["flops"]] + [r["signal"] for r in patch["rewires"]]
    for signal in signals:
        if "net" in signal and signal["net"] not in found:
            found.append(signal["net"])
    return found


def loads(patch):
    reach = defaultdict(list)
    for gate in patch["gates"]:
        for pin, signal in gate["pins"].items():
            for kind in ("gate", "flop_qn"):
                if kind in signal:
                    reach[signal[kind]].append({"inst": gate["id"], "pin": pin})
    for flop in patch["flops"]:
        if "gate" in flop["D"]:
            reach[flop["D"]["gate"]].append({"inst": flop["id"], "pin": "D"})
    for rewire in patch["rewires"]:
        for kind in ("gate", "flop_qn"):
            if kind in rewire["signal"]:
                reach[rewire["signal"][kind]].append({"inst": rewire["inst"], "pin": rewire["pin"]})
    return dict(reach)


# Main

def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch onto spare cells")
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--fault", choices=["flip"])
    parser.add_argument("--register-names", action="store_true",
                        help="name added flops in patched.v after their RTL registers")
    arguments = parser.parse_args()
    global REGISTER_NAMES
    REGISTER_NAMES = arguments.register_names
    started = time.time()
    work = os.path.join(arguments.out, "work")
    os.makedirs(work, exist_ok=True)

    # Libraries and netlists
    wanted = cell_names(arguments.base) | cell_names(arguments.new) | set(SPARE_MASTERS.values()) | \
        {SPARE_FLOP} | {master for master, _ in SPARE_TIES.values()}
    global LIBRARY
    LIBRARY = read_liberty(arguments.liberty, wanted)
    base_netlist = Netlist(arguments.base, LIBRARY)
    new_netlist = Netlist(arguments.new, LIBRARY)
    base = Model(base_netlist)
    new = Model(new_netlist)
    copies, apart = base.merge_gate_copies(new)
    log(f"base {len(base_netlist.instances)} cells, new {len(new_netlist.instances)} cells, "
        f"{len(base.points)} and {len(new.points)} compare points")
    log(f"clock gates: {len(copies)} copies taken as their originals")
    for key, original in copies.items():
        if not key.startswith(original):
            log(f"  clock gate {key[4:]} taken as {original[4:]}, whose master, clock and "
                f"enables it has")
    for key in apart:
        log(f"  clock gate {key[4:]} only in the base, no gate of the new netlist with its "
            f"master, clock and enables")

    # Changed points
    differing, clocks, common = compare(base, new, work, "changed")
    new_registers = sorted(k for k in set(new.points) - set(base.points) if k.startswith("reg:"))
    dropped = sorted(set(base.points) - set(new.points))
    others = sorted(set(new.points) - set(base.points) - set(new_registers))
    changed = [k for k in differing if k.startswith("reg:")]
    unsupported = [k for k in differing if not k.startswith("reg:")] + clocks + others
    log(f"{len(common)} common points proved: {len(changed)} registers changed, "
        f"{len(new_registers)} new, {len(dropped)} only in the base")
    for key in changed + new_registers:
        log(f"  {'changed' if key in changed else 'new'} {key[4:]}")
    if unsupported:
        raise Failure("changes outside register next states: " + ", ".join(unsupported[:20]))
    for key in new_registers:
        root = new.clock_root(key)
        if root[1] or root[2] or root[0] is None or root[0].startswith("net:"):
            raise Failure(f"{key[4:]} is not clocked straight from a clock port: {root}")

    # Patch
    targets = [Target(key, base_netlist.instances[base.points[key][1]][1]["D"]) for key in changed]
    targets += [Target(key, None) for key in new_registers]
    synthesize(targets, base, new, set(new_registers), LIBRARY, work)
    gates, flops, results = assemble(targets, new_registers)
    patch = {
        "registers_changed": [{"name": register_name(k[4:]), "instance": k[4:]} for k in changed],
        "registers_new": [{"name": register_name(k[4:]), "instance": k[4:],
                           "clock": new.clock_root(k)[0]} for k in new_registers],
        "gates": gates,
        "flops": [{"id": flops[k], "register": register_name(k[4:]), "clock": new.clock_root(k)[0],
                   "D": results[k]} for k in new_registers],
        "rewires": [{"inst": t.key[4:], "pin": "D", "signal": results[t.key], "was": t.old_net}
                    for t in targets if t.old_net],
    }
    if arguments.fault == "flip" and patch["gates"]:
        gate = patch["gates"][0]
        gate["kind"] = FLIPPED_KIND[gate["kind"]]
        gate["master"] = SPARE_MASTERS[gate["kind"]]
        log(f"fault: {gate['id']} flipped to {gate['kind']}")
    patch["loads"] = loads(patch)
    if arguments.def_path:
        patch["def_names"] = check_def(patch, arguments.def_path)

    # Self-check of the patched base
    patched_path = os.path.join(arguments.out, "patched.v")
    write_patched(patch, base_netlist, LIBRARY, arguments.base, patched_path)
    patched_netlist = Netlist(patched_path, LIBRARY)
    renamed = {flops[k]: k[4:] for k in new_registers}
    patched = Model(patched_netlist, renamed=renamed)
    patched.merge_gate_copies(new)
    mismatched, clock_mismatches, checked = compare(patched, new, work, "patched", seed=3)
    missing = sorted(set(new.points) - set(patched.points))
    verdict = "PASS" if not (mismatched or clock_mismatches or missing) else "FAIL"

    # Outputs
    with open(os.path.join(arguments.out, "eco_patch.json"), "w") as handle:
        json.dump(patch, handle, indent=1)
    with open(os.path.join(arguments.out, "eco_patch.v"), "w") as handle:
        handle.write(patch_verilog(patch, base_netlist, LIBRARY))
    elapsed = time.time() - started
    write_report(arguments.out, patch, verdict, mismatched + clock_mismatches + missing, len(checked), elapsed)
    log(f"self-check {verdict}: {len(checked)} points of the patched base against the new netlist")
    if verdict != "PASS":
        for key in (mismatched + clock_mismatches + missing)[:20]:
            log(f"  MISMATCH {key}")
        return 1
    return 0


def write_report(folder, patch, verdict, mismatches, checked, elapsed):
    kinds = defaultdict(int)
    for gate in patch["gates"]:
        kinds[gate["kind"]] += 1
    lines = ["ECO logic patch", "", "| Register | Change |", "|---|---|"]
    lines += [f"| {r['instance']} | next state changed |" for r in patch["registers_changed"]]
    lines += [f"| {r['instance']} | new, clock {r['clock']} |" for r in patch["registers_new"]]
    lines += ["", "| Spare kind | Count |", "|---|---|"]
    lines += [f"| {kind} | {count} |" for kind, count in sorted(kinds.items())]
    lines += [f"| flip-flop | {len(patch['flops'])} |", "", "Reused base nets:"]
    lines += [f"  {net}" for net in patch_nets(patch)]
    lines += ["", "Gates:"]
    for gate in patch["gates"]:
        pins = ", ".join(f"{pin}={json.dumps(signal)}" for pin, signal in gate["pins"].items())
        lines.append(f"  {gate['id']} {gate['kind']} {pins} -> {gate['output']}")
    for flop in patch["flops"]:
        lines.append(f"  {flop['id']} flip-flop for {flop['register']} D={json.dumps(flop['D'])}")
    for rewire in patch["rewires"]:
        lines.append(f"  {rewire['inst']}/{rewire['pin']} <- {json.dumps(rewire['signal'])} "
                     f"(was {rewire['was']})")
    lines += ["", f"Self-check: {verdict}, {checked} points proved against the new netlist"]
    lines += [f"  MISMATCH {key}" for key in mismatches]
    lines += [f"Runtime: {elapsed:.0f} s"]
    with open(os.path.join(folder, "eco_logic.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
