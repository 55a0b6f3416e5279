#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys

MAX_UTILIZATION = 70.0
NOTCH_SHARE     = {"width": 40.0, "height": 35.0}
NOTCH_TOLERANCE = 3.0
DENSITY_MARGIN  = 1.10
SIGNAL_LAYERS   = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS   = ["M8", "M9"]
MACRO_ORIENTS   = {"N", "FN"}


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    folder = os.path.dirname(os.path.abspath(path))
    with open(path) as config:
        lines = config.read().replace("\\\n", " ").splitlines()
        for line in lines:
            line = line.split("#")[0].strip()
            include = re.match(r"include\s+\$\(FLOW_DIR\)/(\S+)", line)
            if include:
                settings.update(read_settings(os.path.join(folder, include.group(1))))
                continue
            match = re.match(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    settings["FLOW_DIR"] = folder
    return settings


def read_lef_sizes(folders):
    sizes, classes = {}, {}
    for folder in folders:
        for path in glob.glob(os.path.join(folder, "*.lef")):
            name = None
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        name = words[1]
                    elif name and words[:1] == ["SIZE"]:
                        sizes[name] = (float(words[1]), float(words[3]))
                    elif name and words[:1] == ["CLASS"]:
                        classes[name] = words[1]
    return sizes, classes


def def_statements(path):
    section, buffer = None, []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                else:
                    yield "HEADER", words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            buffer.extend(words)
            if words[-1] == ";":
                yield section, buffer
                buffer = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "wire_layers": {}, "supply_layers": set()}
    for section, words in def_statements(path):
        if section == "HEADER":
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = list(zip(numbers[0::2], numbers[1::2]))
        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5], word)
            design["components"][name] = (master, place)
        elif section == "PINS":
            name, layer, box, place = words[1], None, None, None
            for index, word in enumerate(words):
                if word == "LAYER":
                    layer = words[index + 1]
                    box = [int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8])]
                elif word in ("PLACED", "FIXED", "FIRM"):
                    place = (int(words[index + 2]), int(words[index + 3]))
            design["pins"][name] = (layer, box, place)
        elif section == "NETS":
            name = words[1]
            terminals = []
            index = 2
            while index < len(words) and words[index] == "(":
                terminals.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][name] = terminals
            layers = set()
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                    layers.add(words[position + 1])
            design["wire_layers"][name] = layers
        elif section == "SPECIALNETS":
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                    design["supply_layers"].add(words[position + 1])
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2.0


def inside(points, x, y):
    crossings = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings = not crossings
    return crossings


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def outline_points(text, scale):
    numbers = [float(word) for word in text.split()]
    return [(round(x * scale), round(y * scale)) for x, y in zip(numbers[0::2], numbers[1::2])]


def box_of(place, size, orient, units):
    x, y = place[0], place[1]
    width, height = size[0] * units, size[1] * units
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<20} {detail}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1


def check_outline(report, design, settings, units):
    die = design.get("die", [])
    expected = outline_points(settings["DIE_AREA"], units)
    same = sorted(die) == sorted(expected)
    report.result("outline", same and len(die) == 6,
                  f"{len(die)} corners, {'as' if same else 'not as'} the flow's DIE_AREA")
    if len(expected) != 6:
        return
    xs = sorted({x for x, _ in expected})
    ys = sorted({y for _, y in expected})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    notch_width, notch_height = xs[-1] - xs[1], ys[-1] - ys[1]
    shares = {"width": 100.0 * notch_width / width, "height": 100.0 * notch_height / height}
    good = all(abs(shares[key] - NOTCH_SHARE[key]) <= NOTCH_TOLERANCE for key in shares)
    report.result("notch", good, f"{shares['width']:.1f}% of the width, {shares['height']:.1f}% of the height")


def check_utilization(report, design, settings, sizes, units):
    core = outline_points(settings["CORE_AREA"], units)
    core_area = polygon_area(core) / units ** 2
    cells = macros = 0.0
    for master, place in design["components"].values():
        if master not in sizes:
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("fake"):
            macros += area
        elif not re.match(r"(FILLER|DECAP)", master):
            cells += area
    utilization = 100.0 * (cells + macros) / core_area
    report.result("utilization", utilization <= MAX_UTILIZATION,
                  f"{utilization:.1f}% of the notched core ({cells:.0f} um2 cells and taps, "
                  f"{macros:.0f} um2 macros, {core_area:.0f} um2 core), limit {MAX_UTILIZATION:.0f}%")


