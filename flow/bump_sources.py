#!/usr/bin/env python3
# ============================================================================
# bump_sources.py
# Supply feed points under the bumps, from the mesh
# ============================================================================

import argparse
import re
import sys

FOOTPRINT = 16.0
POINT_STEP = 2.0


def read_m9_straps(path):
    straps = {"VDD": [], "VSS": []}
    units, net, inside = 1000, None, False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = int(words[3])
            elif words[:1] == ["SPECIALNETS"]:
                inside = True
            elif inside and words[:2] == ["END", "SPECIALNETS"]:
                break
            elif inside and words[:1] == ["-"]:
                net = words[1]
            if not inside or net not in straps or "M9" not in words:
                continue
            match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", line)
            if match:
                width, x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                if x0 == x1:
                    straps[net].append((int(x0) / units, min(int(y0), int(y1)) / units,
                                        max(int(y0), int(y1)) / units, int(width) / units))
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    straps = read_m9_straps(args.layout)
    if not straps["VDD"] or not straps["VSS"]:
        sys.exit("bump_sources.py: no M9 straps of VDD and VSS in the DEF")

    # Power bumps sit on every third power strap, ground bumps half a bump
    # pitch away in both directions, each over its own rail's strap.
    power_x = sorted({x for x, _, _, _ in straps["VDD"]})
    origin_x = power_x[0]
    origin_y = min(low for _, low, _, _ in straps["VDD"]) + args.pitch / 2.0
    offsets = {"VDD": 0.0, "VSS": args.pitch / 2.0}

    lines = []
    for net in ("VDD", "VSS"):
        points, bumps = [], 0
        for x, low, high, _ in sorted(straps[net]):
            column = (x - origin_x - offsets[net]) / args.pitch
            if abs(column - round(column)) > 0.02:
                continue
            row = 0
            while True:
                centre = origin_y + offsets[net] + row * args.pitch
                if centre - FOOTPRINT / 2.0 > high:
                    break
                if centre - FOOTPRINT / 2.0 >= low and centre + FOOTPRINT / 2.0 <= high:
                    bumps += 1
                    steps = int(FOOTPRINT / POINT_STEP)
                    for step in range(steps + 1):
                        y = centre - FOOTPRINT / 2.0 + step * POINT_STEP
                        points.append(f'["M9", {x:.3f}, {y:.3f}]')
                row += 1
        lines.append(f"# {net}: {bumps} bumps, {len(points)} points")
        lines.append(f"sources.{net} = [\n    " + ",\n    ".join(points) + ",\n]")

    with open(args.output, "w") as output:
        output.write("# Written by flow/bump_sources.py from the placed design's M9 straps.\n")
        output.write("\n".join(lines) + "\n")
    print(f"bump_sources.py: {args.output}: " + "; ".join(line[2:] for line in lines if line.startswith("#")))


if __name__ == "__main__":
    main()
