# ============================================================================
# power_study.py
# Power by class, unit and clock gate
# ============================================================================

import argparse
import collections
import json
import os
import re
import statistics
import sys
import tomllib

TOLERANCE_PCT = 2.0
LOW_SHARE = 0.25

UNITS = [
    "lanes L5", "lanes L1", "broadcast and wipe", "readers", "grids",
    "combiner", "CFAR", "peaks", "ring and CDC", "capture",
    "scan and test", "clock tree",
    "macros fakeram7_256x256", "macros fakeram_256x64",
    "macros fakeram7_128x64", "macros fakeram7_256x32",
    "other",
]

# Units by instance name, first match wins. The second field names the
# part of 'other' that a rule feeds.
NAME_RULES = [
    (r"^spare_", "other", "spare cells"),
    (r"^(clkbuf|clkinv|clkload|macro_clock_buffer)", "clock tree", None),
    (r"^scan_out_", "scan and test", None),
    (r"^stall_trunk_", "other", "sequencer and stall trunk"),
    (r"^u_seq\.", "other", "sequencer and stall trunk"),
    (r"^u_code_l[15]\.", "other", "code generators"),
    (r"^(rst_ring|u_rst_ring_sync\.)", "ring and CDC", None),
    (r"^(rst_|u_rst_core_sync\.)", "other", "core resets"),
    (r"^u_lanes_l[15]\.g_group\[\d+\]\.(valid|shift|value_)", "broadcast and wipe", None),
    (r"^u_lanes_l5\.", "lanes L5", None),
    (r"^u_lanes_l1\.", "lanes L1", None),
    (r"^u_wipe_l[15]\.", "broadcast and wipe", None),
    (r"^(u_reader_l[15]|u_snap_l[15])\.", "readers", None),
    (r"^u_grid_l[15]\.", "grids", None),
    (r"^u_combine\.", "combiner", None),
    (r"^u_cfar\.", "CFAR", None),
    (r"^u_peaks\.", "peaks", None),
    (r"^(u_ring|u_cdc)\.", "ring and CDC", None),
    (r"^u_capture\.", "capture", None),
]
NAME_PATTERNS = [(re.compile(pattern), unit, part) for pattern, unit, part in NAME_RULES]

# Cells named by number or by the step that added them carry no RTL path.
# They take the unit of the logic they feed.
TOOL_NAME = re.compile(r"^(_\d+_(_\d+)?|hold\d+|rebuffer\d+|load_slew\d+|remap\d+|max_cap\d+|split\d+|wire\d+|input\d+|output\d+|place\d+|clone\d+|gate\d+)$")

PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

PORT_UNITS = [
    (re.compile(r"^scan_"), "scan and test"),
    (re.compile(r"^ring_"), "ring and CDC"),
    (re.compile(r"^res_"), "peaks"),
]

SCAN_PINS = {"SI", "SE"}


def fail(message):
    print(f"POWER_STUDY FAIL {message}")
    sys.exit(1)


def milliwatts(value):
    return value * 1e3


# ----------------------------------------------------------------------------
# Tables of the OpenROAD run
# ----------------------------------------------------------------------------

def read_manifest(folder):
    path = os.path.join(folder, "manifest.tsv")
    if not os.path.isfile(path):
        fail(f"no {path}: the OpenROAD run did not finish")
    inputs = []
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"unread manifest line: {line.strip()}")
            name, size, mtime = fields
            if not os.path.isfile(name):
                fail(f"input {name} is gone since the OpenROAD run")
            if os.path.getsize(name) != int(size) or int(os.path.getmtime(name)) != int(mtime):
                fail(f"input {name} changed since the OpenROAD run")
            inputs.append(name)
    if not inputs:
        fail(f"{path} lists no input")
    return inputs


def read_tsv(path, columns):
    if not os.path.isfile(path):
        fail(f"missing table {path}")
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path} has columns {header}, expected {columns}")
        ended = False
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "END":
                if len(fields) != 2 or int(fields[1]) != len(rows):
                    fail(f"{path} ends with {line.strip()} after {len(rows)} rows")
                ended = True
                break
            if len(fields) != len(columns):
                fail(f"unread line in {path}: {line.strip()[:120]}")
            rows.append(fields)
    if not ended:
        fail(f"{path} has no END line, so it is truncated")
    return rows


def read_power(path):
    if not os.path.isfile(path):
        fail(f"missing power table {path}")
    with open(path) as file:
        text = file.read().replace("\\", "")
    try:
        entries = json.loads(text)
    except json.JSONDecodeError as error:
        fail(f"{path} is not read: {error}")
    power = {}
    for entry in entries:
        power[entry["name"]] = (entry["internal"], entry["switching"], entry["leakage"])
    return power


