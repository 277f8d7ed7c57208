#!/usr/bin/env python3
"""Where the power goes: a sign-off power run broken down by group, unit, cell class and register."""

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
TOLERANCE = 0.005
TOP_GROUPS = 25

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^fakeram")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|macro_clock|cfg_clk_delay)")
HOLD_NAME = re.compile(r"^hold\d+$")
PORT_NAME = re.compile(r"^(input|output|port_buffer)\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew)\d+$")
FLAT_NAME = re.compile(r"^_\d+_$")
SPARE_NAME = re.compile(r"^spare_")

CLOCK_PINS = ("CLK", "clk")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
DEF_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
                "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS", "SCANCHAINS"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "TECHNOLOGY"}


class InputError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise InputError(message)


def open_text(path):
    path = Path(path)
    need(path.is_file(), f"{path}: missing")
    return path.open()


def close_enough(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None
    need(math.isfinite(value), f"{where}: '{text}' is not finite")
    return value


# Inputs

def read_figures(run, period_ns=None):
    with open_text(run / "report.json") as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{run / 'report.json'}: {error}") from None
    figures = report.get("figures")
    need(isinstance(figures, dict), f"{run / 'report.json'}: no figures")
    # A run of the power check alone has no timing figures, so the period is then given.
    if period_ns is not None:
        figures.setdefault("period_core_clk_ns", period_ns)
    for name in FIGURES + ("pad_power_mw", "period_core_clk_ns"):
        need(isinstance(figures.get(name), (int, float)), f"{run / 'report.json'}: figure {name} missing")
    return figures


def read_instances(path):
    instances = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        need(header == TSV_HEADER, f"{path}:1: header is {header}, not {TSV_HEADER}")
        for line_number, line in enumerate(handle, 2):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            need(len(fields) == 6, f"{where}: {len(fields)} fields, not 6")
            name, cell = fields[:2]
            need(name and cell, f"{where}: empty instance or cell")
            need(name not in instances, f"{where}: {name} listed twice")
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            need(abs(internal + switching + leakage - total) <= 1e-6 * abs(total) + 1e-18,
                 f"{where}: total_w is not the sum of its parts")
            instances[name] = (cell, internal, switching, leakage, total)
    need(instances, f"{path}: no instances")
    return instances


def read_activity(path):
    """Pin and port activity; the table may only be followed by the foreach loop that applies it."""
    pins, ports = {}, {}
    loop, depth = [], 0
    with open_text(path) as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            line = line.rstrip("\n")
            if loop or line.startswith("foreach "):
                need(not loop or depth > 0, f"{where}: text after the closing loop")
                loop.append(line)
                depth += line.count("{") - line.count("}")
                continue
            match = ACTIVITY_LINE.match(line)
            need(match, f"{where}: not an activity entry '{line[:80]}'")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            rate = number(match.group(2), where)
            probability = number(match.group(3), where)
            need(rate >= 0 and 0 <= probability <= 1, f"{where}: activity out of range")
            if "." in name:
                instance, pin = name.rsplit(".", 1)
                need((instance, pin) not in pins, f"{where}: {name} set twice")
                pins[instance, pin] = (rate, probability)
            else:
                need(name not in ports, f"{where}: {name} set twice")
                ports[name] = (rate, probability)
    need(loop and depth == 0 and "::so::activity(" in "\n".join(loop),
         f"{path}: the loop that applies the activity is missing or cut short")
    need(pins, f"{path}: no pin activity")
    return pins, ports


def read_clock_energy(path, cell):
    """Energy per rise and fall at the macro's clock pin, in pJ."""
    with open_text(path) as handle:
        text = handle.read()
    units = {"voltage_unit": (r'voltage_unit\s*:\s*"([^"]+)"', "1v"),
             "capacitive_load_unit": (r"capacitive_load_unit\s*\(([^)]*)\)", "1,pf")}
    for name, (pattern, value) in units.items():
        match = re.search(pattern, text)
        need(match and match.group(1).replace(" ", "").lower() == value,
             f"{path}: {name} is not {value}, so energies are not in pJ")
    match = re.search(rf"\bcell\s*\(\s*{re.escape(cell)}\s*\)", text)
    need(match, f"{path}: no cell {cell}")
    start = match.end()
    match = re.search(r"\bpin\s*\(\s*clk\s*\)\s*\{", text[start:])
    need(match, f"{path}: {cell} has no pin clk")
    body = text[start + match.end():]
    depth, end = 1, 0
    for end, character in enumerate(body):
        depth += {"{": 1, "}": -1}.get(character, 0)
        if depth == 0:
            break
    need(depth == 0, f"{path}: pin clk is not closed")
    body = body[:end]
    energy = {}
    for edge in ("rise_power", "fall_power"):
        found = re.findall(rf"\b{edge}\s*\([^)]*\)\s*\{{[^}}]*values\s*\(\s*\"([^\"]+)\"", body)
        need(len(found) == 1, f"{path}: {cell}/clk has {len(found)} {edge} tables, not 1")
        values = {number(text, f"{path}: {cell}/clk {edge}") for text in found[0].split(",")}
        need(len(values) == 1, f"{path}: {cell}/clk {edge} depends on slew ({sorted(values)})")
        energy[edge] = values.pop()
    return energy["rise_power"], energy["fall_power"]


def def_statements(path):
    """(section, tokens) for every statement in a DEF, checking the section counts."""
    section, declared, seen, tokens = None, 0, 0, []
    with open_text(path) as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            words = line.split()
            if not words or (words[0].startswith("#") and not tokens):
                continue
            if not tokens and words[0] == "END":
                need(len(words) == 2, f"{where}: '{line.strip()}'")
                if words[1] == "DESIGN":
                    need(section is None, f"{where}: END DESIGN inside {section}")
                    return
                need(words[1] == section, f"{where}: END {words[1]} closes {section}")
                need(seen == declared, f"{where}: {section} declares {declared} statements, holds {seen}")
                section = None
                continue
            if not tokens and section is None and words[0] in DEF_SECTIONS:
                need(len(words) == 3 and words[1].isdigit() and words[2] == ";", f"{where}: '{line.strip()}'")
                section, declared, seen = words[0], int(words[1]), 0
                continue
            for word in words:
                need(word == ";" or ";" not in word, f"{where}: ';' inside '{word}'")
                need(word != "-" or not tokens, f"{where}: the statement before is not closed")
                if word != ";":
                    tokens.append(word)
                    continue
                if section is None:
                    need(tokens and tokens[0] in DEF_STATEMENTS, f"{where}: unknown statement {tokens[:1]}")
                else:
                    need(tokens and tokens[0] == "-", f"{where}: {section} statement does not begin with '-'")
                    seen += 1
                yield section, tokens
                tokens = []
    raise InputError(f"{path}: no END DESIGN")


def read_def(path):
    components, nets = {}, {}
    for section, tokens in def_statements(path):
        if section == "COMPONENTS":
            need(len(tokens) >= 3, f"{path}: short component {tokens}")
            name = tokens[1].replace("\\", "")
            need(name not in components, f"{path}: component {name} twice")
            components[name] = tokens[2]
        elif section == "NETS":
            name = tokens[1].replace("\\", "")
            connections, index = [], 2
            while index < len(tokens) and tokens[index] != "+":
                need(tokens[index] == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")",
                     f"{path}: net {name} has a malformed connection near '{' '.join(tokens[index:index + 4])}'")
                connections.append((tokens[index + 1].replace("\\", ""), tokens[index + 2].replace("\\", "")))
                index += 4
            use = "SIGNAL"
            for position in range(index, len(tokens) - 2):
                if tokens[position] == "+" and tokens[position + 1] == "USE":
                    use = tokens[position + 2]
            need(name not in nets, f"{path}: net {name} twice")
            nets[name] = (use, connections)
    need(components and nets, f"{path}: no components or no nets")
    return components, nets


# Breakdown

def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


def stripped(name):
    return re.sub(r"\d+$", "", name).rstrip("_")


def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"_\d+(?=[_.]|$)", "", name)
    return re.sub(r"\d+$", "", name)


