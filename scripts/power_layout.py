#!/usr/bin/env python3
# ============================================================================
# power_layout.py
# Clock tree, flavour and supply drop tables of a layout
# ============================================================================

import argparse
import csv
import gzip
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

SUPPLY_VOLTS = 0.7
LABELS = {"tree": "POWER_TREE", "flavors": "POWER_FLAVORS", "drop": "POWER_DROP"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
CELL_FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
TREE_CELL = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
ROUTE_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

label = "POWER"


def fail(message):
    print(f"{label} FAIL {message}")
    sys.exit(1)


def need(path):
    if not path or not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path)


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


class Report:
    """Collects the printed tables and writes them to a file as well."""

    def __init__(self, path):
        self.path = path
        self.lines = []

    def line(self, text=""):
        print(text)
        self.lines.append(text)

    def title(self, text):
        self.line("")
        self.line(text)
        self.line("-" * len(text))

    def table(self, header, rows):
        cells = [[str(value) for value in header]]
        for row in rows:
            cells.append([format_value(value) for value in row])
        widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
        for number, row in enumerate(cells):
            text = "  ".join(value.ljust(widths[index]) if index == 0 else value.rjust(widths[index])
                             for index, value in enumerate(row))
            self.line(text.rstrip())
            if number == 0:
                self.line("  ".join("=" * width for width in widths))

    def write(self):
        Path(self.path).parent.mkdir(parents=True, exist_ok=True)
        Path(self.path).write_text("\n".join(self.lines) + "\n")


def format_value(value):
    if isinstance(value, float):
        if value == 0:
            return "0"
        if abs(value) >= 1000:
            return f"{value:,.0f}"
        if abs(value) >= 100:
            return f"{value:.1f}"
        if abs(value) >= 1:
            return f"{value:.2f}"
        return f"{value:.3f}"
    if isinstance(value, int):
        return f"{value:,}"
    return str(value)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Library:
    def __init__(self, paths):
        self.directions = defaultdict(dict)
        self.sizes = {}
        self.supply_pins = defaultdict(list)
        self.pitches = {}
        for path in paths:
            self.read(need(path))
        if not self.directions:
            fail("no cell pins read from the LEF files")

    def read(self, path):
        macro = pin = layer = None
        port_layer = None
        for line in open_text(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin, layer = words[1], None, None
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif layer and macro is None and words[0] == "PITCH":
                self.pitches[layer] = float(words[1])
            elif macro and words[0] == "SIZE":
                self.sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                self.directions[macro][pin] = words[1]
            elif macro and pin in ("VDD", "VSS") and words[0] == "LAYER":
                port_layer = words[1]
            elif macro and pin in ("VDD", "VSS") and words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                self.supply_pins[macro].append((pin, port_layer, box))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None

    def is_output(self, master, pin):
        return self.directions.get(master, {}).get(pin) == "OUTPUT"


def place_box(box, origin, orient, size):
    """Transforms a LEF rectangle by a DEF placement (R0/N, MY/FN, MX/FS, R180/S)."""
    x0, y0, x1, y1 = box
    width, height = size
    if orient in ("MY", "FN"):
        x0, x1 = width - x1, width - x0
    elif orient in ("MX", "FS"):
        y0, y1 = height - y1, height - y0
    elif orient in ("R180", "S"):
        x0, x1, y0, y1 = width - x1, width - x0, height - y1, height - y0
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Net:
    __slots__ = ("name", "connections", "use", "rule", "lengths")

    def __init__(self, name):
        self.name = name
        self.connections = []
        self.use = "SIGNAL"
        self.rule = None
        self.lengths = defaultdict(float)

    def length(self):
        return sum(self.lengths.values())


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Layout:
    def __init__(self, path):
        self.path = need(path)
        self.units = 1000.0
        self.components = {}
        self.rows = []
        self.nets = {}
        self.stripes = []
        self.vias = []
        self.rules = {}
        self.read()

    def read(self):
        section = None
        net = None
        routed = False
        special_net = None
        statement = ""
        counts = Counter()
        with open(self.path) as layout:
            for line in layout:
                text = line.strip()
                if not text:
                    continue
                if section is None:
                    words = text.split()
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "ROW":
                        self.rows.append((float(words[3]) / self.units, float(words[4]) / self.units,
                                          words[5], int(words[7]), float(words[11]) / self.units))
                    elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "NONDEFAULTRULES"):
                        section = words[0]
                        counts[section] = int(words[1])
                    continue
                if text.startswith("END ") and text.split()[1] == section:
                    section = None
                    continue

                if section == "COMPONENTS":
                    statement = f"{statement} {text}".strip()
                    if not statement.endswith(";"):
                        continue
                    words = statement.split()
                    statement = ""
                    if words[0] != "-":
                        fail(f"unreadable component in {self.path}: {' '.join(words[:6])}")
                    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                    if place:
                        self.components[words[1]] = (words[2], int(place.group(2)) / self.units,
                                                     int(place.group(3)) / self.units, place.group(4))
                    else:
                        self.components[words[1]] = (words[2], None, None, None)

                elif section == "NETS":
                    if text.startswith("- "):
                        name = text.split()[1]
                        net = Net(name)
                        self.nets[name] = net
                        routed = False
                    if net is None:
                        fail(f"net data before a net name in {self.path}: {text[:60]}")
                    if not routed:
                        head = "" if text.startswith("+") else text.split(" + ")[0]
                        net.connections.extend(CONNECTION.findall(head))
                        use = re.search(r"\+ USE (\w+)", text)
                        if use:
                            net.use = use.group(1)
                        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
                        if rule:
                            net.rule = rule.group(1)
                    if "+ ROUTED" in text or text.startswith("NEW "):
                        routed = True
                        self.add_wire(net, re.sub(r"^.*?(\+ ROUTED|NEW)\s+", "", text))
                    if text.endswith(";"):
                        net = None

                elif section == "SPECIALNETS":
                    if text.startswith("- "):
                        special_net = text.split()[1]
                    match = re.search(r"(?:\+ ROUTED|NEW) (M\d|Pad) (\d+) \+ SHAPE (\w+) (.*)", text)
                    if match and special_net:
                        layer, width, shape, rest = match.groups()
                        points = POINT.findall(rest)
                        if len(points) == 2:
                            (x0, y0), (x1, y1) = points
                            x1 = x0 if x1 == "*" else x1
                            y1 = y0 if y1 == "*" else y1
                            self.stripes.append((special_net, layer, int(width) / self.units, shape,
                                                 int(x0) / self.units, int(y0) / self.units,
                                                 int(x1) / self.units, int(y1) / self.units))
                        elif len(points) == 1:
                            via = rest.split(")")[-1].split()
                            self.vias.append((special_net, via[0] if via else "", int(points[0][0]) / self.units,
                                              int(points[0][1]) / self.units))

                elif section == "NONDEFAULTRULES":
                    if text.startswith("- "):
                        rule_name = text.split()[1]
                        self.rules[rule_name] = {}
                    match = re.match(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", text)
                    if match:
                        self.rules[rule_name][match.group(1)] = (int(match.group(2)) / self.units,
                                                                  int(match.group(3)) / self.units)

        if counts["COMPONENTS"] != len(self.components):
            fail(f"{len(self.components)} components read, {counts['COMPONENTS']} declared in {self.path}")
        if counts["NETS"] != len(self.nets):
            fail(f"{len(self.nets)} nets read, {counts['NETS']} declared in {self.path}")
        if not self.stripes:
            fail(f"no supply stripes read from {self.path}")

    def add_wire(self, net, text):
        words = text.split()
        if not words or words[0] not in ROUTE_LAYERS:
            return
        layer = words[0]
        rest = " ".join(words[1:])
        if "RECT" in rest:
            return
        points = POINT.findall(rest)
        previous = None
        for x_text, y_text in points:
            if previous is None:
                x, y = int(x_text), int(y_text)
            else:
                x = previous[0] if x_text == "*" else int(x_text)
                y = previous[1] if y_text == "*" else int(y_text)
                net.lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / self.units
            previous = (x, y)


def layer_share(net):
    total = net.length()
    if total <= 0:
        return None, 0.0
    layer = max(net.lengths, key=net.lengths.get)
    return layer, net.lengths[layer] / total


# ----------------------------------------------------------------------------
# Other inputs
# ----------------------------------------------------------------------------

def read_instance_power(path):
    power = {}
    with open(need(path)) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not expected <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(expected)}")
        for row in reader:
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
    if not power:
        fail(f"no instance power in {path}")
    return power