def read_design(path):
    if not os.path.isfile(path):
        fail(f"missing design power {path}")
    with open(path) as file:
        try:
            design = json.loads(file.read())
        except json.JSONDecodeError as error:
            fail(f"{path} is not read: {error}")
    if "Total" not in design:
        fail(f"{path} has no Total")
    return design


class Study:
    def __init__(self, folder):
        self.inputs = read_manifest(folder)

        self.cell = {}
        self.kind = {}
        for name, cell, kind in read_tsv(os.path.join(folder, "cells.tsv"), ["instance", "cell", "kind"]):
            self.cell[name] = cell
            self.kind[name] = kind

        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, pin, direction, net, toggles, duty in read_tsv(
                os.path.join(folder, "pins.tsv"),
                ["instance", "pin", "direction", "net", "toggles_per_s", "duty"]):
            self.pins[name][pin] = (direction, net, float(toggles), float(duty))
            if net == "-":
                continue
            if name == "<port>":
                if direction == "input":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            elif direction == "output":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

        self.design = read_design(os.path.join(folder, "design.json"))
        self.power = read_power(os.path.join(folder, "instances.json"))
        missing = [name for name in self.cell if name not in self.power]
        if missing:
            fail(f"instances.json lacks {len(missing)} instances, e.g. {missing[0]}")
        self.clock_stopped = read_power(os.path.join(folder, "clock_stopped.json"))
        self.outputs_stopped = read_power(os.path.join(folder, "outputs_stopped.json"))
        for name, kind in self.kind.items():
            if kind == "register" and (name not in self.clock_stopped or name not in self.outputs_stopped):
                fail(f"register {name} is missing from the stopped-clock runs")
            if kind == "macro" and name not in self.clock_stopped:
                fail(f"macro {name} is missing from the stopped-clock run")

        self.check_parasitics(os.path.join(folder, "unannotated_drivers.txt"))
        self.check_sum_of_instances()

    # Drivers without parasitics must be open outputs.
    def check_parasitics(self, path):
        if not os.path.isfile(path):
            fail(f"missing {path}")
        with open(path) as file:
            lines = [line.strip() for line in file if line.strip()]
        if len(lines) < 2 or not re.match(r"^Found \d+ unannotated drivers\.$", lines[0]) \
                or not re.match(r"^Found \d+ partially unannotated drivers\.$", lines[-1]):
            fail(f"{path} is not read")
        count = int(lines[0].split()[1])
        if int(lines[-1].split()[1]) != 0:
            fail(f"{path}: {lines[-1]}")
        drivers = lines[1:-1]
        if len(drivers) != count:
            fail(f"{path} lists {len(drivers)} drivers, its header says {count}")
        for driver in drivers:
            name, _, pin = driver.replace("\\", "").rpartition("/")
            entry = self.pins.get(name, {}).get(pin)
            if entry and self.loads.get(entry[1]):
                fail(f"driver {driver} has loads but no parasitics")
        self.open_outputs = count

    def check_sum_of_instances(self):
        total = sum(sum(values) for values in self.power.values())
        reported = self.design["Total"]["total"]
        if abs(total - reported) > 1e-4 * abs(reported):
            fail(f"instances add up to {milliwatts(total):.4f} mW, report_power gives {milliwatts(reported):.4f} mW")


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

