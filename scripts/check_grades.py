#!/usr/bin/env python3
# ============================================================================
# check_grades.py
# Design descriptions and configurations of both speed grades
# ============================================================================

import argparse
import json
import sys
import tomllib
from pathlib import Path

GRADES = {
    "base": {"design": "design.json", "limits": "signoff/amphibole_acq.limits.toml"},
    "fast": {"design": "design_fast.json", "limits": "signoff/amphibole_acq_fast.limits.toml"},
}

CONFIGURATIONS = {
    "signoff/amphibole_acq.toml": "base",
    "signoff/amphibole_acq_fast.toml": "fast",
    "signoff/rehearsal.toml": "base",
    "signoff/rehearsal_fast.toml": "fast",
}

MODES = ("func", "shift")


def read_toml(root, name, faults):
    path = root / name
    if not path.is_file():
        faults.append(f"missing {name}")
        return None
    try:
        return tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        faults.append(f"{name} cannot be read: {error}")
        return None


def read_json(root, name, faults):
    path = root / name
    if not path.is_file():
        faults.append(f"missing {name}")
        return None
    try:
        return json.loads(path.read_text())
    except ValueError as error:
        faults.append(f"{name} cannot be read: {error}")
        return None


# ----------------------------------------------------------------------------
# Design descriptions
# ----------------------------------------------------------------------------

# Both descriptions must be equal but for the core clock's period and
# target, so that the bench and the power workload differ only in the clock.
def check_descriptions(root, faults):
    designs = {grade: read_json(root, entry["design"], faults) for grade, entry in GRADES.items()}
    if None in designs.values():
        return {}
    periods = {}
    stripped = {}
    for grade, design in designs.items():
        name = GRADES[grade]["design"]
        try:
            clock = design["clocks"][0]
        except (KeyError, IndexError, TypeError):
            faults.append(f"{name} has no first clock")
            return {}
        if clock.get("port") != "clk_core":
            faults.append(f"{name} names {clock.get('port')} as its first clock, expected clk_core")
        if clock.get("period_ns") != clock.get("target_ns"):
            faults.append(f"{name} gives clk_core period {clock.get('period_ns')} ns "
                          f"and target {clock.get('target_ns')} ns")
        periods[grade] = clock.get("period_ns")
        copy = json.loads(json.dumps(design))
        copy["clocks"][0].pop("period_ns", None)
        copy["clocks"][0].pop("target_ns", None)
        stripped[grade] = copy
    if stripped["base"] != stripped["fast"]:
        keys = sorted(key for key in set(stripped["base"]) | set(stripped["fast"])
                      if stripped["base"].get(key) != stripped["fast"].get(key))
        faults.append(f"{GRADES['base']['design']} and {GRADES['fast']['design']} differ "
                      f"outside the clk_core period, in {', '.join(keys)}")
    return periods


# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

def limits_period(limits):
    for clock in limits.get("timing", {}).get("clock", []):
        if "clk_core" in clock.get("name", []) and "func" in clock.get("modes", ["func"]):
            return clock.get("period_ns")
    return None


def check_limits(root, periods, faults):
    for grade, entry in GRADES.items():
        limits = read_toml(root, entry["limits"], faults)
        if limits is None:
            continue
        period = limits_period(limits)
        if period != periods.get(grade):
            faults.append(f"{entry['limits']} gives clk_core {period} ns in func, "
                          f"{entry['design']} gives {periods.get(grade)} ns")
        bound = limits.get("timing", {}).get("max_delay_ns")
        if bound != period:
            faults.append(f"{entry['limits']} bounds crossings at {bound} ns, "
                          f"one core period is {period} ns")


# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

def check_configuration(root, name, grade, faults):
    configuration = read_toml(root, name, faults)
    if configuration is None:
        return
    expected = GRADES[grade]
    design = configuration.get("design")
    if design != expected["design"]:
        faults.append(f"{name} names {design}, expected {expected['design']}")

    includes = configuration.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    limits = [path for path in includes if path.endswith(".limits.toml")]
    if limits != [expected["limits"]]:
        faults.append(f"{name} includes limits {limits}, expected {expected['limits']}")

    modes = {mode.get("name"): mode for mode in configuration.get("mode", [])}
    if sorted(modes) != sorted(MODES):
        faults.append(f"{name} has modes {sorted(modes)}, expected {list(MODES)}")
    for mode_name, mode in sorted(modes.items()):
        variables = mode.get("vars", {})
        if variables.get("ACQ_MODE") != mode_name:
            faults.append(f"{name} mode {mode_name} sets ACQ_MODE {variables.get('ACQ_MODE')}")
        if variables.get("ACQ_GRADE") != grade:
            faults.append(f"{name} mode {mode_name} sets ACQ_GRADE {variables.get('ACQ_GRADE')}, "
                          f"expected {grade}")


def main():
    parser = argparse.ArgumentParser(description="check the files of both speed grades against each other")
    parser.add_argument("--root", type=Path, default=Path("."))
    arguments = parser.parse_args()

    faults = []
    periods = check_descriptions(arguments.root, faults)
    if periods:
        check_limits(arguments.root, periods, faults)
    for name, grade in CONFIGURATIONS.items():
        check_configuration(arguments.root, name, grade, faults)

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"GRADE_CHECK FAIL {len(faults)} faults, first: {faults[0]}")
        return 1
    shown = ", ".join(f"{grade} {periods[grade]} ns" for grade in GRADES)
    print(f"GRADE_CHECK PASS {len(CONFIGURATIONS)} configurations, clk_core {shown}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