def read_parasitics(path):
    """Total wire capacitance (pF) of each net from the SPEF header lines."""
    names = {}
    capacitance = {}
    in_map = False
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line:
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                _, key, value = line.split()
                name = names.get(key, key).replace("\\", "")
                capacitance[name] = float(value)
    if not capacitance:
        fail(f"no *D_NET read from {path}")
    return capacitance


def read_toggle_rate(path, clock):
    pattern = re.compile(r'set "::so::activity\(' + re.escape(clock) + r'\)" \{(\S+) (\S+)\}')
    for line in open(need(path)):
        match = pattern.search(line)
        if match:
            return float(match.group(1))
    fail(f"no activity of {clock} in {path}")


def read_gate_rates(path):
    """Toggle rate of each clock gate's output in the power run."""
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.*)\.GCLK\)" \{(\S+) (\S+)\}')
    for line in open(need(path)):
        match = pattern.match(line)
        if match:
            rates[strip(match.group(1))] = float(match.group(2))
    return rates


def read_sources(path):
    with open(need(path), "rb") as handle:
        data = tomllib.load(handle)
    sources = data.get("power", {}).get("sources", {})
    points = {}
    for rail in ("VDD", "VSS"):
        entries = sources.get(rail)
        if not entries:
            fail(f"no power.sources.{rail} in {path}")
        points[rail] = [(float(x), float(y)) for _, x, y in entries]
    return points


def read_macro_power(path):
    with open(need(path), "rb") as handle:
        data = tomllib.load(handle)
    found = {}
    for table in data.values():
        if isinstance(table, dict) and isinstance(table.get("macro_mw"), dict):
            found.update(table["macro_mw"])
    if not found:
        fail(f"no macro_mw in {path}")
    return found


