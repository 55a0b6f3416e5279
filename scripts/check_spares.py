#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare cell pool and revision ties in a layout
# ============================================================================

import argparse
import math
import os
import re
import sys

from check_floorplan import Report, read_def, read_lef_sizes, read_settings

NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE     = re.compile(r"^spare_(\d+)_(\w+?)_(\d+|low|high)$")
TIE_PAIR  = re.compile(r"^u_ring\.g_rev\\\[(\d+)\\\]\.u_bit\.u_tie_(high|low)$")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def revision_of(path):
    fields = {}
    with open(path) as source:
        for line in source:
            match = re.search(r"localparam\s+logic\s*\[7:0\]\s+REV_(MAJOR|MINOR)\s*=\s*8'd(\d+)", line)
            if match:
                fields[match.group(1)] = int(match.group(2))
    if set(fields) != {"MAJOR", "MINOR"}:
        sys.exit(f"check_spares.py: no REV_MAJOR and REV_MINOR in {path}")
    return (fields["MAJOR"] << 8) | fields["MINOR"]


def pins_of(design):
    nets_of_pin = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            nets_of_pin[(instance, pin)] = net
    return nets_of_pin


# ----------------------------------------------------------------------------
# Spare pool
# ----------------------------------------------------------------------------

def check_pool(report, design, settings, sizes, units, nets_of_pin):
    plan = {}
    for entry in settings["SPARE_MIX"].split():
        kind, master, count = entry.split(":")
        plan[kind] = (master, int(count))
    plan["tie"] = None

    clusters = {}
    for name, (master, place) in design["components"].items():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append((name, master, place, match.group(2)))

    complete = 0
    faults = []
    for number, cells in sorted(clusters.items()):
        counts = {}
        for name, master, place, kind in cells:
            if kind == "tie":
                expected = "TIELOx1_ASAP7_75t_L" if name.endswith("_low") else "TIEHIx1_ASAP7_75t_L"
            elif kind in plan:
                expected = plan[kind][0]
            else:
                faults.append(f"{name} is of no planned kind")
                continue
            if master != expected:
                faults.append(f"{name} is {master}, planned {expected}")
            counts[kind] = counts.get(kind, 0) + 1
        wanted = {kind: entry[1] for kind, entry in plan.items() if entry}
        wanted["tie"] = 2
        if counts == wanted:
            complete += 1
        else:
            faults.append(f"cluster {number:02d} holds {counts}")
    spares = sum(len(cells) for cells in clusters.values())
    ties = 2 * len(clusters)
    logic = sum(1 for name, (master, _) in design["components"].items()
                if not NOT_LOGIC.match(master) and sizes.get(master) and not SPARE.match(name)
                and master not in ("fakeram7_256x256", "fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32"))
    share = 100.0 * (spares - ties) / logic if logic else 0.0
    report.result("pool", clusters and complete == len(clusters) and not faults,
                  f"{len(clusters)} clusters, {complete} as planned, {spares - ties} spare cells and {ties} tie cells, "
                  f"{share:.2f}% of {logic} logic cells" + (f"; {faults[0]}" if faults else ""))

    # Inputs on the cluster's tie net, outputs open, flops on a register leaf
    wiring = []
    for number, cells in sorted(clusters.items()):
        tie_net = f"spare_{number:02d}_low"
        for name, master, place, kind in cells:
            if kind == "tie":
                continue
            for pin in ("A", "B", "A1", "A2", "B1", "B2", "D", "SE", "SI"):
                net = nets_of_pin.get((name, pin))
                if net is not None and net != tie_net:
                    wiring.append(f"{name}/{pin} on {net}")
            for pin in ("Y", "QN"):
                if (name, pin) in nets_of_pin:
                    wiring.append(f"{name}/{pin} drives {nets_of_pin[(name, pin)]}")
            if kind == "flop":
                net = nets_of_pin.get((name, "CLK"))
                registers = [instance for instance, pin in design["nets"].get(net, [])
                             if pin == "CLK" and not SPARE.match(instance)]
                if net is None or not registers:
                    wiring.append(f"{name}/CLK on {net}, no register leaf")
        if (f"spare_{number:02d}_tie_low", "L") not in nets_of_pin:
            wiring.append(f"spare_{number:02d}_tie_low drives nothing")
        if (f"spare_{number:02d}_tie_high", "H") in nets_of_pin:
            wiring.append(f"spare_{number:02d}_tie_high drives {nets_of_pin[(f'spare_{number:02d}_tie_high', 'H')]}")
    report.result("wiring", clusters and not wiring,
                  f"{len(wiring)} pins off plan" + (f", such as {wiring[0]}" if wiring else
                  ", inputs on the cluster's tie-low, outputs open, flops on register leaves"))

    # Reach from every logic cell to the nearest cluster centre
    centres = []
    for number, cells in sorted(clusters.items()):
        points = [(place[0], place[1]) for _, _, place, _ in cells if place]
        if points:
            centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    reach = float(settings["SPARE_REACH"]) * units
    worst, beyond, worst_name = 0.0, 0, ""
    for name, (master, place) in design["components"].items():
        if place is None or NOT_LOGIC.match(master) or SPARE.match(name) or master not in sizes:
            continue
        if master.startswith("fake"):
            continue
        width, height = sizes[master]
        x = place[0] + width * units / 2
        y = place[1] + height * units / 2
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres) if centres else float("inf")
        if nearest > worst:
            worst, worst_name = nearest, name
        if nearest > reach:
            beyond += 1
    report.result("reach", centres and beyond == 0,
                  f"farthest logic cell {worst / units:.1f} um from a cluster ({worst_name}), "
                  f"{beyond} beyond {settings['SPARE_REACH']} um")


# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

def check_revision(report, design, sizes, units, nets_of_pin, expected, bits):
    pairs = {}
    for name, (master, place) in design["components"].items():
        match = TIE_PAIR.match(name)
        if match:
            pairs.setdefault(int(match.group(1)), {})[match.group(2)] = (name, master, place)

    value = 0
    faults = []
    for bit in range(bits):
        pair = pairs.get(bit, {})
        if set(pair) != {"high", "low"}:
            faults.append(f"bit {bit} has cells {sorted(pair)}")
            continue
        high_name, high_master, high_place = pair["high"]
        low_name, low_master, low_place = pair["low"]
        if high_place is None or low_place is None or high_place[1] != low_place[1]:
            faults.append(f"bit {bit} cells not in one row")
            continue
        left, right = sorted([(high_place[0], high_master), (low_place[0], low_master)])
        if left[0] + round(sizes[left[1]][0] * units) != right[0]:
            faults.append(f"bit {bit} cells not side by side")
        loads = {}
        for side, name, pin in (("high", high_name, "H"), ("low", low_name, "L")):
            net = nets_of_pin.get((name, pin))
            loads[side] = len(design["nets"].get(net, [])) - 1 if net else 0
        if (loads["high"] > 0) == (loads["low"] > 0):
            faults.append(f"bit {bit} has loads high {loads['high']}, low {loads['low']}")
            continue
        if loads["high"] > 0:
            value |= 1 << bit
    good = not faults and value == expected
    report.result("revision", good,
                  f"{len(pairs)} tie pairs, REV bits 15:0 read {value:#06x} by their wiring, RTL gives {expected:#06x}"
                  + (f"; {faults[0]}" if faults else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--rtl", required=True)
    arguments = parser.parse_args()

    for path in (arguments.layout, arguments.config, arguments.rtl):
        if not os.path.isfile(path):
            print(f"SPARE_CHECK FAIL missing {path}")
            return 1

    settings = read_settings(arguments.config)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes, _ = read_lef_sizes([platform])
    design = read_def(arguments.layout)
    units = design["units"]
    nets_of_pin = pins_of(design)

    report = Report()
    check_pool(report, design, settings, sizes, units, nets_of_pin)
    check_revision(report, design, sizes, units, nets_of_pin, revision_of(arguments.rtl),
                   int(settings["REVISION_BITS"]))
    verdict = "PASS" if report.failed == 0 else "FAIL"
    print(f"SPARE_CHECK {verdict} {report.passed} passed, {report.failed} failed, {arguments.layout}")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
