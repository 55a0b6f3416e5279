#!/usr/bin/env python3
# ============================================================================
# outline.py
# Notched outline from the synthesized cell area
# ============================================================================

import argparse
import math
import re
import sys

SITE_WIDTH   = 0.054
ROW_HEIGHT   = 0.27
CORE_MARGIN  = 2.16
UTILIZATION  = 0.63
NOTCH_WIDTH  = 0.40
NOTCH_HEIGHT = 0.35

# Taps and endcaps (0.108 x 0.27 um each) covered 0.2% of the notched core at
# the first floorplan, 4,517 of them on 64,966 um2.
TAP_SHARE    = 4517 * 0.108 * 0.27 / 64966

# Two 256x256 macros stacked (L1 over L5) with a 2.16 um gap between them.
SNAPSHOT_HEIGHT = 84.0 + 2.16 + 84.0

MACRO_AREA = {
    "fakeram7_256x256": 33.25 * 84.0,
    "fakeram_256x64":   16.72 * 42.0,
    "fakeram7_128x64":  16.72 * 21.6,
    "fakeram7_256x32":  8.36 * 42.0,
}
MACRO_COUNT = {
    "fakeram7_256x256": 10,
    "fakeram_256x64":   4,
    "fakeram7_128x64":  1,
    "fakeram7_256x32":  2,
}


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_near(value, step):
    return round(value / step) * step


def cell_area_from_report(path):
    # The synthesis area report gives one total that includes the macros.
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 2 and words[0] == "area":
                return float(words[1]) - macro_area()
    sys.exit(f"outline.py: no area line in {path}")


def macro_area():
    return sum(MACRO_AREA[name] * MACRO_COUNT[name] for name in MACRO_AREA)


def main():
    parser = argparse.ArgumentParser()
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--cell-area", type=float)
    group.add_argument("--area-report")
    args = parser.parse_args()

    cells = args.cell_area if args.cell_area else cell_area_from_report(args.area_report)
    macros = macro_area()
    core_area = (cells + macros) / (UTILIZATION - TAP_SHARE)

    # Height from the snapshot array, which must fit below the notch
    core_low = snap_up(SNAPSHOT_HEIGHT, ROW_HEIGHT)
    die_low = core_low + 2 * CORE_MARGIN
    die_height = snap_up(die_low / (1 - NOTCH_HEIGHT), ROW_HEIGHT)
    notch_height = die_height - die_low

    # Width from the core area, with the notch at its share of the width
    core_height = die_height - 2 * CORE_MARGIN
    width = (core_area + 2 * CORE_MARGIN * core_height) / (core_height - NOTCH_WIDTH * notch_height)
    die_width = snap_up(width, 4 * SITE_WIDTH)
    notch_x = die_width - snap_near(NOTCH_WIDTH * die_width, 4 * SITE_WIDTH)

    die = [
        (0, 0), (die_width, 0), (die_width, die_low),
        (notch_x, die_low), (notch_x, die_height), (0, die_height),
    ]
    low = CORE_MARGIN
    core = [
        (low, low), (die_width - low, low), (die_width - low, die_low - low),
        (notch_x - low, die_low - low), (notch_x - low, die_height - low), (low, die_height - low),
    ]
    core_notched = ((die_width - 2 * low) * (die_height - 2 * low)
                    - (die_width - notch_x) * (die_height - die_low))

    def points(polygon):
        return " ".join(f"{x:.3f} {y:.3f}" for x, y in polygon)

    print("# " + "=" * 76)
    print("# outline.mk")
    print("# Die and core polygons of the notched outline")
    print("# " + "=" * 76)
    print()
    print(f"# Written by flow/outline.py from {cells:.0f} um2 of synthesized cells and {macros:.0f} um2 of macros.")
    taps = TAP_SHARE * core_notched
    print(f"# Notched core {core_notched:.0f} um2, utilization {100 * (cells + taps + macros) / core_notched:.1f}%"
          f" with {taps:.0f} um2 of taps.")
    print()
    print(f"export DIE_AREA  = {points(die)}")
    print(f"export CORE_AREA = {points(core)}")


if __name__ == "__main__":
    main()
