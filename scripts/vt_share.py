#!/usr/bin/env python3
# ============================================================================
# vt_share.py
# SLVT share of the standard cells
# ============================================================================

import argparse
import re
import sys
from collections import Counter

LIMIT_PERCENT = 32.0

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
MACRO_NAME = re.compile(r"^fakeram\w*$")

# Taps, fillers and decaps carry no logic, so they are left out of both
# counts to avoid diluting the share.
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+$")

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire",
                    "assign", "reg", "supply0", "supply1", "tri"}


def fail(message):
    print(f"VT_SHARE FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def masters_from_def(path):
    masters = []
    inside = False
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                if re.match(r"^COMPONENTS\s+\d+\s*;$", text):
                    inside = True
                    declared = int(text.split()[1])
                continue
            if text == "END COMPONENTS":
                if statement:
                    fail(f"unterminated component before line {number} of {path}")
                if len(masters) != declared:
                    fail(f"{len(masters)} components read, {declared} declared in {path}")
                return masters
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            fields = statement.split()
            if len(fields) < 3 or fields[0] != "-":
                fail(f"unreadable component at line {number} of {path}: {statement[:80]}")
            masters.append(fields[2])
            statement = ""
    fail(f"no COMPONENTS section in {path}")


def masters_from_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    masters = []
    modules = 0
    for statement in text.split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] == "module":
            modules += 1
            continue
        if fields[0] in VERILOG_KEYWORDS:
            continue
        match = re.match(r"^\s*([A-Za-z_]\w*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, flags=re.S)
        if not match:
            fail(f"unreadable statement in {path}: {' '.join(fields)[:80]}")
        masters.append(match.group(1))
    if modules != 1:
        fail(f"{modules} modules in {path}, expected one flat module")
    return masters


# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
parser.add_argument("design", help="placed DEF or flat Verilog netlist")
parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest SLVT share in percent")
arguments = parser.parse_args()

try:
    if arguments.design.endswith(".def"):
        masters = masters_from_def(arguments.design)
    else:
        masters = masters_from_verilog(arguments.design)
except OSError as error:
    fail(f"cannot read {arguments.design}: {error.strerror}")

flavours = Counter()
physical = 0
macros = 0
unknown = Counter()
for master in masters:
    if MACRO_NAME.match(master):
        macros += 1
    elif PHYSICAL_NAME.match(master):
        physical += 1
    elif CELL_NAME.match(master):
        flavours[FLAVOURS[CELL_NAME.match(master).group(1)]] += 1
    else:
        unknown[master] += 1

if unknown:
    names = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
    fail(f"cells of no known library: {names}")

cells = sum(flavours.values())
if cells == 0:
    fail(f"no standard cells found in {arguments.design}")

print(f"{'flavour':8} {'cells':>8} {'share':>7}")
for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
    print(f"{flavour:8} {flavours[flavour]:8d} {100.0 * flavours[flavour] / cells:6.2f}%")
print(f"{'total':8} {cells:8d}   ({macros} macros and {physical} physical cells not counted)")

share = 100.0 * flavours["SLVT"] / cells
verdict = "PASS" if share <= arguments.limit else "FAIL"
print(f"VT_SHARE {verdict} slvt {share:.2f}% of {cells} cells, limit {arguments.limit:g}%")
sys.exit(0 if verdict == "PASS" else 1)