class Run:
    def __init__(self, run, def_path, macro_mw, macro_lib, period_ns=None):
        run = Path(run)
        self.figures = read_figures(run, period_ns)
        self.instances = read_instances(run / "power" / "instances.tsv")
        self.pins, self.ports = read_activity(run / "activity" / "activity.tcl")
        self.components, self.nets = read_def(def_path)
        self.macro_mw = macro_mw
        self.check_layout(def_path)
        self.check_sums(run)
        self.check_activity_units(run)
        self.connect()
        self.classify()
        self.macro_clock(Path(macro_lib) if macro_lib else run / "power" / "macro0.lib")
        self.attribute_flat_logic()
        self.clock_roots()

    def mw(self, name):
        return self.instances[name][4] * 1e3

    def check_layout(self, def_path):
        in_def, in_power = set(self.components), set(self.instances)
        missing = sorted(in_power - in_def)[:3] + sorted(in_def - in_power)[:3]
        need(in_def == in_power, f"{def_path} is not the layout of the power run: "
             f"{len(in_power - in_def)} instances only in the power table, {len(in_def - in_power)} only "
             f"in the DEF, such as {missing}")
        for name, cell in self.components.items():
            need(self.instances[name][0] == cell, f"{def_path}: {name} is {cell}, the power table says "
                 f"{self.instances[name][0]}")

    def check_sums(self, run):
        figures = self.figures
        self.macros = sorted(name for name, row in self.instances.items() if MACRO.match(row[0]))
        need(self.macros, "no SRAM macros in the power table")
        self.liberty_mw = sum(row[4] for row in self.instances.values()) * 1e3
        self.fixed_mw = len(self.macros) * self.macro_mw
        self.macro_liberty_mw = sum(self.mw(name) for name in self.macros)
        instances = f"the instances and {len(self.macros)} x {self.macro_mw:g} mW give"
        sums = [("power_mw", self.liberty_mw + self.fixed_mw, instances),
                ("macro_power_mw", self.macro_liberty_mw + self.fixed_mw, instances),
                ("power_mw", sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw",
                                                            "combinational_power_mw", "macro_power_mw",
                                                            "pad_power_mw")), "its groups add up to")]
        for index, name in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw"), 1):
            sums.append((name, sum(row[index] for row in self.instances.values()) * 1e3, "the instances give"))
        for name, value, source in sums:
            need(close_enough(value, figures[name]),
                 f"{run}: {name} is {figures[name]:.3f} mW, {source} {value:.3f} mW")

    def check_activity_units(self, run):
        need("core_clk" in self.ports, f"{run}: no activity on port core_clk")
        expected = 2 / (self.figures["period_core_clk_ns"] * 1e-9)
        need(close_enough(self.ports["core_clk"][0], expected),
             f"{run}: core_clk toggles {self.ports['core_clk'][0]:.4g} /s, not 2 per "
             f"{self.figures['period_core_clk_ns']} ns period")

    def connect(self):
        self.net_of, self.driver, self.sinks = {}, {}, collections.defaultdict(list)
        for net, (_, connections) in self.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                need(instance in self.components, f"net {net} reaches unknown instance {instance}")
                self.net_of[instance, pin] = net
                if is_output(pin):
                    need(net not in self.driver, f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks[net].append((instance, pin))
            if net not in self.driver:
                ports = [pin for instance, pin in connections if instance == "PIN"]
                if ports:
                    self.driver[net] = ("PIN", ports[0])

        # Every cell type in use must show an output pin that is known here
        seen, driving = set(), set()
        for instance, pin in self.net_of:
            if SPARE_NAME.match(instance):
                continue
            seen.add(self.components[instance])
            if is_output(pin):
                driving.add(self.components[instance])
        need(seen == driving, f"no known output pin on {sorted(seen - driving)[:3]}")

    def classify(self):
        self.kind, self.unit = {}, {}
        self.clock_by_net, self.clock_by_name = set(), set()
        for name, cell in self.components.items():
            if not BUFFER.match(cell):
                continue
            net = self.net_of.get((name, "Y"))
            if net and (self.nets[net][0] == "CLOCK" or any(pin in CLOCK_PINS for _, pin in self.sinks[net])):
                self.clock_by_net.add(name)
            if CLOCK_TREE_NAME.match(name):
                self.clock_by_name.add(name)
        for name, cell in self.components.items():
            if MACRO.match(cell):
                kind = "macro"
            elif FLOP.match(cell):
                kind = "flop"
            elif CLOCK_GATE.match(cell):
                kind = "clock gate"
            elif PHYSICAL.match(cell):
                kind = "physical"
            elif name in self.clock_by_net or name in self.clock_by_name:
                need(BUFFER.match(cell), f"clock tree cell {name} is a {cell}")
                kind = "clock buffer"
            elif HOLD_NAME.match(name):
                need(BUFFER.match(cell), f"hold buffer {name} is a {cell}")
                kind = "hold buffer"
            elif BUFFER.match(cell):
                kind = "buffer"
            elif TIE.match(cell):
                kind = "tie"
            else:
                kind = "logic"
            self.kind[name] = kind

            if "." in name:
                unit = name.split(".", 1)[0]
            elif kind == "clock buffer":
                unit = "clock tree"
            elif kind == "physical":
                unit = "fill, decap and taps"
            elif kind == "hold buffer":
                unit = "hold buffers"
            elif SPARE_NAME.match(name):
                unit = "spares"
            elif PORT_NAME.match(name):
                unit = "port buffers"
            elif REPAIR_NAME.match(name):
                unit = "repair buffers"
            elif FLAT_NAME.match(name):
                unit = "flat logic"
            else:
                unit = stripped(name) or name
            self.unit[name] = unit

    def origin(self, name):
        """Where a buffer, inverter or logic cell outside the clock tree came from."""
        if "." in name:
            return "in units"
        if SPARE_NAME.match(name):
            return "spares"
        if PORT_NAME.match(name):
            return "ports"
        if REPAIR_NAME.match(name):
            return "repair"
        if FLAT_NAME.match(name):
            return "synthesis"
        return stripped(name)

    def macro_clock(self, library):
        cells = {self.components[name] for name in self.macros}
        need(len(cells) == 1, f"more than one macro type: {sorted(cells)}")
        rise, fall = read_clock_energy(library, cells.pop())
        self.macro_rows = []
        for name in self.macros:
            activity = {}
            for pin in ("clk", "ce_in", "we_in"):
                need((name, pin) in self.pins, f"no activity on {name}.{pin}")
                activity[pin] = self.pins[name, pin]
            clock_mw = activity["clk"][0] / 2 * (rise + fall) * 1e-12 * 1e3
            self.macro_rows.append((name, activity, clock_mw))
        self.macro_clock_mw = sum(row[2] for row in self.macro_rows)
        need(self.macro_clock_mw <= self.macro_liberty_mw * (1 + TOLERANCE),
             f"clock pin energy {rise}/{fall} pJ gives more than the macros' Liberty power")

    def attribute_flat_logic(self):
        """Give every unnamed logic cell the unit whose pins it drives, walking back from named cells."""
        label = {name: unit for name, unit in self.unit.items() if "." in name}
        walk = [name for name, kind in self.kind.items()
                if name not in label and kind in ("logic", "buffer", "hold buffer", "tie")
                and not SPARE_NAME.match(name)]
        outputs = collections.defaultdict(list)
        for (instance, pin), net in self.net_of.items():
            if is_output(pin):
                outputs[instance].append(net)
        while True:
            found = {}
            for name in walk:
                if name in label:
                    continue
                votes = collections.Counter(label[sink] for net in outputs[name] for sink, _ in self.sinks[net]
                                            if sink in label)
                if votes:
                    found[name] = min(votes, key=lambda unit: (-votes[unit], unit))
            if not found:
                break
            label.update(found)
        self.fanout_unit = {}
        for name, unit in self.unit.items():
            if unit == "flat logic" and name in label:
                self.fanout_unit[name] = label[name]
            else:
                self.fanout_unit[name] = unit

    def clock_roots(self):
        """Clock port at the root of every flop's clock pin."""
        self.root = {}

        def root_of(net, depth=0):
            need(depth < 100, f"clock net {net} loops")
            driver = self.driver.get(net)
            if driver is None:
                return "undriven"
            instance, pin = driver
            if instance == "PIN":
                return pin
            cell = self.components[instance]
            if BUFFER.match(cell):
                return root_of(self.net_of[instance, "A"], depth + 1)
            if CLOCK_GATE.match(cell):
                return root_of(self.net_of[instance, "CLK"], depth + 1)
            return f"{instance}.{pin}"

        for name, kind in self.kind.items():
            if kind == "flop":
                net = self.net_of.get((name, "CLK"))
                need(net, f"flop {name} has no clock net")
                need((name, "CLK") in self.pins, f"no activity on {name}.CLK")
                self.root[name] = root_of(net)

    # Tables

    def by_unit(self):
        table = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for name in self.components:
            power = self.mw(name)
            table[self.unit[name]][0] += 1
            table[self.unit[name]][1] += power
            table[self.fanout_unit[name]][2] += power
        return table

    def by_class(self):
        """(label, cells, mW) rows, each class followed by its indented parts."""
        classes = collections.OrderedDict((kind, [0, 0.0, collections.defaultdict(lambda: [0, 0.0])])
                                          for kind in ("flop", "clock gate", "clock buffer", "hold buffer",
                                                       "buffer", "logic", "physical"))
        for name, kind in self.kind.items():
            if kind == "macro":
                continue
            size = re.sub(r"_ASAP7.*$", "", self.components[name])
            part = {"flop": self.unit[name], "clock buffer": size, "hold buffer": size,
                    "buffer": self.origin(name), "logic": self.origin(name), "tie": self.origin(name)}.get(kind)
            row = classes["logic" if kind == "tie" else kind]
            row[0] += 1
            row[1] += self.mw(name)
            if part:
                row[2][part][0] += 1
                row[2][part][1] += self.mw(name)

        rows = [("macros, Liberty", len(self.macros), self.macro_liberty_mw),
                ("  macros: at the clock pins", len(self.macros), self.macro_clock_mw),
                ("macros, fixed", len(self.macros), self.fixed_mw)]
        labels = {"flop": "flops", "clock gate": "clock gates", "clock buffer": "clock buffers",
                  "hold buffer": "hold buffers", "buffer": "other buffers and inverters",
                  "logic": "other logic", "physical": "fill, decap and taps"}
        for kind, (count, power, parts) in classes.items():
            rows.append((labels[kind], count, power))
            if kind in ("clock buffer", "hold buffer"):
                order = sorted(parts, key=lambda part: [int(text) if text.isdigit() else text
                                                        for text in re.split(r"(\d+)", part)])
            else:
                order = sorted(parts, key=lambda part: (-parts[part][1], part))
            rows += [(f"  {labels[kind]}: {part}", *parts[part]) for part in order]
        total = sum(power for label, _, power in rows if not label.startswith(" ") and label != "macros, fixed")
        need(close_enough(total, self.liberty_mw), f"classes add up to {total:.3f} mW, not {self.liberty_mw:.3f}")
        return rows

    def groups(self):
        """Sign-off's figures beside the same groups summed from the instances."""
        classes = {label: power for label, _, power in self.by_class()}
        clock = classes["clock buffers"] + classes["clock gates"]
        macros = self.macro_liberty_mw + self.fixed_mw
        ours = {"power_mw": self.liberty_mw + self.fixed_mw,
                "clock_power_mw": clock,
                "sequential_power_mw": classes["flops"],
                "combinational_power_mw": self.liberty_mw - self.macro_liberty_mw - clock - classes["flops"],
                "macro_power_mw": macros}
        for index, name in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw"), 1):
            ours[name] = sum(row[index] for row in self.instances.values()) * 1e3
        rows = [(name, self.figures[name], ours[name]) for name in FIGURES]
        rows.append(("outside the macros", self.figures["power_mw"] - self.figures["macro_power_mw"],
                     ours["power_mw"] - macros))
        return rows

    def register_groups(self):
        table = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, collections.Counter()])
        for name, kind in self.kind.items():
            if kind != "flop":
                continue
            clock = self.pins[name, "CLK"][0]
            output = self.pins.get((name, "QN")) or self.pins.get((name, "Q"))
            need(output, f"no activity on the output of {name}")
            row = table[register_group(name)]
            row[0] += 1
            row[1] += self.mw(name)
            row[2] += clock
            row[3] += output[0] / clock if clock else 0.0
            row[4][self.root[name]] += 1
        return table