class ClockNetwork:
    def __init__(self, study):
        self.tree = {}          # tree cell -> (gate above or None, root)
        self.gates = {}         # gate -> root
        self.sink_gate = {}     # register or macro -> gate above or None
        self.sink_leaf = {}     # register or macro -> cell driving its clock pin
        self.misuse = []

        roots = set()
        for name, kind in study.kind.items():
            if kind != "register":
                continue
            entry = study.pins[name].get("CLK")
            if entry is None:
                fail(f"register {name} has no CLK pin")
            net = entry[1]
            for _ in range(64):
                owner, pin = study.driver.get(net, (None, None))
                if owner is None:
                    fail(f"clock net {net} of {name} has no driver")
                if owner == "<port>":
                    roots.add(pin)
                    break
                kind_above = study.kind[owner]
                input_pin = "CLK" if kind_above == "clock_gate" else "A"
                if kind_above not in ("buffer", "inverter", "clock_gate") or input_pin not in study.pins[owner]:
                    fail(f"clock of {name} passes {owner} ({study.cell[owner]}), which is no buffer, inverter or clock gate")
                net = study.pins[owner][input_pin][1]
            else:
                fail(f"clock of {name} is deeper than 64 cells")
        self.roots = sorted(roots)

        for root in self.roots:
            net = study.pins["<port>"][root][1]
            self.walk(study, net, None, root)

    def walk(self, study, root_net, root_gate, root):
        stack = [(root_net, root_gate)]
        while stack:
            net, gate = stack.pop()
            for owner, pin in study.loads.get(net, []):
                if owner == "<port>":
                    self.misuse.append(f"{net} reaches port {pin}")
                    continue
                kind = study.kind[owner]
                if kind in ("buffer", "inverter"):
                    self.tree[owner] = (gate, root)
                    for out_pin, (direction, out_net, _, _) in study.pins[owner].items():
                        if direction == "output":
                            stack.append((out_net, gate))
                elif kind == "clock_gate" and pin == "CLK":
                    self.gates[owner] = root
                    self.tree[owner] = (gate, root)
                    stack.append((study.pins[owner]["GCLK"][1], owner))
                elif (kind == "register" and pin == "CLK") or (kind == "macro" and pin == "clk"):
                    self.sink_gate[owner] = gate
                    self.sink_leaf[owner] = study.driver[net][0]
                else:
                    self.misuse.append(f"{net} reaches {owner}/{pin}")


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def unit_by_name(name, cell, kind):
    if kind == "macro":
        return f"macros {cell}", None
    if PHYSICAL_CELL.match(cell):
        return "other", "fill, decap and tap cells"
    for pattern, unit, part in NAME_PATTERNS:
        if pattern.search(name):
            return unit, part
    return None, None


def wrapper_unit(name):
    for pattern, unit, part in NAME_PATTERNS:
        if pattern.search(name):
            return unit, part
    return "other", "unattributed"


def assign_units(study, clocks):
    unit = {}
    part = {}
    for name in study.cell:
        if name in clocks.tree and study.kind[name] != "clock_gate":
            unit[name], part[name] = "clock tree", None
            continue
        found, found_part = unit_by_name(name, study.cell[name], study.kind[name])
        if found:
            unit[name], part[name] = found, found_part
        elif not TOOL_NAME.match(name):
            unit[name], part[name] = "other", "unattributed"

    # Labels at the inputs of named cells and at the output ports.
    def sink_label(owner, pin):
        if owner == "<port>":
            for pattern, port_unit in PORT_UNITS:
                if pattern.search(pin):
                    return (port_unit, None)
            return ("other", "unattributed")
        if owner not in unit:
            return None
        kind = study.kind[owner]
        if kind in ("register", "clock_gate") and pin in SCAN_PINS:
            return ("scan and test", None)
        if kind == "macro":
            return wrapper_unit(owner)
        return (unit[owner], part[owner])

    # Backward from the labelled inputs, level by level: a tool cell takes
    # the most common label among its loads at the nearest level.
    frontier = collections.defaultdict(collections.Counter)
    for net, loads in study.loads.items():
        owner, _ = study.driver.get(net, (None, None))
        if owner is None or owner == "<port>" or owner in unit:
            continue
        for load_owner, load_pin in loads:
            label = sink_label(load_owner, load_pin)
            if label:
                frontier[owner][label] += 1
    while frontier:
        following = collections.defaultdict(collections.Counter)
        for owner, votes in frontier.items():
            label = max(sorted(votes), key=lambda key: votes[key])
            unit[owner], part[owner] = label
        for owner in frontier:
            for pin, (direction, net, _, _) in study.pins[owner].items():
                if direction != "input":
                    continue
                source, _ = study.driver.get(net, (None, None))
                if source is None or source == "<port>" or source in unit:
                    continue
                following[source][(unit[owner], part[owner])] += 1
        frontier = following

    # Cells that feed no labelled input take the label of their drivers.
    changed = True
    while changed:
        changed = False
        for name in study.cell:
            if name in unit:
                continue
            votes = collections.Counter()
            for pin, (direction, net, _, _) in study.pins[name].items():
                if direction == "input":
                    source, _ = study.driver.get(net, (None, None))
                    if source in unit:
                        votes[(unit[source], part[source])] += 1
            if votes:
                unit[name], part[name] = max(sorted(votes), key=lambda key: votes[key])
                changed = True
    for name in study.cell:
        if name not in unit:
            unit[name], part[name] = "other", "unattributed"
    return unit, part


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

CLASSES = ["macros", "registers", "clock network", "combinational"]


def class_of(study, clocks, name):
    kind = study.kind[name]
    if kind == "macro":
        return "macros"
    if kind == "register":
        return "registers"
    if name in clocks.tree:
        return "clock network"
    return "combinational"