def check_keepouts(report, design, settings, sizes, units):
    keepout = float(settings["MACRO_KEEPOUT"]) * units
    core = outline_points(settings["CORE_AREA"], units)
    zones, cells = [], []
    for name, (master, place) in design["components"].items():
        if place is None or master not in sizes:
            continue
        box = box_of(place, sizes[master], place[2], units)
        if master.startswith("fake"):
            zones.append((name, (box[0] - keepout, box[1] - keepout, box[2] + keepout, box[3] + keepout)))
        else:
            cells.append((name, master, box))
    intruders, outside = [], []
    for name, master, box in cells:
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if not inside(core, centre_x, centre_y):
            outside.append(name)
        if master.startswith("TAPCELL"):
            continue
        for zone_name, zone in zones:
            if overlap(box, zone):
                intruders.append(f"{name} at {zone_name}")
                break
    report.result("keep-outs", not intruders and not outside,
                  f"{len(intruders)} cells within {keepout / units:g} um of a macro, "
                  f"{len(outside)} outside the notched core" + (f", first {(intruders + outside)[0]}" if intruders or outside else ""))


def check_lane_density(report, design, settings, sizes, units):
    core = [value * units for value in map(float, settings["CORE_AREA"].split())]
    snapshot_east = 0
    for master, place in design["components"].values():
        if master == "fakeram7_256x256" and place:
            snapshot_east = max(snapshot_east, place[0] + sizes[master][0] * units)
    region = (snapshot_east + float(settings["MACRO_KEEPOUT"]) * units, core[1], core[2], core[5])
    filled = 0.0
    for master, place in design["components"].values():
        if place is None or master not in sizes or master.startswith("fake") or master.startswith("TAPCELL"):
            continue
        box = box_of(place, sizes[master], place[2], units)
        if overlap(box, region):
            filled += sizes[master][0] * sizes[master][1]
    area = (region[2] - region[0]) * (region[3] - region[1]) / units ** 2
    density = 100.0 * filled / area
    limit = float(settings["LANE_DENSITY"]) * DENSITY_MARGIN
    report.result("lane density", density <= limit, f"{density:.1f}% over {area:.0f} um2, limit {limit:.0f}%")


def read_pin_order(path):
    edges = []
    with open(path) as config:
        for line in config:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "edge":
                edges.append((words[1], words[3], []))
                continue
            bus = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", words[0])
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                edges[-1][2].extend(f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step))
            else:
                edges[-1][2].append(words[0])
    return edges


def check_pins(report, design, settings, units):
    die = outline_points(settings["DIE_AREA"], units)
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    edge_line = {
        "west":        ("x", xs[0], ys[1], ys[2]),
        "notch_west":  ("x", xs[1], ys[1], ys[2]),
        "notch_south": ("y", ys[1], xs[1], xs[2]),
        "south":       ("y", ys[0], xs[0], xs[2]),
    }
    order_file = settings["PIN_ORDER_FILE"].replace("$(FLOW_DIR)", settings["FLOW_DIR"])
    faults, count = [], 0
    for edge, layer, pins in read_pin_order(order_file):
        axis, line, low, high = edge_line[edge]
        previous = None
        for pin in pins:
            count += 1
            if pin not in design["pins"] or design["pins"][pin][2] is None:
                faults.append(f"{pin} not placed")
                continue
            pin_layer, box, (x, y) = design["pins"][pin]
            across, along = (x, y) if axis == "x" else (y, x)
            extent = (box[0], box[2]) if axis == "x" else (box[1], box[3])
            touches = across + extent[0] == line or across + extent[1] == line
            if pin_layer != layer or not touches or not low <= along <= high:
                faults.append(f"{pin} off the {edge} edge")
            if previous is not None and along <= previous:
                faults.append(f"{pin} out of order on the {edge} edge")
            previous = along
    extra = len(design["pins"]) - count
    report.result("pin sides", not faults and extra == 0,
                  f"{count} pins in order, {extra} not in the order file" + (f", first {faults[0]}" if faults else ""))


