#!/usr/bin/env python3
# ============================================================================
# rehearsal_verdict.py
# Verdict of the metal-only change rehearsal
# ============================================================================

import argparse
import json
import pathlib
import re
import sys
import time

CHECKS = ("frozen", "routing")
FIGURES = ("cells_added", "cells_moved", "cells_removed", "cells_resized", "nets_rerouted")


def router_markers(report):
    if not report.is_file():
        return None
    return sum(1 for line in report.read_text().splitlines() if re.match(r"\s*violation type:", line))


def signoff_result(report):
    if not report.is_file():
        return None, [f"missing {report}"], {}
    data = json.loads(report.read_text())
    failures = []
    figures = {}
    for name in CHECKS:
        check = data.get("checks", {}).get(name)
        if check is None:
            failures.append(f"{name} not run")
            continue
        for figure, entry in check.get("figures", {}).items():
            figures[figure] = entry.get("value") if isinstance(entry, dict) else entry
        if check.get("status") != "pass":
            failures.append(f"{name} {check.get('status')}")
    if data.get("verdict") not in ("PASS", "PARTIAL"):
        failures.append(f"sign-off {data.get('verdict')}")
    return data.get("verdict"), failures, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", type=pathlib.Path, required=True)
    parser.add_argument("--started", type=int, help="start of the run, in seconds since the epoch")
    arguments = parser.parse_args()
    folder = arguments.folder

    failures = []
    log = folder / "metal_fix.log"
    text = log.read_text(errors="replace") if log.is_file() else ""
    if "metal_fix.tcl: done" not in text:
        failures.append(f"metal_fix.tcl did not finish, see {log}")
    revision = re.search(r"^metal_fix\.tcl: (REV 0x[0-9A-F]+ before, 0x[0-9A-F]+ after, target 0x[0-9A-F]+)", text, re.M)
    if revision:
        print(f"REHEARSAL {revision.group(1)}")

    report = folder / "metal_fix_drc.rpt"
    markers = router_markers(report)
    marker_text = "no router report" if markers is None else f"{markers} router marker{'' if markers == 1 else 's'}"
    if markers is None:
        failures.append(f"missing {report}")
    elif markers > 0:
        failures.append(marker_text)

    verdict, signoff_failures, figures = signoff_result(folder / "signoff" / "report.json")
    failures += signoff_failures

    shown = ", ".join(f"{name} {figures[name]}" for name in FIGURES if name in figures)
    if shown:
        print(f"REHEARSAL frozen figures: {shown}")
    summary = f"{marker_text}, sign-off {verdict or 'not run'}"
    if arguments.started is not None:
        summary += f", {int(time.time()) - arguments.started} s"
    if failures:
        print(f"REHEARSAL FAIL {'; '.join(failures)} ({summary})")
        return 1
    print(f"REHEARSAL PASS {', '.join(name + ' pass' for name in CHECKS)} ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