def macro_fixed_power(study, limits_path):
    if not os.path.isfile(limits_path):
        fail(f"missing limits file {limits_path}")
    with open(limits_path, "rb") as file:
        limits = tomllib.load(file)
    table = limits.get("power", {}).get("macro_mw")
    if not table:
        fail(f"{limits_path} has no [power] macro_mw")
    fixed = {}
    for name, kind in study.kind.items():
        if kind == "macro":
            cell = study.cell[name]
            if cell not in table:
                fail(f"{limits_path} gives no macro_mw for {cell}")
            fixed[name] = table[cell] * 1e-3
    return fixed


def signoff_power(build, top):
    path = os.path.join(build, "signoff", top, "report.json")
    if not os.path.isfile(path):
        fail(f"missing sign-off report {path}")
    with open(path) as file:
        report = json.load(file)
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)):
        fail(f"{path} has no power_mw")
    return value


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []

    def __call__(self, text=""):
        self.lines.append(text)

    def title(self, text):
        self("")
        self(text)
        self("-" * len(text))

    def write(self, path):
        with open(path, "w") as file:
            file.write("\n".join(self.lines) + "\n")
        print("\n".join(self.lines))


def report_classes(study, clocks, unit, part, fixed, reference, out):
    sums = {name: [0.0, 0.0, 0.0] for name in CLASSES}
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    leakage = collections.defaultdict(float)
    counts = collections.Counter()
    for name, values in study.power.items():
        group = class_of(study, clocks, name)
        for index in range(3):
            sums[group][index] += values[index]
        table[unit[name]][group] += sum(values)
        leakage[unit[name]] += values[2]
        if sum(values) > 0 or study.kind[name] in ("register", "macro", "clock_gate"):
            counts[group] += 1
    fixed_total = sum(fixed.values())
    for name, value in fixed.items():
        table[unit[name]]["macros"] += value

    total = sum(sum(values) for values in sums.values()) + fixed_total
    out.title("Power by class at TT on the workload (mW)")
    out(f"{'class':<34}{'cells':>7}{'internal':>11}{'switching':>11}{'leakage':>10}{'total':>10}{'share':>8}")
    for group in CLASSES:
        internal, switching, leak = sums[group]
        out(f"{group:<34}{counts[group]:>7}{milliwatts(internal):>11.3f}{milliwatts(switching):>11.3f}"
            f"{milliwatts(leak):>10.3f}{milliwatts(internal + switching + leak):>10.3f}"
            f"{100 * (internal + switching + leak) / total:>7.1f}%")
    out(f"{'macros, fixed power of the limits':<34}{len(fixed):>7}{'':>11}{'':>11}{'':>10}"
        f"{milliwatts(fixed_total):>10.3f}{100 * fixed_total / total:>7.1f}%")
    out(f"{'total':<34}{'':>7}{milliwatts(sum(v[0] for v in sums.values())):>11.3f}"
        f"{milliwatts(sum(v[1] for v in sums.values())):>11.3f}{milliwatts(sum(v[2] for v in sums.values())):>10.3f}"
        f"{milliwatts(total):>10.3f}")

    sequential = study.design.get("Sequential", {}).get("total", 0.0)
    out(f"report_power's own groups: sequential {milliwatts(sequential):.3f} mW, "
        f"combinational {milliwatts(study.design.get('Combinational', {}).get('total', 0.0)):.3f} mW, "
        f"macro {milliwatts(study.design.get('Macro', {}).get('total', 0.0)):.3f} mW, "
        f"total {milliwatts(study.design['Total']['total']):.3f} mW")
    out(f"{study.open_outputs} open outputs have no parasitics, every loaded driver has.")
    register_pins = sum(clock_pin_power(study, n) for n, k in study.kind.items() if k == "register")
    macro_pins = sum(clock_pin_power(study, n) for n, k in study.kind.items() if k == "macro")
    out(f"Clock pin internal power: registers {milliwatts(register_pins):.3f} mW, macros {milliwatts(macro_pins):.3f} mW.")
    out("")
    out("Classes hold the following, and every instance is in exactly one.")
    out("  macros         the SRAM instances: Liberty internal power (clock pin and inputs), switching of")
    out("                 their rd_out nets, leakage; the fixed power of the limits is the next row")
    out("  registers      every flip-flop (scan flops, spare flops and synchronizers): internal power of")
    out("                 all pins with the clock pin, switching of their output nets, leakage")
    out("  clock network  buffers, inverters and clock gates between the clock ports and the register and")
    out("                 macro clock pins: their internal power, leakage and the switching of the nets")
    out("                 they drive, which are all clock wires with the clock pin loads. The two port")
    out("                 nets up to the first buffer have no driving cell and are counted nowhere")
    out("  combinational  every other cell: logic, hold, repair and port buffers, stall trunk, tie cells,")
    out("                 spare gates, and the fill, decap and tap cells at zero")

    out.title("Power by unit and class (mW)")
    out(f"{'unit':<26}{'macros':>9}{'registers':>11}{'clock':>9}{'comb.':>9}{'total':>9}{'leakage':>9}")
    for name in UNITS:
        row = table.get(name, {})
        out(f"{name:<26}{milliwatts(row.get('macros', 0)):>9.3f}{milliwatts(row.get('registers', 0)):>11.3f}"
            f"{milliwatts(row.get('clock network', 0)):>9.3f}{milliwatts(row.get('combinational', 0)):>9.3f}"
            f"{milliwatts(sum(row.values())):>9.3f}{milliwatts(leakage.get(name, 0)):>9.3f}")
    column = {group: sum(table[name].get(group, 0) for name in UNITS) for group in CLASSES}
    out(f"{'total':<26}{milliwatts(column['macros']):>9.3f}{milliwatts(column['registers']):>11.3f}"
        f"{milliwatts(column['clock network']):>9.3f}{milliwatts(column['combinational']):>9.3f}"
        f"{milliwatts(sum(column.values())):>9.3f}{milliwatts(sum(leakage.values())):>9.3f}")
    unknown = set(table) - set(UNITS)
    if unknown:
        fail(f"units outside the table: {sorted(unknown)}")

    parts = collections.defaultdict(lambda: [0, 0.0])
    for name, values in study.power.items():
        if unit[name] == "other":
            parts[part[name]][0] += 1
            parts[part[name]][1] += sum(values)
    out("The unit 'other' holds the following.")
    for name, (count, value) in sorted(parts.items(), key=lambda item: -item[1][1]):
        out(f"    {name:<30}{count:>7} cells {milliwatts(value):>9.3f} mW")
    tool_cells = collections.Counter(unit[name] for name in study.cell if TOOL_NAME.match(name) and sum(study.power[name]) > 0)
    out("Tool-named cells with power, by the unit of the logic they feed: "
        + ", ".join(f"{name} {tool_cells[name]}" for name in UNITS if tool_cells[name]))
    if clocks.misuse:
        out(f"Clock nets reaching data pins: {len(clocks.misuse)}, e.g. {clocks.misuse[0]}")

    difference = 100 * (milliwatts(total) - reference) / reference
    verdict = "PASS" if abs(difference) <= TOLERANCE_PCT else "FAIL"
    out("")
    out(f"POWER_STUDY {verdict} sum {milliwatts(total):.3f} mW against power_mw {reference:.3f} mW, "
        f"{difference:+.3f}% (limit {TOLERANCE_PCT:.0f}%)")
    return verdict == "PASS"


# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------

def clock_pin_power(study, name):
    if study.kind[name] == "macro":
        return study.power[name][0] - study.clock_stopped[name][0]
    return study.outputs_stopped[name][0] - study.clock_stopped[name][0]


def register_group(name):
    return re.sub(r"\[\d+\]", "[*]", name.split("$", 1)[0])


class Gating:
    def __init__(self, study, clocks, unit):
        self.study = study
        self.clocks = clocks
        self.unit = unit
        self.gates = sorted(name for name, kind in study.kind.items() if kind == "clock_gate")
        missing = [gate for gate in self.gates if gate not in clocks.gates]
        if missing:
            fail(f"{len(missing)} clock gates are not on a clock tree, e.g. {missing[0]}")
        registers = [name for name, kind in study.kind.items() if kind == "register"]
        missing = [name for name in registers if name not in clocks.sink_gate]
        if missing:
            fail(f"{len(missing)} registers are on no clock tree, e.g. {missing[0]}")

        self.below = collections.defaultdict(list)
        self.tree_below = collections.defaultdict(list)
        for sink, gate in clocks.sink_gate.items():
            self.below[gate].append(sink)
        for cell, (gate, _) in clocks.tree.items():
            if study.kind[cell] != "clock_gate":
                self.tree_below[gate].append(cell)

        self.clock_power = {}
        for name, kind in study.kind.items():
            if kind in ("register", "macro"):
                value = clock_pin_power(study, name)
                if value < -1e-9:
                    fail(f"negative clock pin power for {name}")
                self.clock_power[name] = max(value, 0.0)

        self.open_share = {}
        for gate in self.gates:
            clock_toggles = study.pins[gate]["CLK"][2]
            if clock_toggles <= 0:
                fail(f"clock gate {gate} has a stopped clock")
            self.open_share[gate] = study.pins[gate]["GCLK"][2] / clock_toggles
        self.core_toggles = statistics.median(study.pins[gate]["CLK"][2] for gate in self.gates)
        self.ungated = [name for name in registers if clocks.sink_gate[name] is None]

    # Cycles with D unlike Q over clock cycles, from the toggles of the only output.
    # A register behind a gate that never opened has no share (None).
    def change_share(self, name):
        pins = self.study.pins[name]
        cycles = pins["CLK"][2] / 2
        outputs = [entry for entry in pins.values() if entry[0] == "output"]
        if len(outputs) != 1:
            fail(f"register {name} has not one output")
        if cycles <= 0:
            if self.clocks.sink_gate[name] is None:
                fail(f"register {name} behind no gate has a stopped clock")
            return None
        return outputs[0][2] / cycles


