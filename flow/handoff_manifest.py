#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py
# Manifest and sign-off status of the hand-off views
# ============================================================================

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *arguments):
    result = subprocess.run(["git", "-C", str(root), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        return None
    return result.stdout


def parasitics_of(report_path):
    return Path(report_path).parent / "parasitics"


def signoff_status(report_path, layout, gds=None):
    """The verdict line, whether it signs off this layout, and the run's parasitics folder."""
    report_path = Path(report_path)
    if not report_path.is_file():
        return f"NOT SIGNED OFF: no sign-off report at {report_path}", False, None
    try:
        report = json.loads(report_path.read_text())
        verdict = report["verdict"]
        checks = report["checks"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return f"NOT SIGNED OFF: the sign-off report {report_path} cannot be read ({error})", False, None

    counts = {}
    for check in checks.values():
        counts[check.get("status", "unknown")] = counts.get(check.get("status", "unknown"), 0) + 1
    summary = ", ".join(f"{count} {status}" for status, count in sorted(counts.items()))
    failed = sorted(name for name, check in checks.items() if check.get("status") not in ("pass", "n/a"))
    line = f"SIGNOFF {verdict} ({summary}"
    if report.get("not_run"):
        line += f"; not run: {', '.join(report['not_run'])}"
    if failed:
        line += f"; not passed: {', '.join(failed)}"
    line += ")"

    parasitics = parasitics_of(report_path)
    judged = [digest for key, digest in inputs.items() if key.endswith(".def")]
    if sha256(layout) not in judged:
        return f"NOT SIGNED OFF: {line} was given to another layout than {layout}", False, None
    judged_gds = [digest for key, digest in inputs.items() if key.endswith(".gds")]
    if gds is not None and sha256(gds) not in judged_gds:
        return f"NOT SIGNED OFF: {line} was given to another GDS than {gds}", False, parasitics
    if verdict != "PASS":
        return f"NOT SIGNED OFF: {line}", False, parasitics
    return line, True, parasitics


def parasitics(arguments):
    """Prints the sign-off SPEF of the corner where it was extracted from this layout."""
    _, _, folder = signoff_status(arguments.report, arguments.layout)
    if folder is not None:
        spef = folder / f"{CORNERS[arguments.corner]}.spef"
        if spef.is_file():
            print(spef)


def manifest(arguments):
    root = Path(arguments.root)
    folder = Path(arguments.handoff)
    gds = folder / "amphibole_acq.gds"

    # One layout is signed off once for each speed grade, and it is signed
    # off only when every run says PASS on this DEF and GDS.
    verdicts = []
    for report in arguments.report:
        line, passed, folder_of_run = signoff_status(report, arguments.layout, gds if gds.is_file() else None)
        verdicts.append((report, line, passed, folder_of_run))
    signed_off = all(passed for _, _, passed, _ in verdicts)
    spef_folder = verdicts[0][3]
    if signed_off:
        verdict = f"SIGNED OFF at {len(verdicts)} grades"
    else:
        verdict = f"NOT SIGNED OFF at {sum(1 for entry in verdicts if not entry[2])} of {len(verdicts)} grades"

    commit = (git(root, "rev-parse", "HEAD") or "unknown").strip()
    status = git(root, "status", "--porcelain")
    if status is None:
        tree = "unknown"
    elif status.strip() == "":
        tree = "clean"
    else:
        changed = [line for line in status.splitlines() if not line.startswith("??")]
        untracked = len(status.splitlines()) - len(changed)
        tree = f"not clean ({len(changed)} changed, {untracked} untracked)"

    missing = [name for name in arguments.files if not (folder / name).is_file()]
    lines = [
        "# MANIFEST of the amphibole_acq hand-off views",
        "# Written by flow/handoff_manifest.py; SHA-256 of every file.",
        "",
        f"commit       {commit}",
        f"work tree    {tree}",
        f"database     {arguments.database}",
        f"             {sha256(arguments.database)}",
        f"layout       {arguments.layout}",
        f"             {sha256(arguments.layout)}",
    ]
    for report, line, _, _ in verdicts:
        lines += [f"report       {report}", f"verdict      {line}"]
    lines += [
        f"status       {verdict}",
        f"parasitics   {'sign-off run ' + str(spef_folder) if arguments.signoff_spef else 'extracted from the database by make handoff'}",
    ]
    lines += [f"check        {line}" for line in arguments.check]
    lines += ["", "files"]
    for name in arguments.files:
        path = folder / name
        if path.is_file():
            lines.append(f"{sha256(path)}  {path.stat().st_size:>11}  {name}")
        else:
            lines.append(f"{'missing':<64}  {'':>11}  {name}")

    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    for report, line, _, _ in verdicts:
        print(f"verdict {line} ({report})")
    if missing:
        print(f"HANDOFF FAIL missing {' '.join(missing)}")
        return 1
    if not signed_off:
        print(f"HANDOFF FAIL views written to {folder}, {verdict}")
        return 1
    print(f"HANDOFF PASS {folder} from {arguments.database}, {verdict}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    spef = commands.add_parser("parasitics")
    spef.add_argument("--report", required=True)
    spef.add_argument("--layout", required=True, help="the DEF that sign-off reads")
    spef.add_argument("--corner", required=True, choices=sorted(CORNERS))

    write = commands.add_parser("manifest")
    write.add_argument("--root", required=True)
    write.add_argument("--handoff", required=True)
    write.add_argument("--database", required=True)
    write.add_argument("--layout", required=True, help="the DEF that sign-off reads")
    write.add_argument("--report", action="append", required=True,
                       help="report.json of a sign-off run of this layout, once for each grade")
    write.add_argument("--signoff-spef", action="store_true", help="the views read the sign-off run's SPEF")
    write.add_argument("--check", action="append", default=[], help="a check's verdict line")
    write.add_argument("files", nargs="+")

    arguments = parser.parse_args()
    if arguments.command == "parasitics":
        parasitics(arguments)
        return 0
    return manifest(arguments)


if __name__ == "__main__":
    sys.exit(main())
