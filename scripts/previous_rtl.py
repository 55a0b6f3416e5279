#!/usr/bin/env python3
# ============================================================================
# previous_rtl.py
# Earlier commit's RTL with this revision number
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

REVISION = re.compile(r"^\s*localparam\s+logic\s*\[7:0\]\s+REV_(MAJOR|MINOR)\s*=.*$", re.MULTILINE)


def revision_lines(text, path):
    found = {match.group(1): match.group(0) for match in REVISION.finditer(text)}
    if sorted(found) != ["MAJOR", "MINOR"] or len(REVISION.findall(text)) != 2:
        sys.exit(f"previous_rtl.py: no single REV_MAJOR and REV_MINOR in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("commit")
    parser.add_argument("out", type=Path)
    parser.add_argument("--revision-from", type=Path, default=Path("rtl/acq_ring.sv"))
    arguments = parser.parse_args()

    # Sources of the earlier commit
    arguments.out.mkdir(parents=True, exist_ok=True)
    archive = subprocess.run(["git", "archive", arguments.commit, "rtl", "design.json"],
                             check=True, capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", str(arguments.out)], input=archive, check=True)

    # Revision lines of this checkout
    current = revision_lines(arguments.revision_from.read_text(), arguments.revision_from)
    ring = arguments.out / "rtl" / "acq_ring.sv"
    text = ring.read_text()
    revision_lines(text, ring)
    text = REVISION.sub(lambda match: current[match.group(1)], text)
    ring.write_text(text)

    # File list for synthesis
    files = json.loads((arguments.out / "design.json").read_text())["files"]
    (arguments.out / "files.txt").write_text(" ".join(files) + "\n")
    print(f"previous_rtl.py: {arguments.commit} in {arguments.out}, REV lines from {arguments.revision_from}")


if __name__ == "__main__":
    main()