def report_gates(gating, out):
    study = gating.study
    out.title("Clock gates on the workload")
    out("Open share is the gated clock's toggles over the clock's, so it counts the cycles in which the")
    out("gate passed a pulse to its registers. The enable's duty is given beside it as a check.")
    out(f"{'gate':<44}{'unit':<12}{'open':>8}{'enable':>8}{'regs':>6}{'bufs':>5}{'gate mW':>9}{'tree mW':>9}{'pins mW':>9}")
    rows = []
    for gate in gating.gates:
        registers = [sink for sink in gating.below[gate] if study.kind[sink] == "register"]
        gate_power = sum(study.power[gate])
        tree_power = sum(sum(study.power[cell]) for cell in gating.tree_below[gate])
        pin_power = sum(gating.clock_power[sink] for sink in gating.below[gate])
        share = gating.open_share[gate]
        rows.append((gate, share, gate_power, tree_power, pin_power, len(registers)))
        out(f"{gate.removesuffix('.u_icg'):<44}{gating.unit[gate]:<12}{100 * share:>7.2f}%"
            f"{100 * study.pins[gate]['ENA'][3]:>7.2f}%{len(registers):>6}{len(gating.tree_below[gate]):>5}"
            f"{milliwatts(gate_power):>9.4f}{milliwatts(tree_power):>9.4f}{milliwatts(pin_power):>9.4f}")
    out(f"{len(rows)} gates with {sum(row[5] for row in rows)} registers. 'gate' is the gate's own power with its gated")
    out("clock net, 'tree' the buffers below it and 'pins' the clock pin internal power of its registers.")
    out(f"Below the gates: {milliwatts(sum(r[2] + r[3] + r[4] for r in rows)):.3f} mW, "
        f"of which the lane gates (open over 90%) {milliwatts(sum(r[2] + r[3] + r[4] for r in rows if r[1] > 0.9)):.3f} mW.")
    return rows


def report_ungated(gating, out):
    study = gating.study
    by_unit = collections.defaultdict(list)
    for name in gating.ungated:
        by_unit[gating.unit[name]].append(name)
    out.title("Registers behind no gate, by unit")
    out("Share is the mean over the registers of the cycles in which D differs from Q, counted as output")
    out("toggles per cycle of the register's own clock. The flops have only QN, which toggles exactly when")
    out("Q does.")
    out(f"{'unit':<26}{'registers':>10}{'share':>9}{'below 25%':>11}{'clock pin mW':>14}")
    for name in UNITS:
        members = by_unit.get(name, [])
        if members:
            shares = [gating.change_share(member) for member in members]
            out(f"{name:<26}{len(members):>10}{100 * statistics.mean(shares):>8.2f}%"
                f"{sum(1 for share in shares if share < LOW_SHARE):>11}"
                f"{milliwatts(sum(gating.clock_power[m] for m in members)):>14.3f}")
    shares = [gating.change_share(name) for name in gating.ungated]
    out(f"{'total':<26}{len(gating.ungated):>10}{100 * statistics.mean(shares):>8.2f}%"
        f"{sum(1 for share in shares if share < LOW_SHARE):>11}"
        f"{milliwatts(sum(gating.clock_power[n] for n in gating.ungated)):>14.3f}")

    # Spare flops hold still, so their internal power is all clock pin.
    spares = [(gating.clock_power[name], study.power[name][0]) for name in gating.ungated if name.startswith("spare_")]
    error = max((abs(pin - whole) / whole for pin, whole in spares if whole > 0), default=0.0)
    out(f"Method check: the {len(spares)} spare flops' clock pin power is within {100 * error:.3f}% of their whole internal power.")


