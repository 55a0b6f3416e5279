#!/usr/bin/env python3
# ============================================================================
# notch_abstract.py
# Clears the notch from a block abstract's obstructions
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--die", required=True, help="the die outline as x y pairs, as in DIE_AREA")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    numbers = [float(word) for word in args.die.split()]
    corners = list(zip(numbers[0::2], numbers[1::2]))
    xs = sorted({x for x, _ in corners})
    ys = sorted({y for _, y in corners})
    if len(corners) != 6 or len(xs) != 3 or len(ys) != 3:
        sys.exit("notch_abstract.py: the die must be a rectangle with one corner notched")
    width, height, notch_x, notch_y = xs[2], ys[2], xs[1], ys[1]

    # The abstract writer blocks whole layers with the die's bounding box. Each
    # such box is split into the two rectangles of the L-shaped die, so that
    # the notch stays open for the neighbouring block's wiring.
    full = re.compile(r"^(\s*)RECT\s+0(\.0+)?\s+0(\.0+)?\s+([\d.]+)\s+([\d.]+)\s*;\s*$")
    split = 0
    lines = []
    with open(args.lef) as abstract:
        for line in abstract:
            match = full.match(line)
            if match and abs(float(match.group(4)) - width) < 1e-3 and abs(float(match.group(5)) - height) < 1e-3:
                indent = match.group(1)
                lines.append(f"{indent}RECT 0 0 {width:g} {notch_y:g} ;\n")
                lines.append(f"{indent}RECT 0 {notch_y:g} {notch_x:g} {height:g} ;\n")
                split += 1
            else:
                lines.append(line)
    if split == 0:
        sys.exit("notch_abstract.py: no obstruction covers the whole die")
    with open(args.output, "w") as output:
        output.writelines(lines)
    print(f"notch_abstract.py: {split} layer obstructions split around the notch at x {notch_x:g}, y {notch_y:g}")


if __name__ == "__main__":
    main()
