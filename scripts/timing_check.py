#!/usr/bin/env python3
# ============================================================================
# timing_check.py
# Runs a timing check script at each corner
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CHECKS = {"clock_skew": "CLOCK_SKEW", "stall_slack": "STALL_SLACK"}

parser = argparse.ArgumentParser(description="run a timing check at the slow and fast corners")
parser.add_argument("check", choices=sorted(CHECKS))
parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
parser.add_argument("--parasitics", default="",
                    help="folder with CORNER.spef; without it, or where a corner's file is missing, "
                         "parasitics are extracted from the routing")
parser.add_argument("--placement", action="store_true",
                    help="estimate parasitics from placement, for a layout that is not yet routed")
parser.add_argument("--ideal-clocks", action="store_true",
                    help="time a layout placed before the clock tree with ideal clocks")
parser.add_argument("--grade", choices=["fast", "base"], default=os.environ.get("ACQ_GRADE") or "fast",
                    help="speed grade of the constraints; default: env ACQ_GRADE, else fast")
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--work", default="build/checks")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

label = CHECKS[arguments.check]
script = Path(__file__).resolve().parent / f"{arguments.check}.tcl"
work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)

if not Path(arguments.layout).is_file():
    print(f"{label} FAIL missing layout {arguments.layout}")
    sys.exit(1)


def parasitics_for(corner):
    if arguments.placement:
        return "placement"
    if arguments.parasitics:
        folder = Path(arguments.parasitics)
        candidates = [folder / f"{corner}.spef"] + sorted(folder.glob(f"*{corner}*.spef"))
        for spef in candidates:
            if spef.is_file():
                return str(spef)
    return "extract"


def run(corner):
    log = work / f"{arguments.check}.{corner}.log"
    environment = dict(os.environ,
                       CHECK_DEF=arguments.layout,
                       CHECK_CORNER=corner,
                       CHECK_GRADE=arguments.grade,
                       CHECK_PARASITICS=parasitics_for(corner),
                       CHECK_CLOCKS="ideal" if arguments.ideal_clocks else "propagated",
                       CHECK_WORK=str(work))
    command = ["openroad", "-no_init", "-exit", "-threads", str(arguments.threads), str(script)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=3600)
        code = result.returncode
    except subprocess.TimeoutExpired:
        return corner, False, f"{label} FAIL {corner} timed out, see {log}"
    except OSError as error:
        return corner, False, f"{label} FAIL {corner} cannot run openroad: {error.strerror}"

    verdicts = [line.strip() for line in open(log, errors="replace")
                if re.match(rf"^{label} (PASS|FAIL)\b", line)]
    if not verdicts:
        return corner, False, f"{label} FAIL {corner} no verdict, exit {code}, see {log}"
    passed = code == 0 and verdicts[-1].startswith(f"{label} PASS")
    return corner, passed, f"{verdicts[-1]} (parasitics: {Path(environment['CHECK_PARASITICS']).name})"


with ThreadPoolExecutor(max_workers=max(1, 8 // arguments.threads)) as pool:
    results = list(pool.map(run, arguments.corners))

for corner, passed, line in results:
    print(line)
figures = " | ".join(re.sub(rf"^{label} (PASS|FAIL) ", "", line) for corner, passed, line in results)
failed = [corner for corner, passed, line in results if not passed]
verdict = "FAIL" if failed else "PASS"
print(f"{label} {verdict} {figures}")
sys.exit(1 if failed else 0)