def report_low_groups(gating, gate_rows, out):
    study = gating.study
    cheap = [row[2] for row in gate_rows if row[1] < LOW_SHARE]
    gate_cost = statistics.median(cheap)
    groups = collections.defaultdict(list)
    for name in gating.ungated:
        if not name.startswith("spare_"):
            groups[register_group(name)].append(name)
    rows = []
    for group, members in groups.items():
        shares = [gating.change_share(member) for member in members]
        load_share = max(max(shares), min(1.0, 2 * statistics.mean(shares)))
        if load_share >= LOW_SHARE:
            continue
        leaves = {gating.clocks.sink_leaf[member] for member in members}
        rate = study.pins[members[0]]["CLK"][2] / gating.core_toggles
        power = sum(gating.clock_power[member] for member in members)
        saving = power * (1 - load_share) - len(leaves) * gate_cost * rate
        rows.append((power, group, len(members), gating.unit[members[0]], max(shares), load_share, len(leaves), saving))
    rows.sort(reverse=True)

    out.title("Ungated register groups that load in fewer than a quarter of the cycles")
    out("The load share is estimated as the larger of the busiest bit's share and twice the mean bit share,")
    out("since a loaded bit changes about every other load. The saving counts one new gate for each leaf")
    out(f"clock net that the group hangs on, at {milliwatts(gate_cost) * 1e3:.2f} uW a gate on clk_core (the median of the")
    out("existing gates open less than a quarter of the cycles), scaled by the clock rate.")
    out(f"{'group':<46}{'bits':>5}  {'unit':<20}{'max bit':>8}{'load':>8}{'leaves':>7}{'clock mW':>10}{'saving mW':>10}")
    for power, group, bits, group_unit, top, load_share, leaves, saving in rows:
        out(f"{group[:45]:<46}{bits:>5}  {group_unit:<20}{100 * top:>7.2f}%{100 * load_share:>7.2f}%{leaves:>7}"
            f"{milliwatts(power):>10.4f}{milliwatts(saving):>10.4f}")
    worth = [row for row in rows if row[7] > 0]
    wide = [row for row in worth if row[2] >= 8]
    out(f"{len(rows)} groups with {sum(r[2] for r in rows)} registers and {milliwatts(sum(r[0] for r in rows)):.3f} mW of clock pin power.")
    out(f"The {len(worth)} groups with a positive saving save {milliwatts(sum(r[7] for r in worth)):.3f} mW with "
        f"{sum(r[6] for r in worth)} gates, the {len(wide)} of 8 bits or more {milliwatts(sum(r[7] for r in wide)):.3f} mW "
        f"with {sum(r[6] for r in wide)} gates.")
    return gate_cost


def report_gated_bits(gating, gate_cost, out):
    study = gating.study
    bases = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, kind in study.kind.items():
        if kind != "register" or gating.clocks.sink_gate[name] is None:
            continue
        match = re.match(r"^(.*)\[(\d+)\]$", name.split("$", 1)[0])
        if match and gating.change_share(name) is not None:
            bases[register_group(match.group(1)) + "[*]"][int(match.group(2))].append(name)

    # Share here is per open cycle of the register's gate.
    rows = []
    for base, bits in bases.items():
        members = [name for names in bits.values() for name in names]
        low = [name for name in members if gating.change_share(name) < LOW_SHARE]
        power = sum(gating.clock_power[name] for name in low)
        rows.append((power, base, len(members), len(low), bits))
    rows.sort(reverse=True)
    out.title("Registers behind gates that change in fewer than a quarter of their open cycles")
    out(f"{'group':<46}{'regs':>6}{'open':>8}{'below 25%':>11}{'their clock pin mW':>20}")
    for power, base, count, low, bits in rows[:12]:
        members = [name for names in bits.values() for name in names]
        opening = statistics.mean(gating.open_share[gating.clocks.sink_gate[name]] for name in members)
        out(f"{base[:45]:<46}{count:>6}{100 * opening:>7.2f}%{low:>11}{milliwatts(power):>20.3f}")

    # Bit profiles of the wide groups, and a split of each word at bit b
    # into a low part on the existing gate and a high part on a gate of its
    # own. For an accumulator or counter whose terms are below 2^b, the high
    # part loads exactly when bit b changes, so the split saving holds there
    # only (bit 5 and up for the lanes, whose terms are 0 to 18).
    for power, base, count, low, bits in rows[:6]:
        if not 8 <= len(bits) <= 64 or low < count / 2:
            continue
        words = len(bits[min(bits)])
        opening = statistics.mean(gating.open_share[gating.clocks.sink_gate[name]] for name in bits[min(bits)])
        out("")
        out(f"{base}: {words} words of {len(bits)} bits, gates open {100 * opening:.2f}% of the cycles")
        out(f"{'bit':>5}{'share of open cycles':>22}{'clock pin mW':>14}{'split here, saving mW':>23}")
        profile = {bit: (statistics.mean(gating.change_share(n) for n in names),
                         sum(gating.clock_power[n] for n in names)) for bit, names in bits.items()}
        best = None
        for bit in sorted(profile):
            share, bit_power = profile[bit]
            if bit == min(profile):
                out(f"{bit:>5}{100 * share:>21.2f}%{milliwatts(bit_power):>14.4f}{'':>23}")
                continue
            above = sum(profile[k][1] for k in profile if k >= bit)
            saving = above * (1 - share) - words * gate_cost * opening
            if best is None or saving > best[1]:
                best = (bit, saving)
            out(f"{bit:>5}{100 * share:>21.2f}%{milliwatts(bit_power):>14.4f}{milliwatts(saving):>23.3f}")
        constant = [bit for bit, (share, _) in profile.items() if share == 0.0]
        out(f"Best split at bit {best[0]}: {milliwatts(best[1]):.3f} mW with {words} new gates. "
            f"Bits that never changed on the workload: {constant or 'none'}, "
            f"{milliwatts(sum(profile[bit][1] for bit in constant)):.3f} mW of clock pin power.")