# Output

def render(title, header, rows, rst):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]

    def line(row):
        text = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(text).rstrip()

    rule = "  ".join(("=" if rst else "-") * width for width in widths)
    lines = [title, ""]
    if rst:
        lines += [rule, line(header), rule] + [line(row) for row in cells[1:]] + [rule]
    else:
        lines += [line(header), rule] + [line(row) for row in cells[1:]]
    return "\n".join(lines) + "\n"


def fmt(value, digits=3):
    return "" if value is None else f"{value:.{digits}f}"


def report(run, base, rst):
    runs = [run] + ([base] if base else [])
    tags = ["", "base "][:len(runs)]
    out = []

    # Sign-off groups
    header = ["group"] + [text for tag in tags for text in (f"{tag}sign-off mW", f"{tag}from instances")]
    tables = [{name: values for name, *values in r.groups()} for r in runs]
    rows = [[name] + [fmt(value) for table in tables for value in table[name]] for name in tables[0]]
    out.append(render("Sign-off power groups", header, rows, rst))

    # By unit
    tables = [r.by_unit() for r in runs]
    keys = sorted(set().union(*tables), key=lambda unit: (-tables[0].get(unit, [0, 0.0, 0.0])[2], unit))
    header = ["unit"] + [text for tag in tags for text in (f"{tag}cells", f"{tag}mW", f"{tag}%",
                                                             f"{tag}mW with flat logic")]
    rows = []
    for unit in keys + ["total"]:
        row = [unit]
        for r, table in zip(runs, tables):
            if unit == "total":
                count, power, with_flat = sum(v[0] for v in table.values()), r.liberty_mw, r.liberty_mw
            else:
                count, power, with_flat = table.get(unit, (0, 0.0, 0.0))
            row += [count, fmt(power), fmt(100 * power / r.liberty_mw, 1), fmt(with_flat)]
        rows.append(row)
    out.append(render("Power by unit, Liberty part (flat logic goes to the unit that it drives in the last "
                      "column)", header, rows, rst))

    # By cell class
    tables = [{label: (count, power) for label, count, power in r.by_class()} for r in runs]
    keys = list(tables[0]) + [key for table in tables[1:] for key in table if key not in tables[0]]
    header = ["class"] + [text for tag in tags for text in (f"{tag}cells", f"{tag}mW", f"{tag}uW per cell")]
    rows = []
    for key in keys:
        row = ["  . " + key.split(": ", 1)[1] if key.startswith(" ") else key]
        for table in tables:
            count, power = table.get(key, (0, 0.0))
            row += [count, fmt(power), fmt(1e3 * power / count, 2) if count else ""]
        rows.append(row)
    out.append(render("Power by cell class", header, rows, rst))

    # Macros
    header = ["macro", "clk toggles/s", "clk % of core_clk", "ce_in high %", "ce_in toggles/s",
              "we_in high %", "we_in toggles/s", "clk pin mW", "Liberty mW"]
    rows = []
    for r, tag in zip(runs, tags):
        core = r.ports["core_clk"][0]
        for name, activity, clock_mw in r.macro_rows:
            rows.append([tag + name, f"{activity['clk'][0]:.4g}", fmt(100 * activity["clk"][0] / core, 1),
                         fmt(100 * activity["ce_in"][1], 1), f"{activity['ce_in'][0]:.4g}",
                         fmt(100 * activity["we_in"][1], 1), f"{activity['we_in'][0]:.4g}",
                         fmt(clock_mw), fmt(r.mw(name))])
    out.append(render("SRAM enables and clock", header, rows, rst))

    # Register groups
    groups = run.register_groups()
    base_groups = base.register_groups() if base else {}
    header = ["register group", "flops", "mW", "uW per flop", "clock", "clk toggles/s", "clk % of root",
              "out toggles per clk cycle"]
    if base:
        header += ["base flops", "base mW"]
    rows = []
    top = sorted(groups.items(), key=lambda item: -item[1][1])[:TOP_GROUPS]
    for name, (count, power, clock, changes, roots) in top:
        rates = [run.ports.get(root, (0.0, 0.0))[0] for root in roots]
        share = fmt(100 * clock / count / max(rates), 1) if all(rates) else ""
        row = [name, count, fmt(power), fmt(1e3 * power / count, 2), "/".join(sorted(roots)),
               f"{clock / count:.4g}", share, fmt(2 * changes / count)]
        if base:
            other = base_groups.get(name, (0, 0.0))
            row += [other[0], fmt(other[1])]
        rows.append(row)
    out.append(render(f"Register groups by flop power (top {TOP_GROUPS} of {len(groups)})", header, rows, rst))

    for r, tag in zip(runs, ["run", "base"]):
        only_net = sorted(r.clock_by_net - r.clock_by_name)
        only_name = sorted(r.clock_by_name - r.clock_by_net)
        if only_net or only_name:
            out.append(f"{tag}: {len(only_net)} clock buffers are on clock nets without a clock tree name "
                       f"(such as {only_net[:2]}), {len(only_name)} have the name only (such as {only_name[:2]})\n")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off output folder")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of that layout")
    parser.add_argument("--macro-mw", type=float, required=True, help="fixed mW per SRAM that sign-off adds")
    parser.add_argument("--macro-lib", help="SRAM Liberty, by default the run's power/macro0.lib")
    parser.add_argument("--base", help="sign-off output folder to compare with")
    parser.add_argument("--base-def", help="final DEF of the base layout")
    parser.add_argument("--rst", action="store_true", help="reStructuredText simple tables")
    parser.add_argument("--period-ns", type=float, help="core_clk period where the run has no timing figures")
    options = parser.parse_args()
    if bool(options.base) != bool(options.base_def):
        parser.error("--base and --base-def go together")

    try:
        run = Run(options.run, options.def_path, options.macro_mw, options.macro_lib, options.period_ns)
        base = Run(options.base, options.base_def, options.macro_mw, None, options.period_ns) if options.base else None
        text = report(run, base, options.rst)
    except InputError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