def check_macros(report, design):
    faults, count = [], 0
    for name, (master, place) in design["components"].items():
        if not master.startswith("fake"):
            continue
        count += 1
        if place is None or place[2] not in MACRO_ORIENTS or place[3] not in ("FIXED", "FIRM"):
            faults.append(f"{name} {place}")
    report.result("macro orientation", count == 17 and not faults,
                  f"{count} macros, {len(faults)} not fixed at R0 or MY" + (f", first {faults[0]}" if faults else ""))


def check_chains(report, design, settings):
    chain_count = int(settings["SCAN_CHAINS"])
    port_net, connections = {}, {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                port_net[pin] = net
            else:
                connections.setdefault(inst, {})[pin] = net
    loads = {}
    for net, terminals in design["nets"].items():
        loads[net] = [(inst, pin) for inst, pin in terminals if inst != "PIN"]

    # Repair may put buffers or inverter pairs between a flop and the next
    # scan input, so the trace walks through them, and through the gate that
    # holds each scan output low outside shift.
    def next_stage(net, target):
        frontier, seen = [net], set()
        for _ in range(8):
            following = []
            for current in frontier:
                if current == target:
                    return None, current
                seen.add(current)
                for inst, pin in loads.get(current, []):
                    if pin == "SI":
                        return inst, connections[inst].get("QN")
                for inst, pin in loads.get(current, []):
                    master = design["components"].get(inst, ("", None))[0]
                    output = connections[inst].get("Y")
                    passes = re.match(r"(BUF|INV|HB)", master) or inst.startswith("scan_out_gate_")
                    if pin == "A" and passes and output and output not in seen:
                        following.append(output)
            frontier = following
        return None, None

    lengths, faults = [], []
    for chain in range(chain_count):
        net = port_net.get(f"scan_in[{chain}]")
        target = port_net.get(f"scan_out[{chain}]")
        length, last = 0, None
        while net is not None and net != target and length <= 200000:
            inst, net = next_stage(net, target)
            if inst:
                length, last = length + 1, inst
        if net != target or length == 0:
            faults.append(f"chain {chain} broken after {length} flops")
        elif last and re.search(r"\.meta(\\?\[\d+\\?\])?(\$|$)", last):
            faults.append(f"chain {chain} ends on synchronizer stage {last}")
        lengths.append(length)
    core = lengths[:chain_count - 1]
    balanced = core and max(core) - min(core) <= max(2, max(core) // 100)
    report.result("scan chains", not faults and balanced,
                  f"{len(lengths)} chains, core {min(core)} to {max(core)} flops, ring {lengths[-1]}"
                  + (f", first fault {faults[0]}" if faults else ""))


def check_layers(report, design, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    faults = []
    if top != SIGNAL_LAYERS[-1]:
        faults.append(f"MAX_ROUTING_LAYER is {top}")
    for name, (layer, box, place) in design["pins"].items():
        if layer not in SIGNAL_LAYERS:
            faults.append(f"pin {name} on {layer}")
    for name, layers in design["wire_layers"].items():
        if layers - set(SIGNAL_LAYERS):
            faults.append(f"net {name} on {sorted(layers - set(SIGNAL_LAYERS))}")
    missing = set(SUPPLY_LAYERS) - design["supply_layers"]
    if missing:
        faults.append(f"no supply mesh on {sorted(missing)}")
    report.result("routing layers", not faults,
                  f"signals on M1 to {top}, supply on {sorted(design['supply_layers'] & set(SUPPLY_LAYERS))}"
                  + (f", first fault {faults[0]}" if faults else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    for path in (args.layout, args.config):
        if not os.path.isfile(path):
            print(f"FAIL  {'inputs':<20} {path} is missing")
            return 1

    settings = read_settings(args.config)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes, _ = read_lef_sizes([platform])
    design = read_def(args.layout)
    units = design.get("units", 1000)

    report = Report()
    check_outline(report, design, settings, units)
    check_utilization(report, design, settings, sizes, units)
    check_keepouts(report, design, settings, sizes, units)
    check_lane_density(report, design, settings, sizes, units)
    check_pins(report, design, settings, units)
    check_macros(report, design)
    check_chains(report, design, settings)
    check_layers(report, design, settings)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