def report_macro_clocks(gating, fixed, out):
    study = gating.study
    out.title("Macro clock pins")
    out(f"{'kind':<22}{'count':>6}{'clock pin mW':>14}{'ce_in duty':>12}")
    kinds = collections.defaultdict(list)
    for name, kind in study.kind.items():
        if kind == "macro":
            kinds[study.cell[name]].append(name)
    total = 0.0
    enabled = 0.0
    for cell, members in sorted(kinds.items()):
        power = sum(gating.clock_power[member] for member in members)
        duty = statistics.mean(study.pins[member]["ce_in"][3] for member in members)
        total += power
        enabled += sum(gating.clock_power[m] * study.pins[m]["ce_in"][3] for m in members)
        behind = "" if all(gating.clocks.sink_gate[m] is None for m in members) else " (behind a gate)"
        out(f"{cell:<22}{len(members):>6}{milliwatts(power):>14.3f}{100 * duty:>11.3f}%{behind}")
    out(f"The macros' views charge their clock pin on every edge, whatever ce_in is: {milliwatts(total):.3f} mW.")
    out(f"Clocked only in the cycles with ce_in high they would draw {milliwatts(enabled):.3f} mW, with {len(fixed)} gates more.")


def report_feeders(gating, out):
    study = gating.study
    feeders = collections.defaultdict(list)
    for gate in gating.gates:
        feeders[study.driver[study.pins[gate]["CLK"][1]][0]].append(gate)
    only_gates = []
    for feeder in feeders:
        loads = []
        for pin, (direction, net, _, _) in study.pins[feeder].items():
            if direction == "output":
                loads += study.loads.get(net, [])
        if all(study.kind.get(owner) == "clock_gate" for owner, _ in loads):
            only_gates.append(feeder)
    out.title("Clock nets that feed the gates")
    out(f"The {len(gating.gates)} gates hang on {len(feeders)} clock nets. {len(only_gates)} of these nets drive gates only,")
    out(f"and their drivers draw {milliwatts(sum(sum(study.power[f]) for f in only_gates)):.4f} mW.")


def report_gating(study, clocks, unit, fixed, out):
    gating = Gating(study, clocks, unit)
    gate_rows = report_gates(gating, out)
    report_ungated(gating, out)
    gate_cost = report_low_groups(gating, gate_rows, out)
    report_gated_bits(gating, gate_cost, out)
    report_macro_clocks(gating, fixed, out)
    report_feeders(gating, out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("section", choices=["classes", "gating"])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--top", default="amphibole_acq")
    parser.add_argument("--limits", required=True)
    arguments = parser.parse_args()

    study = Study(arguments.dir)
    clocks = ClockNetwork(study)
    unit, part = assign_units(study, clocks)
    fixed = macro_fixed_power(study, arguments.limits)
    reference = signoff_power(arguments.build, arguments.top)

    out = Report()
    out(f"Build {os.path.abspath(arguments.build)}, {len(study.cell)} instances, clock roots {', '.join(clocks.roots)}.")
    passed = report_classes(study, clocks, unit, part, fixed, reference, Report() if arguments.section == "gating" else out)
    if arguments.section == "gating":
        report_gating(study, clocks, unit, fixed, out)
        out("")
        out(f"POWER_STUDY {'PASS' if passed else 'FAIL'} gating tables written, sum of classes "
            f"{'within' if passed else 'outside'} {TOLERANCE_PCT:.0f}% of power_mw")
    out.write(os.path.join(arguments.dir, f"{arguments.section}.txt"))
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
