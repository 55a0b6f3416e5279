#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Run-time LVT and SLVT copies of the kit's cell models
# ============================================================================

# The kit ships its simulation models for the RVT cells only. The netlist uses
# LVT and SLVT cells, whose function is the same, so each model file is
# written out again under the other names into a build folder. Nothing is
# written into the source tree.

import os
import sys
from pathlib import Path

SOURCES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SUFFIXES = {"L": "LVT", "SL": "SLVT"}

if len(sys.argv) != 2:
    sys.exit("usage: cell_models.py OUTPUT_FOLDER")

flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    sys.exit("cell_models.py: FLOW_HOME is not set")

source_folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
output_folder = Path(sys.argv[1])
output_folder.mkdir(parents=True, exist_ok=True)

written = []
for name in SOURCES:
    path = source_folder / name
    if not path.is_file():
        sys.exit(f"cell_models.py: missing {path}")
    text = path.read_text()
    if "_ASAP7_75t_R" not in text:
        sys.exit(f"cell_models.py: no RVT cell names in {path}")
    for suffix, flavour in SUFFIXES.items():
        target = output_folder / name.replace("RVT", flavour).replace("empty", f"empty_{flavour}")
        target.write_text(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{suffix} ")
                              .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{suffix}(")
                              .replace("_ASAP7_75t_R;", f"_ASAP7_75t_{suffix};"))
        written.append(target)

with open(output_folder / "cells.f", "w") as handle:
    for target in written:
        handle.write(f"{target.resolve()}\n")
print(f"cell_models.py: {len(written)} files in {output_folder}")