def strip(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

class Tree:
    def __init__(self, layout, library, port):
        self.layout = layout
        self.port = port
        self.cells = {}
        self.nets = {}
        self.sinks = Counter()
        self.gates = []
        self.build(library)

    def build(self, library):
        load_nets = defaultdict(list)
        output_net = {}
        for net in self.layout.nets.values():
            for instance, pin in net.connections:
                if instance == "PIN":
                    continue
                master = self.layout.components.get(instance, ("",))[0]
                if library.is_output(master, pin):
                    output_net[instance] = net
                else:
                    load_nets[net.name].append((instance, pin, master))

        root = [net for net in self.layout.nets.values() if ("PIN", self.port) in net.connections]
        if len(root) != 1:
            fail(f"clock port {self.port} is on {len(root)} nets")
        frontier = [(root[0], 0)]
        while frontier:
            net, level = frontier.pop()
            if net.name in self.nets:
                continue
            loads = load_nets.get(net.name, [])
            classes = Counter()
            for instance, pin, master in loads:
                if TREE_CELL.match(master) and instance in output_net:
                    self.cells[instance] = (master, level + 1)
                    frontier.append((output_net[instance], level + 1))
                    classes["cell"] += 1
                elif GATE_CELL.match(master) and pin == "CLK" and instance in output_net:
                    self.cells[instance] = (master, level + 1)
                    self.gates.append(instance)
                    frontier.append((output_net[instance], level + 1))
                    classes["gate"] += 1
                elif library.sizes.get(master, (0, 0))[0] > 5.0:
                    self.sinks["macro"] += 1
                    classes["macro"] += 1
                else:
                    self.sinks["flop"] += 1
                    classes["flop"] += 1
            if classes["flop"] or classes["gate"]:
                role = "leaf"
            elif classes["macro"]:
                role = "macro"
            else:
                role = "trunk"
            self.nets[net.name] = (net, level, role, classes)

    def subtree(self, instance, output_of):
        """Tree cells and flops below one tree cell."""
        cells, flops = [], 0
        stack = [instance]
        while stack:
            current = stack.pop()
            entry = self.nets.get(output_of.get(current, ""))
            if entry is None:
                continue
            flops += entry[3]["flop"]
            for other, pin in entry[0].connections:
                if other in self.cells and other != current and other not in cells:
                    cells.append(other)
                    stack.append(other)
        return cells, flops


def run_tree(arguments, report):
    library = Library(arguments.lef)
    layout = Layout(arguments.layout)
    power = read_instance_power(arguments.instances)
    rate = read_toggle_rate(arguments.activity, "clk_core")
    gate_rates = read_gate_rates(arguments.activity)
    clock_nets = {name for name, net in layout.nets.items() if net.use == "CLOCK"}
    capacitance = read_parasitics(arguments.parasitics)
    missing = [name for name in clock_nets if strip(name) not in capacitance]
    if missing:
        fail(f"{len(missing)} clock nets have no parasitics, {missing[0]} first")

    def cell_power(instance):
        entry = power.get(strip(instance))
        if entry is None:
            fail(f"no power for tree cell {instance}")
        return entry

    report.line(f"layout {arguments.layout}")
    report.line(f"power at TT from {arguments.instances}, clk_core toggle rate {rate:.4g} per s")
    report.line("Gated nets are counted at the ungated rate, which overstates their wire power a little.")

    net_rate = {}
    for port in arguments.clocks:
        tree = Tree(layout, library, port)
        port_rate = read_toggle_rate(arguments.activity, port)
        for name in tree.nets:
            net_rate[name] = port_rate
        output_of = {}
        for name, (net, level, role, classes) in tree.nets.items():
            for instance, pin in net.connections:
                if instance in tree.cells and library.is_output(layout.components[instance][0], pin):
                    output_of[instance] = name

        # Levels
        levels = defaultdict(lambda: {"cells": Counter(), "power": [0.0, 0.0, 0.0, 0.0], "wire": 0.0,
                                      "flops": 0, "gates": 0, "macros": 0, "cap": 0.0})
        for instance, (master, level) in tree.cells.items():
            entry = levels[level]
            entry["cells"][re.sub(r"_ASAP7_75t_", "_", master)] += 1
            _, internal, switching, leakage, total = cell_power(instance)
            for index, value in enumerate((internal, switching, leakage, total)):
                entry["power"][index] += value
        for name, (net, level, role, classes) in tree.nets.items():
            entry = levels[level]
            entry["wire"] += net.length()
            entry["cap"] += capacitance.get(strip(name), 0.0)
            entry["flops"] += classes["flop"]
            entry["gates"] += classes["gate"]
            entry["macros"] += classes["macro"]

        report.title(f"{port}: tree by level from the port")
        report.line("Level 0 is the port's net. Power is the TT power of the cells of the level, whose")
        report.line("switching part is that of the nets they drive. Wire is the routed length of the nets")
        report.line("that the level drives, and its capacitance is the SPEF's.")
        rows = []
        totals = [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0, 0, 0]
        for level in sorted(levels):
            entry = levels[level]
            mix = ", ".join(f"{count} {name}" for name, count in sorted(entry["cells"].items()))
            count = sum(entry["cells"].values())
            internal, switching, leakage, total = (value * 1e3 for value in entry["power"])
            rows.append([level, count, mix or "port", internal, switching, leakage * 1e3, total,
                         entry["wire"], entry["cap"], entry["flops"], entry["gates"], entry["macros"]])
            for index, value in enumerate((count, internal, switching, leakage, total, entry["wire"], entry["cap"],
                                           entry["flops"], entry["gates"], entry["macros"])):
                totals[index] += value
        rows.append(["all", totals[0], "", totals[1], totals[2], totals[3] * 1e3, totals[4], totals[5], totals[6],
                     totals[7], totals[8], totals[9]])
        report.table(["level", "cells", "masters", "internal mW", "switching mW", "leakage uW", "total mW",
                      "wire um", "wire pF", "flops", "gates", "macros"], rows)

        # Wire classes
        report.title(f"{port}: wire by net class")
        report.line("A leaf net drives flops or clock gates' CLK pins, a macro net only macro clock")
        report.line("pins, and a trunk net only tree cells. Switching power is 0.5 C V^2 at the clock's")
        report.line("toggle rate for the wire capacitance alone, at 0.7 V.")
        classes = defaultdict(lambda: {"nets": 0, "length": 0.0, "ndr": 0.0, "cap": 0.0,
                                       "layers": defaultdict(float)})
        for name, (net, level, role, _) in tree.nets.items():
            entry = classes[role]
            entry["nets"] += 1
            entry["length"] += net.length()
            entry["cap"] += capacitance.get(strip(name), 0.0)
            if net.rule:
                entry["ndr"] += net.length()
            for layer, value in net.lengths.items():
                entry["layers"][layer] += value
        rows = []
        for role in ("trunk", "leaf", "macro"):
            entry = classes.get(role)
            if entry is None:
                continue
            layers = " ".join(f"{layer} {entry['layers'][layer]:.0f}" for layer in ROUTE_LAYERS
                              if entry["layers"].get(layer, 0) >= 0.5)
            watts = 0.5 * entry["cap"] * 1e-12 * SUPPLY_VOLTS ** 2 * port_rate
            rows.append([role, entry["nets"], entry["length"], entry["ndr"], entry["cap"],
                         entry["cap"] * 1e3 / entry["length"] if entry["length"] else 0.0, watts * 1e3, layers])
        report.table(["class", "nets", "length um", "NDR um", "wire pF", "fF/um", "wire mW", "length by layer (um)"],
                     rows)

        # Clock gates
        if tree.gates:
            report.title(f"{port}: clock gates")
            report.line("Each gate's level in the tree, the tree cells and flops below it, the TT power of the")
            report.line("gate and of the cells below it, and the share of clock edges it passes in the power run.")
            rows = []
            for gate in sorted(tree.gates, key=lambda name: (tree.cells[name][1], name)):
                master, level = tree.cells[gate]
                cells, flops = tree.subtree(gate, output_of)
                gate_power = cell_power(gate)[4] * 1e3
                below_power = sum(cell_power(name)[4] for name in cells) * 1e3
                if strip(gate) not in gate_rates:
                    fail(f"no activity for the output of {strip(gate)}")
                rows.append([strip(gate), re.sub(r"_ASAP7_75t_", "_", master), level, len(cells), flops,
                             gate_power, below_power, 100.0 * gate_rates[strip(gate)] / rate])
            levels_of_gates = Counter(row[2] for row in rows)
            report.table(["gate", "master", "level", "cells below", "flops below", "gate mW", "below mW", "open %"],
                         rows)
            report.line("gates by level: " + ", ".join(f"level {level}: {count}"
                                                       for level, count in sorted(levels_of_gates.items())))

        report.line("")
        report.line(f"{port}: {len(tree.cells)} tree cells, {tree.sinks['flop']} flop and other pins, "
                    f"{len(tree.gates)} gates, {tree.sinks['macro']} macro pins")

    # Non-default rule
    report.title("Non-default rule of the clock nets")
    rules = sorted({net.rule for net in layout.nets.values() if net.rule})
    if not rules:
        fail("no net carries a non-default rule")
    for rule in rules:
        widths = ", ".join(f"{layer} {width * 1000:.0f}/{spacing * 1000:.0f} nm"
                           for layer, (width, spacing) in sorted(layout.rules.get(rule, {}).items())
                           if layer in ("M4", "M5", "M6", "M7"))
        report.line(f"{rule}: width/spacing {widths}")
    ndr_nets = [net for net in layout.nets.values() if net.rule]
    report.line("")
    report.line("Capacitance per um compares nets whose length lies at least 60% on one layer and is at")
    report.line("least 20 um, grouped by that layer. NDR nets are set against clock and signal nets")
    report.line("without it. Extra tracks count one blocked neighbour track on each side of an NDR wire,")
    report.line("which is the cost of a lone wire, against the layer's tracks over the rows.")
    groups = defaultdict(lambda: [0, 0.0, 0.0])
    for net in layout.nets.values():
        layer, share = layer_share(net)
        if layer is None or share < 0.6 or net.length() < 20.0:
            continue
        cap = capacitance.get(strip(net.name))
        if cap is None:
            continue
        kind = "NDR" if net.rule else ("clock" if net.use == "CLOCK" else "signal")
        entry = groups[(layer, kind)]
        entry[0] += 1
        entry[1] += net.length()
        entry[2] += cap
    rows = []
    ndr_dominant = {layer_share(net)[0] for net in ndr_nets}
    for (layer, kind), (count, length, cap) in sorted(groups.items()):
        if layer not in ndr_dominant:
            continue
        rows.append([layer, kind, count, length, cap * 1e3 / length])
    report.table(["layer", "nets", "count", "length um", "fF/um"], rows)

    core_area = sum(count * step * 0.27 for _, _, _, count, step in layout.rows)
    ndr_layers = defaultdict(float)
    ndr_cap = 0.0
    ndr_watts = 0.0
    for net in ndr_nets:
        ndr_cap += capacitance.get(strip(net.name), 0.0)
        ndr_watts += 0.5 * capacitance.get(strip(net.name), 0.0) * 1e-12 * SUPPLY_VOLTS ** 2 \
            * net_rate.get(net.name, rate)
        for layer, value in net.lengths.items():
            ndr_layers[layer] += value
    def per_um(layer, kind):
        entry = groups.get((layer, kind))
        return entry[2] / entry[1] * 1e3 if entry else None

    rows = []
    savings = {"signal": 0.0, "clock": 0.0}
    for layer in ROUTE_LAYERS:
        length = ndr_layers.get(layer, 0.0)
        if length < 0.5:
            continue
        pitch = library.pitches.get(layer)
        capacity = core_area / pitch if pitch else 0.0
        ndr_per_um = per_um(layer, "NDR")
        row = [layer, length, 2 * length, 100.0 * 2 * length / capacity if capacity else 0.0,
               ndr_per_um if ndr_per_um else "n/a"]
        for kind in ("clock", "signal"):
            other = per_um(layer, kind)
            delta = (other - ndr_per_um) * length if other and ndr_per_um else 0.0
            savings[kind] += delta
            row += [other if other else "n/a", delta]
        rows.append(row)
    report.table(["layer", "NDR um", "extra track um", "of layer %", "NDR fF/um", "clock fF/um", "saved fF",
                  "signal fF/um", "saved fF"], rows)
    ndr_length = sum(net.length() for net in ndr_nets)
    report.line("")
    report.line(f"NDR nets {len(ndr_nets)}, {ndr_length:.0f} um, {ndr_cap * 1e3:.1f} fF of wire, "
                f"{ndr_watts * 1e3:.3f} mW of wire switching at TT")
    for kind, saved in savings.items():
        report.line(f"Against {kind} wire without the rule on the same layers it saves {saved:.1f} fF, "
                    f"{0.5 * saved * 1e-15 * SUPPLY_VOLTS ** 2 * rate * 1e3:.3f} mW at the clk_core rate (estimate; "
                    f"only layers on which some NDR net lies for 60% of its length)")
    report.line(f"{label} DONE tree")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Liberty:
    """Reads the cells that are asked for from the kit's NLDM files of one corner."""

    GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
    FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

    def __init__(self, folder, corner):
        self.folder = Path(folder)
        self.corner = corner
        self.texts = {}
        self.cells = {}
        self.templates = {}

    def text(self, group, flavour):
        key = (group, flavour)
        if key not in self.texts:
            pattern = f"asap7sc7p5t_{group}_{self.FLAVOURS[flavour]}_{self.corner}_nldm_2*.lib*"
            files = sorted(self.folder.glob(pattern))
            if not files:
                fail(f"no {group} {flavour} {self.corner} library in {self.folder}")
            text = open_text(files[-1]).read()
            for match in re.finditer(r"lu_table_template \((\w+)\) \{(.*?)\}", text, re.S):
                body = match.group(2)
                self.templates[match.group(1)] = {
                    "variables": re.findall(r"variable_\d : (\w+);", body),
                    "index_1": numbers(re.search(r'index_1 \("([^"]*)"\)', body)),
                    "index_2": numbers(re.search(r'index_2 \("([^"]*)"\)', body)),
                }
            self.texts[key] = text
        return self.texts[key]

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        match = CELL_FLAVOUR.match(name)
        if not match:
            fail(f"{name} is not a standard cell of the kit")
        body = None
        for group in self.GROUPS:
            text = self.text(group, match.group(2))
            start = text.find(f"cell ({name})")
            if start >= 0:
                body = block(text, text.index("{", start))
                break
        if body is None:
            fail(f"cell {name} is in no {self.corner} library")
        self.cells[name] = parse_cell(body, self.templates)
        return self.cells[name]


def numbers(match):
    if not match:
        return []
    return [float(value) for value in match.group(1).replace("\\", "").split(",") if value.strip()]


def block(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    fail("unbalanced braces in a library")


def parse_cell(body, templates):
    cell = {"leakage": None, "arcs": []}
    leakage = re.search(r"cell_leakage_power : ([-\d.eE+]+);", body)
    if leakage:
        cell["leakage"] = float(leakage.group(1))
    else:
        values = [float(value) for value in re.findall(r"leakage_power \(\) \{[^}]*?value : ([-\d.eE+]+);", body)]
        cell["leakage"] = sum(values) / len(values) if values else None
    for pin_match in re.finditer(r"\bpin \((\w+)\) \{", body):
        pin_body = block(body, pin_match.end() - 1)
        if not re.search(r"direction : output;", pin_body):
            continue
        for timing_match in re.finditer(r"\btiming \(\) \{", pin_body):
            timing = block(pin_body, timing_match.end() - 1)
            kind = re.search(r"timing_type : (\w+);", timing)
            if kind and kind.group(1) not in ("combinational", "rising_edge", "falling_edge",
                                                 "combinational_rise", "combinational_fall"):
                continue
            related = re.search(r'related_pin : "(\w+)";', timing)
            tables = []
            for table_match in re.finditer(r"\b(cell_rise|cell_fall) \((\w+)\) \{", timing):
                table = block(timing, table_match.end() - 1)
                template = templates.get(table_match.group(2), {})
                index_1 = numbers(re.search(r'index_1 \("([^"]*)"\)', table)) or template.get("index_1", [])
                index_2 = numbers(re.search(r'index_2 \("([^"]*)"\)', table)) or template.get("index_2", [])
                rows = [numbers(re.match(r"(.*)", row)) for row in
                        re.findall(r'"([^"]*)"', re.search(r"values \((.*?)\);", table, re.S).group(1))]
                variables = template.get("variables", ["input_net_transition", "total_output_net_capacitance"])
                tables.append((variables, index_1, index_2, rows))
            if related and tables:
                cell["arcs"].append((related.group(1), pin_match.group(1), tables))
    return cell


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    fraction = (value - axis[index]) / (axis[index + 1] - axis[index])
    return index, index + 1, fraction


def table_value(table, slew, load):
    variables, index_1, index_2, rows = table
    first, second = (slew, load) if variables and variables[0] == "input_net_transition" else (load, slew)
    if not index_2:
        low, high, fraction = interpolate(index_1, first)
        row = [values[0] for values in rows] if len(rows) > 1 else rows[0]
        return row[low] + (row[high] - row[low]) * fraction
    low_1, high_1, fraction_1 = interpolate(index_1, first)
    low_2, high_2, fraction_2 = interpolate(index_2, second)
    near = rows[low_1][low_2] + (rows[low_1][high_2] - rows[low_1][low_2]) * fraction_2
    far = rows[high_1][low_2] + (rows[high_1][high_2] - rows[high_1][low_2]) * fraction_2
    return near + (far - near) * fraction_1


def cell_delay(cell, slews, loads):
    worst = 0.0
    for related, output, tables in cell["arcs"]:
        if related not in slews or output not in loads:
            continue
        for table in tables:
            worst = max(worst, table_value(table, slews[related], loads[output]))
    return worst


# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

BANDS = [(-math.inf, 10.0, "< 10"), (10.0, 25.0, "10 to 25"), (25.0, 50.0, "25 to 50"),
         (50.0, 100.0, "50 to 100"), (100.0, math.inf, ">= 100")]


def band_of(slack):
    if slack is None:
        return "unconstrained"
    for low, high, name in BANDS:
        if low <= slack < high:
            return name
    fail(f"slack {slack} fits no band")


def pairs(text):
    result = {}
    for item in text.split(","):
        if item:
            name, value = item.split("=")
            result[name] = float(value)
    return result


def run_flavors(arguments, report):
    power = read_instance_power(arguments.instances)
    timing = []
    with open(need(arguments.cells)) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            timing.append(row)
    if len(timing) < 1000:
        fail(f"only {len(timing)} cells in {arguments.cells}")
    log = need(arguments.log).read_text(errors="replace")
    if "POWER_FLAVORS DONE" not in log:
        fail(f"the timing session did not finish, see {arguments.log}")

    ss = Liberty(arguments.liberty, "SS")
    tt = Liberty(arguments.liberty, "TT")

    # Power by flavour
    report.title("Cells and TT power by flavour")
    report.line(f"Standard cells of the power run ({arguments.instances}), physical cells and macros aside.")
    flavours = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        match = CELL_FLAVOUR.match(cell)
        if not match or PHYSICAL.match(cell):
            continue
        entry = flavours[match.group(2)]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value
    rows = []
    for flavour in ("SL", "L", "R"):
        count, internal, switching, leakage, total = flavours.get(flavour, [0, 0.0, 0.0, 0.0, 0.0])
        rows.append([flavour, count, internal * 1e3, switching * 1e3, leakage * 1e6, total * 1e3])
    all_cells = [sum(row[index] for row in rows) for index in range(1, 6)]
    rows.append(["all", *all_cells])
    report.table(["flavour", "cells", "internal mW", "switching mW", "leakage uW", "total mW"], rows)

    # Bands
    bands = defaultdict(lambda: {"cells": 0, "saved": 0.0, "delay": 0.0, "worst": 0.0, "internal": 0.0,
                                 "after": math.inf})
    skipped = Counter()
    for row in timing:
        master, slower = row["master"], row["slower"]
        match = CELL_FLAVOUR.match(master)
        if not match:
            fail(f"unexpected master {master} in {arguments.cells}")
        move = {"SL": "SL to L", "L": "L to R"}.get(match.group(2))
        if move is None:
            skipped["already R"] += 1
            continue
        if row["clock"] == "1":
            skipped[f"{move}, clock cells"] += 1
            continue
        if not slower:
            skipped[f"{move}, no slower cell"] += 1
            continue
        name = row["instance"]
        slack = None if row["slack_ps"] == "none" else float(row["slack_ps"])
        entry = power.get(name)
        if entry is None:
            fail(f"no power for {name}")
        fast_leak, slow_leak = tt.cell(master)["leakage"], tt.cell(slower)["leakage"]
        if not fast_leak or slow_leak is None:
            fail(f"no TT leakage for {master} or {slower}")
        saved = entry[3] * (1.0 - slow_leak / fast_leak)
        slews, loads = pairs(row["inputs"]), pairs(row["outputs"])
        before = cell_delay(ss.cell(master), slews, loads)
        after = cell_delay(ss.cell(slower), slews, loads)
        band = bands[(move, band_of(slack))]
        band["cells"] += 1
        band["saved"] += saved
        band["delay"] += after - before
        band["worst"] = max(band["worst"], after - before)
        band["internal"] += entry[1]
        if slack is not None:
            band["after"] = min(band["after"], slack - (after - before))

    report.title("Cells that could take the next slower flavour, by worst setup slack at SS")
    report.line("Slack is the worst over the cell's pins in func mode at SS with sign-off's SS SPEF.")
    report.line("Leakage saved is the cell's TT leakage in the power run times one less the ratio of the")
    report.line("two flavours' Liberty leakage at TT. The delay is the slower cell's worst arc at SS for")
    report.line("the cell's own input slews and load, less the present cell's. 'Slack after' is the least")
    report.line("slack less that cell's own increase, and a path through several swapped cells loses more.")
    rows = []
    names = [name for _, _, name in BANDS] + ["unconstrained"]
    for move in ("SL to L", "L to R"):
        totals = [0, 0.0]
        for name in names:
            entry = bands.get((move, name))
            if entry is None:
                rows.append([move, name, 0, 0.0, "", "", ""])
                continue
            mean = entry["delay"] / entry["cells"]
            after = "" if entry["after"] == math.inf else entry["after"]
            rows.append([move, name, entry["cells"], entry["saved"] * 1e6, mean, entry["worst"], after])
            totals[0] += entry["cells"]
            totals[1] += entry["saved"]
        rows.append([move, "all", totals[0], totals[1] * 1e6, "", "", ""])
    report.table(["move", "slack band ps", "cells", "leakage saved uW", "mean delay ps", "largest ps",
                  "slack after ps"], rows)
    report.line("")
    report.line("Left out: " + ", ".join(f"{count} {reason}" for reason, count in sorted(skipped.items())))

    report.title("Swap trial in the timer")
    report.line("The timer swapped the cells of each trial in turn, off the tree, and then put back every")
    report.line("swapped cell whose slack fell under the margin, round by round. Its lines were:")
    trials = [line for line in log.splitlines()
              if re.match(r"POWER_FLAVORS (swap|revert|setup WNS)", line)]
    if not trials:
        report.line("no swap trial was run")
        report.line(f"{label} DONE flavors")
        return
    for line in trials:
        report.line("    " + line.replace("POWER_FLAVORS ", ""))
    kept = Counter()
    kept_saving = defaultdict(float)
    with open(need(arguments.kept)) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            master, slower = row["master"], row["slower"]
            move = {"SL": "SL to L", "L": "L to R"}[CELL_FLAVOUR.match(master).group(2)]
            entry = power.get(row["instance"])
            if entry is None:
                fail(f"no power for {row['instance']}")
            kept[move] += 1
            kept_saving[move] += entry[3] * (1.0 - tt.cell(slower)["leakage"] / tt.cell(master)["leakage"])
    report.line("")
    report.line("Swaps that stay after the last round, with their TT leakage saving:")
    report.table(["move", "cells", "leakage saved uW"],
                 [[move, kept[move], kept_saving[move] * 1e6] for move in ("SL to L", "L to R")])
    report.line(f"{label} DONE flavors")


# ----------------------------------------------------------------------------
# Supply drop
# ----------------------------------------------------------------------------

class Drop:
    """Sign-off's static drop of one build, with the layout and currents beside it."""

    def __init__(self, layout_path, ir_folder, instances, sources, macro_power, lef):
        self.ir = Path(ir_folder)
        self.library = Library(lef)
        self.layout = Layout(layout_path)
        self.power = read_instance_power(instances)
        self.sources = read_sources(sources)
        self.macro_power = macro_power
        self.voltages = {rail: self.read_voltages(rail) for rail in ("VDD", "VSS")}
        for rail in ("VDD", "VSS"):
            log = need(self.ir / f"{rail}.log").read_text(errors="replace")
            match = re.search(r"Worstcase IR drop\s*:\s*([\d.eE+-]+) V", log)
            if not match:
                fail(f"no worst drop in {self.ir / f'{rail}.log'}")
            setattr(self, f"{rail.lower()}_worst", float(match.group(1)) * 1e3)

    def read_voltages(self, rail):
        points = []
        with open(need(self.ir / f"{rail}.voltage.csv")) as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if not header or header[-1].strip() != "Voltage":
                fail(f"unexpected header in {self.ir / f'{rail}.voltage.csv'}")
            for row in reader:
                if len(row) != 6:
                    fail(f"unreadable line in {self.ir / f'{rail}.voltage.csv'}: {','.join(row)[:60]}")
                volts = float(row[5])
                drop = (SUPPLY_VOLTS - volts if rail == "VDD" else volts) * 1e3
                points.append((strip(row[0]), float(row[3]), float(row[4]), drop))
        if not points:
            fail(f"no points in {rail}.voltage.csv")
        return points

    def current(self, instance):
        """Current in uA at 0.7 V from the TT power, with the macro power of the specification added."""
        entry = self.power.get(strip(instance))
        if entry is None:
            return 0.0
        watts = entry[4] + self.macro_power.get(entry[0], 0.0) * 1e-3
        return watts / SUPPLY_VOLTS * 1e6

    def master(self, instance):
        entry = self.power.get(strip(instance))
        return entry[0] if entry else self.layout.components.get(instance, ("?",))[0]

    def physical(self, instance):
        return bool(PHYSICAL.match(self.master(instance))) or instance.startswith("PHY_EDGE")

    def nearest_source(self, rail, x, y):
        return min(math.hypot(x - sx, y - sy) for sx, sy in self.sources[rail])

    def bumps(self, rail):
        """Bump centres, taken as the middle point of each run of feed points on one strap."""
        columns = defaultdict(list)
        for x, y in self.sources[rail]:
            columns[x].append(y)
        centres = []
        for x, ys in columns.items():
            ys.sort()
            run = [ys[0]]
            for value in ys[1:]:
                if value - run[-1] > 2.5:
                    centres.append((x, (run[0] + run[-1]) / 2))
                    run = []
                run.append(value)
            centres.append((x, (run[0] + run[-1]) / 2))
        return centres

    def worst(self, rail, count):
        ranked = sorted((point for point in self.voltages[rail] if not self.physical(point[0])),
                        key=lambda point: -point[3])
        return ranked[:count]

    def terminal(self, rail, instance):
        for point in self.voltages[rail]:
            if point[0] == strip(instance):
                return point
        fail(f"{instance} has no {rail} terminal in the voltage file")

    def rail_line(self, rail, x_low, x_high, y):
        return sorted((point for point in self.voltages[rail]
                       if abs(point[2] - y) < 1e-4 and x_low <= point[1] <= x_high), key=lambda point: point[1])

    def neighbours(self, x, y, radius):
        found = []
        for instance, (master, cx, cy, orient) in self.layout.components.items():
            if cx is None or PHYSICAL.match(master):
                continue
            size = self.library.sizes.get(master, (0.0, 0.0))
            px, py = cx + size[0] / 2, cy + size[1] / 2
            if size[0] > 5.0:
                px = min(max(x, cx), cx + size[0])
                py = min(max(y, cy), cy + size[1])
            distance = math.hypot(px - x, py - y)
            if distance <= radius:
                found.append((strip(instance), master, distance, self.current(instance), cx, cy))
        return found


def run_drop(arguments, report):
    macro_power = read_macro_power(arguments.limits)
    build = Drop(arguments.layout, arguments.ir, arguments.instances, arguments.sources, macro_power,
                 arguments.lef)
    report.line(f"layout {arguments.layout}")
    report.line(f"drop files {arguments.ir}, power {arguments.instances}, feed points {arguments.sources}")
    report.line(f"worst drop in the logs: VDD {build.vdd_worst:.2f} mV, VSS {build.vss_worst:.2f} mV")

    for rail in ("VDD", "VSS"):
        report.title(f"{rail}: ten worst points")
        report.line("Points are instance terminals of sign-off's voltage file, with fillers, taps, decaps and")
        report.line("row-end cells left out. The current is the cell's TT power at 0.7 V, and the feed")
        report.line("distance is to the nearest feed point of the rail.")
        rows = []
        for instance, x, y, drop in build.worst(rail, 10):
            master = re.sub(r"_ASAP7_75t_", "_", build.master(instance))
            rows.append([instance[:56], master, f"{x:.3f}", f"{y:.3f}", drop, 100.0 * drop / 1e3 / SUPPLY_VOLTS,
                         build.current(instance), build.nearest_source(rail, x, y)])
        report.table(["instance", "master", "x um", "y um", "drop mV", "drop %", "current uA", "feed um"], rows)

    # The hotspot defaults to the worst VDD point, because cell names change
    # from one layout to the next.
    hotspot = arguments.hotspot or build.worst("VDD", 1)[0][0]
    if hotspot not in build.layout.components:
        fail(f"hotspot {hotspot} is not in {arguments.layout}")
    analyse_point(build, hotspot, report, arguments.radius)

    report.line("")
    report.line("Macro clock buffers that share one rail line within 2 um:")
    buffers = clock_buffers(build)
    shared = shared_rails(build, buffers)
    rows = [[rail, y, first, buffers[first][3], second, buffers[second][3], drop, via]
            for rail, first, second, y, drop, via in shared]
    report.table(["rail", "line y um", "buffer", "drives", "buffer", "drives", "drop mV", "to via um"],
                 rows or [["none", "", "", "", "", "", "", ""]])

    if arguments.compare_layout:
        other = Drop(arguments.compare_layout, arguments.compare_ir, arguments.compare_instances,
                     arguments.compare_sources or arguments.sources, macro_power, arguments.lef)
        compare(build, other, hotspot, report, arguments)
    report.line(f"{label} DONE drop")


def strap_report(build, x, y, span, report):
    report.line(f"Supply shapes within {span:.0f} um of ({x:.3f}, {y:.3f}); a vertical strap is given by its x,")
    report.line("a horizontal one by its y, and a strap must cross the point's row or column.")
    rows = []
    for rail in ("VDD", "VSS"):
        for layer in ("M5", "M6", "M7", "M8", "M9"):
            found = []
            for net, shape_layer, width, shape, x0, y0, x1, y1 in build.layout.stripes:
                if net != rail or shape_layer != layer:
                    continue
                if abs(x0 - x1) < 1e-6 and min(y0, y1) <= y <= max(y0, y1) and abs(x0 - x) <= span:
                    found.append(f"x {x0:.3f}")
                elif abs(y0 - y1) < 1e-6 and min(x0, x1) <= x <= max(x0, x1) and abs(y0 - y) <= span:
                    found.append(f"y {y0:.3f}")
            rows.append([rail, layer, len(found), " ".join(sorted(set(found), key=lambda text: float(text[2:])))])
    report.table(["rail", "layer", "straps", "positions um"], rows)


def analyse_point(build, instance, report, radius):
    master, cx, cy, orient = build.layout.components[instance]
    report.title(f"Hotspot at {strip(instance)} ({re.sub(r'_ASAP7_75t_', '_', master)}) in {build.layout.path}")
    vss = build.terminal("VSS", instance)
    vdd = build.terminal("VDD", instance)
    x = vss[1]
    report.line(f"VSS terminal ({vss[1]:.3f}, {vss[2]:.3f}) drop {vss[3]:.2f} mV; "
                f"VDD terminal ({vdd[1]:.3f}, {vdd[2]:.3f}) drop {vdd[3]:.2f} mV; ratio {vss[3] / vdd[3]:.2f}")

    # What it drives
    for net in build.layout.nets.values():
        if (instance, "Y") in net.connections:
            loads = [f"{strip(other)}/{pin}" for other, pin in net.connections if other != instance]
            report.line(f"drives {net.name}: {', '.join(loads)}, {net.length():.1f} um of wire")

    # Feed points
    report.line("")
    report.line("Nearest bumps of each rail (centre of the feed points under one bump):")
    rows = []
    for rail in ("VDD", "VSS"):
        ranked = sorted(build.bumps(rail), key=lambda point: math.hypot(point[0] - x, point[1] - vss[2]))
        for bx, by in ranked[:2]:
            rows.append([rail, bx, by, math.hypot(bx - x, by - vss[2]), build.nearest_source(rail, x, vss[2])])
    report.table(["rail", "bump x um", "bump y um", "distance um", "nearest feed point um"], rows)

    # Straps and rail runs
    report.line("")
    strap_report(build, x, vss[2], 12.0, report)
    if is_macro(build, master):
        macro_feed(build, instance, report)
    else:
        rail_runs(build, instance, vss, vdd, report)

    # Neighbours
    report.line("")
    report.line(f"Cells within {radius:.0f} um of the point, by current:")
    found = build.neighbours(x, vss[2], radius)
    sums = []
    for limit in (2.0, 5.0, 10.0, radius):
        cells = [entry for entry in found if entry[2] <= limit and not is_macro(build, entry[1])]
        macros = [entry for entry in found if entry[2] <= limit and is_macro(build, entry[1])]
        sums.append([limit, len(cells), sum(entry[3] for entry in cells), len(macros),
                     sum(entry[3] for entry in macros)])
    report.table(["radius um", "cells", "cell uA", "macros", "macro uA"], sums)
    rows = [[name[:56], re.sub(r"_ASAP7_75t_", "_", cell), distance, current]
            for name, cell, distance, current, _, _ in sorted(found, key=lambda entry: -entry[3])[:8]]
    report.table(["instance", "master", "distance um", "current uA"], rows)

    # Macro supply pins
    macros = [(name, entry) for name, entry in build.layout.components.items()
              if build.library.sizes.get(entry[0], (0, 0))[0] > 5.0 and entry[1] is not None]
    report.line("")
    report.line("Macro supply pins (M4, from the LEF) nearest the point:")
    rows = []
    for name, (macro, mx, my, morient) in macros:
        size = build.library.sizes[macro]
        for pin, layer, box in build.library.supply_pins.get(macro, []):
            px0, py0, px1, py1 = place_box(box, (mx, my), morient, size)
            dx = max(px0 - x, 0.0, x - px1)
            dy = max(py0 - vss[2], 0.0, vss[2] - py1)
            rows.append([strip(name), pin, layer, px0, py0, px1, py1, math.hypot(dx, dy)])
    rows.sort(key=lambda row: row[-1])
    report.table(["macro", "pin", "layer", "x0", "y0", "x1", "y1", "distance um"], rows[:4])


def rail_runs(build, instance, vss, vdd, report):
    master, cx, cy, orient = build.layout.components[instance]
    x = vss[1]
    row_start = min((row_x for row_x, row_y, _, count, step in build.layout.rows
                     if abs(row_y - cy) < 0.01 and row_x <= cx <= row_x + count * step), default=None)
    report.line("")
    report.line(f"row start at x {row_start:.3f} um" if row_start is not None else "row start not found")

    report.line("")
    report.line("Rail runs from the point to the first via stack down from M5 on each of its rail lines.")
    report.line("Rail current is the sum of the currents of the cells on that line west of the via,")
    report.line("and the background is the drop at the terminal nearest the via.")
    rows = []
    runs = {}
    for rail, point in (("VSS", vss), ("VDD", vdd)):
        # The VSS line is shared by the rows on either side, so both of their VDD lines count.
        lines = [point[2]]
        if rail == "VDD":
            lines = sorted({round(vdd[2], 4), round(2 * vss[2] - vdd[2], 4)})
        for line_y in lines:
            vias = sorted(vx for net, name, vx, vy in build.layout.vias
                          if net == rail and abs(vy - line_y) < 0.02 and name.startswith("VIA23")
                          and abs(vx - x) <= 15.0)
            east = [vx for vx in vias if vx >= x]
            west = [vx for vx in vias if vx < x]
            first = east[0] if east else None
            terminals = build.rail_line(rail, (row_start or x) - 0.1, first if first else x + 15, line_y)
            seen = set()
            current = 0.0
            for name, px, py, drop in terminals:
                if name not in seen and not build.physical(name):
                    seen.add(name)
                    current += build.current(name)
            at_point = max((p[3] for p in terminals if abs(p[1] - x) < 0.3), default=point[3])
            background = min((p for p in build.rail_line(rail, (first or x) - 1.0, (first or x) + 1.0, line_y)),
                             key=lambda p: abs(p[1] - (first or x)), default=None)
            background_drop = background[3] if background else float("nan")
            local = at_point - background_drop
            runs[(rail, line_y)] = (first, current, at_point, background_drop, local)
            rows.append([rail, line_y, f"{west[-1]:.3f}" if west else "none", f"{first:.3f}" if first else "none",
                         (first - x) if first else float("nan"), len(seen), current, at_point, background_drop, local,
                         local / current * 1e3 if current else float("nan")])
    report.table(["rail", "line y um", "via west x", "via east x", "run um", "cells", "rail uA", "drop mV",
                  "background mV", "local mV", "ohm"], rows)

    # Currents through the nearest straps
    report.line("")
    report.line("Current through the via stacks and straps next to the point (sign-off's current files):")
    rows = []
    for (rail, line_y), (first, current, at_point, background_drop, local) in runs.items():
        if first is None:
            continue
        total_via, strap_current = stack_currents(build.ir / f"{rail}.current.csv", first, line_y)
        rows.append([rail, line_y, first, total_via, strap_current])
    report.table(["rail", "line y um", "via x um", "rail into via uA", "M5 strap by it uA"], rows)



def macro_feed(build, instance, report):
    """A macro's current enters the grid through its M4 supply pins and the M5 straps across it."""
    master, mx, my, orient = build.layout.components[instance]
    width, height = build.library.sizes[master]
    report.line("")
    report.line(f"The point is a macro drawing {build.current(instance):,.0f} uA at 0.7 V (TT power and the")
    report.line("specification's macro power). M5 straps across it, which join its M4 supply pins:")
    rows = []
    for rail in ("VDD", "VSS"):
        straps = sorted({x0 for net, layer, strap_width, shape, x0, y0, x1, y1 in build.layout.stripes
                         if net == rail and layer == "M5" and abs(x0 - x1) < 1e-6 and mx <= x0 <= mx + width
                         and min(y0, y1) <= my + height and max(y0, y1) >= my})
        pins = [box for pin, layer, box in build.library.supply_pins.get(master, []) if pin == rail]
        rows.append([rail, len(straps), len(pins), " ".join(f"{value:.3f}" for value in straps)])
    report.table(["rail", "M5 straps", "M4 pin shapes", "strap x um"], rows)

def is_macro(build, master):
    return build.library.sizes.get(master, (0.0, 0.0))[0] > 5.0


def stack_currents(path, via_x, line_y):
    into_via = 0.0
    strap = 0.0
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.split(",")
            if len(fields) != 7:
                continue
            x0, y0, x1, y1 = float(fields[1]), float(fields[2]), float(fields[4]), float(fields[5])
            if abs(x0 - via_x) > 0.05 and abs(x1 - via_x) > 0.05:
                continue
            amps = abs(float(fields[6])) * 1e6
            if fields[0] == "M2" and fields[3] == "M3" and abs(y0 - line_y) < 0.01:
                into_via += amps
            if fields[0] == "M5" and fields[3] == "M5" and min(y0, y1) <= line_y <= max(y0, y1) + 0.6:
                strap = max(strap, amps)
    return into_via, strap


def clock_buffers(build):
    targets = {}
    for net in build.layout.nets.values():
        for instance, pin in net.connections:
            if pin == "Y" and instance.startswith("macro_clock_buffer_"):
                targets[instance] = ",".join(strip(other) for other, _ in net.connections if other != instance)
    rows = {}
    for name, (master, x, y, orient) in build.layout.components.items():
        if name.startswith("macro_clock_buffer_"):
            rows[name] = (x, y, orient, targets.get(name, ""), build.current(name))
    return rows


def shared_rails(build, buffers):
    """Pairs of macro clock buffers whose terminals lie on one rail line within 2 um, with the
    larger drop of the two and the distance to the nearest via stack on that line."""
    terminals = defaultdict(list)
    wanted = {strip(name) for name in buffers}
    for rail in ("VDD", "VSS"):
        for name, x, y, drop in build.voltages[rail]:
            if name in wanted:
                terminals[rail].append((name, x, y, drop))
    shared = []
    for rail, points in terminals.items():
        for index, (name, x, y, drop) in enumerate(points):
            for other, ox, oy, other_drop in points[index + 1:]:
                if abs(oy - y) < 1e-4 and abs(ox - x) < 2.0:
                    vias = [abs(vx - x) for net, via, vx, vy in build.layout.vias
                            if net == rail and abs(vy - y) < 0.02 and via.startswith("VIA23")]
                    shared.append((rail, name, other, y, max(drop, other_drop), min(vias, default=float("nan"))))
    return shared


def compare(build, other, hotspot, report, arguments):
    report.title("Comparison of the two layouts")
    report.line(f"study   {build.layout.path} (worst VDD {build.vdd_worst:.2f} mV, VSS {build.vss_worst:.2f} mV)")
    report.line(f"compare {other.layout.path} (worst VDD {other.vdd_worst:.2f} mV, VSS {other.vss_worst:.2f} mV)")

    report.line("")
    report.line("Macro clock buffers of both layouts:")
    mine, theirs = clock_buffers(build), clock_buffers(other)
    rows = []
    for name in sorted(set(mine) | set(theirs), key=lambda text: int(text.rsplit("_", 1)[1])):
        a = mine.get(name)
        b = theirs.get(name)
        rows.append([name, f"{a[0]:.3f},{a[1]:.3f}" if a else "none", a[3][:34] if a else "",
                     f"{b[0]:.3f},{b[1]:.3f}" if b else "none", b[3][:34] if b else ""])
    report.table(["buffer", "study x,y", "study drives", "compare x,y", "compare drives"], rows)
    for title, drop, buffers in (("study", build, mine), ("compare", other, theirs)):
        pairs_found = shared_rails(drop, buffers)
        text = "; ".join(f"{rail} y {y:.3f}: {a} and {b}, {drop:.2f} mV, via {via:.2f} um away"
                         for rail, a, b, y, drop, via in pairs_found) or "none"
        report.line(f"{title}: buffers sharing one rail line within 2 um: {text}")

    master, cx, cy, orient = build.layout.components[hotspot]
    point = build.terminal("VSS", hotspot)
    report.line("")
    report.line(f"Cells within {arguments.radius:.0f} um of the study's hotspot ({point[1]:.3f}, {point[2]:.3f}) "
                f"in both layouts, macros aside, with the drop at the terminal nearest the point:")
    rows = []
    for title, drop in (("study", build), ("compare", other)):
        found = [entry for entry in drop.neighbours(point[1], point[2], arguments.radius)
                 if not is_macro(drop, entry[1])]
        near = [entry for entry in found if entry[2] <= 5.0]
        top = sorted(found, key=lambda entry: -entry[3])[:3]
        vss_here = min(drop.voltages["VSS"], key=lambda p: math.hypot(p[1] - point[1], p[2] - point[2]))
        vdd_here = min(drop.voltages["VDD"], key=lambda p: math.hypot(p[1] - point[1], p[2] - point[2]))
        rows.append([title, len(found), sum(entry[3] for entry in found), len(near), sum(entry[3] for entry in near),
                     vdd_here[3], vss_here[3], ", ".join(f"{entry[0][:24]} {entry[3]:.0f}" for entry in top)])
    report.table(["layout", "cells", "uA", "cells <= 5 um", "uA <= 5 um", "VDD mV", "VSS mV",
                  "largest currents (uA)"], rows)

    if hotspot in other.layout.components:
        analyse_point(other, hotspot, report, arguments.radius)

    worst = other.worst("VSS", 1)[0]
    report.line("")
    report.line(f"Worst VSS point of the compared layout: {worst[0]} ({worst[1]:.3f}, {worst[2]:.3f}) {worst[3]:.2f} mV")
    analyse_point(other, [name for name in other.layout.components if strip(name) == worst[0]][0], report,
                  arguments.radius)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    global label
    parser = argparse.ArgumentParser(description="clock tree, flavour and drop tables of a routed layout")
    parser.add_argument("step", choices=sorted(LABELS))
    parser.add_argument("--def", dest="layout", help="routed DEF")
    parser.add_argument("--lef", nargs="+", default=[], help="technology, cell and macro LEF files")
    parser.add_argument("--instances", help="per-instance power at TT (instances.tsv)")
    parser.add_argument("--parasitics", help="SPEF of the layout")
    parser.add_argument("--activity", help="activity of the power run (activity.tcl)")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_ring"])
    parser.add_argument("--cells", help="cell table of the timing session")
    parser.add_argument("--log", help="log of the timing session")
    parser.add_argument("--kept", help="swaps that the timing session kept")
    parser.add_argument("--liberty", help="folder of the kit's NLDM libraries")
    parser.add_argument("--ir", help="folder of the drop files")
    parser.add_argument("--sources", help="feed points (power_sources.toml)")
    parser.add_argument("--limits", help="locked limits with the macro power")
    parser.add_argument("--hotspot", default="")
    parser.add_argument("--radius", type=float, default=20.0)
    parser.add_argument("--compare-def", dest="compare_layout")
    parser.add_argument("--compare-ir")
    parser.add_argument("--compare-instances")
    parser.add_argument("--compare-sources")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    label = LABELS[arguments.step]

    report = Report(arguments.output)
    if arguments.step == "tree":
        run_tree(arguments, report)
    elif arguments.step == "flavors":
        run_flavors(arguments, report)
    else:
        run_drop(arguments, report)
    report.write()


if __name__ == "__main__":
    main()
