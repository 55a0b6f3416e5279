#!/usr/bin/env python3
# ============================================================================
# model_check.py
# Timing models against the block's own timing
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# A few ports of each interface: the sample bus and the result stream on
# clk_core, and the register ring on clk_ring.
PORTS = [
    ("sample bus", "smp_valid"), ("sample bus", "smp_data[0]"), ("sample bus", "smp_data[7]"),
    ("result stream", "res_ready"), ("result stream", "res_valid"),
    ("result stream", "res_data[0]"), ("result stream", "res_data[63]"),
    ("ring", "ring_in_valid"), ("ring", "ring_in_frame[0]"), ("ring", "ring_in_frame[47]"),
    ("ring", "ring_out_valid"), ("ring", "ring_out_frame[0]"), ("ring", "ring_out_frame[47]"),
]

# A model slack may differ from the block's by TOLERANCE_PS either way. That
# is under half of the block's smallest margin at sign-off (+7.0 ps of hold
# at FF), so a model error cannot hide a miss of that margin at the chip,
# and above the table interpolation seen on layout E8 (under 2 ps). The
# block is timed without the reconvergence credit of its own clock tree,
# which a model cannot carry.
TOLERANCE_PS = 3.0

# The chip times the model under the block's global derate. The model's
# clock-to-output arcs are written without it.
KEEP = re.compile(r"^(create_clock|set_clock_uncertainty|set_propagated_clock|set_driving_cell|set_load|"
                  r"set_case_analysis)\b|^set_timing_derate -(early|late) [\d.]+$")
DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]\s+"
                   r"-(min|max)\s+-add_delay\s+-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]\s+"
                   r"\[get_ports\s+\{([^}]+)\}\]")


def read_constraints(path):
    kept, budgets = [], {}
    for line in open(path):
        line = line.strip()
        if KEEP.match(line):
            kept.append(line)
            continue
        delay = DELAY.match(line)
        if delay:
            direction, value, clock, side, reference, port = delay.groups()
            entry = budgets.setdefault(port, {"direction": direction, "clock": clock,
                                              "reference": reference})
            entry[side] = float(value)
    return kept, budgets


def wrapper(netlist, path):
    """A top with one instance of the block, with the block's own ports."""
    text = open(netlist).read(1 << 20)
    header = re.search(r"module\s+amphibole_acq\s*\((.*?)\);", text, re.S)
    if not header:
        return False
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output)\s+(\[[^\]]+\]\s*)?(\w+)\s*;", text[header.end():], re.M)
    lines = [f"module model_top ({', '.join(ports)});"]
    lines += [f"  {kind} {width or ''}{name};" for kind, width, name in declarations]
    lines.append(f"  amphibole_acq u_block ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return sorted(name for _, _, name in declarations) == sorted(ports)


def run(arguments, side, corner, settings):
    work = Path(arguments.work)
    result = work / f"{side}_{corner}.txt"
    log = work / f"{side}_{corner}.log"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, MODEL_SIDE=side, MODEL_CORNER=corner, MODEL_RESULT=str(result),
                       MODEL_PORTS=str(work / "ports.txt"), MODEL_VIEWS=arguments.views, **settings)
    command = [arguments.timer, "-exit", "-no_init", "-threads", str(arguments.threads), arguments.script]
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=1800).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"{side} session at {corner} did not run: {error}"
    if code != 0 or not result.is_file():
        return None, f"{side} session at {corner} failed, exit {code}, see {log}"
    rows = {}
    for line in open(result):
        words = line.split()
        rows[words[0]] = words[1:]
    return rows, None


def number(word):
    return None if word == "none" else float(word)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder with netlist, SDC and SPEF")
    parser.add_argument("--models", required=True, help="folder with amphibole_acq_CORNER.lib")
    parser.add_argument("--sdc", default="amphibole_acq_fast.sdc",
                        help="the SDC in the views folder of the grade that the models were written at")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", required=True, help="the layout tool, which times in its sessions")
    parser.add_argument("--script", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    views = Path(arguments.views)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    constraints = views / arguments.sdc
    needed = [views / "amphibole_acq.v", constraints]
    needed += [views / f"amphibole_acq_{corner}.spef" for corner in arguments.corners]
    needed += [Path(arguments.models) / f"amphibole_acq_{corner}.lib" for corner in arguments.corners]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        print(f"MODEL FAIL missing {' '.join(missing)}")
        return 1

    kept, budgets = read_constraints(constraints)
    absent = [port for _, port in PORTS
              if port not in budgets or "max" not in budgets[port] or "min" not in budgets[port]]
    if absent or not any(line.startswith("create_clock") for line in kept):
        print(f"MODEL FAIL the SDC has no clocks or no budgets at {' '.join(absent) or 'any port'}")
        return 1
    with open(work / "ports.txt", "w") as handle:
        for _, port in PORTS:
            handle.write(f"{{{port}}} {budgets[port]['direction']} {{{budgets[port]['reference']}}}\n")
    if not wrapper(views / "amphibole_acq.v", work / "model_top.v"):
        print("MODEL FAIL the block's ports could not be read from the netlist")
        return 1

    failures = []
    table = []
    for corner in arguments.corners:
        block, error = run(arguments, "block", corner, {"MODEL_NETLIST": str(views / "amphibole_acq.v"),
                                                       "MODEL_SDC": str(constraints)})
        if error:
            failures.append(error)
            continue

        # The model session gets each budget on the port clock, shifted by the
        # reference register's arrival as the block's timer takes it: late for
        # a launch and early for a capture in setup, the other way in hold.
        model_sdc = work / f"model_{corner}.sdc"
        lines = list(kept)
        for _, port in PORTS:
            budget = budgets[port]
            early, late = (number(word) for word in block[port][5:7])
            if early is None or late is None:
                failures.append(f"no clock arrival at the reference register of {port} at {corner}")
                continue
            if budget["direction"] == "input":
                delays = {"max": budget["max"] + late, "min": budget["min"] + early}
            else:
                delays = {"max": budget["max"] - early, "min": budget["min"] - late}
            for side, value in delays.items():
                lines.append(f"set_{budget['direction']}_delay {value:.4f} -clock [get_clocks {{{budget['clock']}}}] "
                             f"-{side} -add_delay [get_ports {{{port}}}]")
        model_sdc.write_text("\n".join(lines) + "\n")

        model, error = run(arguments, "model", corner, {
            "MODEL_NETLIST": str(work / "model_top.v"), "MODEL_SDC": str(model_sdc),
            "MODEL_LIBERTY": str(Path(arguments.models) / f"amphibole_acq_{corner}.lib")})
        if error:
            failures.append(error)
            continue

        for interface, port in PORTS:
            for check, column in (("setup", 0), ("hold", 1)):
                signed_off = number(block[port][1 + column])
                plain = number(block[port][3 + column])
                modelled = number(model[port][1 + column])
                if None in (signed_off, plain, modelled):
                    failures.append(f"{port} {check} at {corner} has no path in the "
                                    f"{'model' if modelled is None else 'block'}")
                    continue
                difference = modelled - plain
                within = abs(difference) <= TOLERANCE_PS
                table.append((corner, interface, port, check, signed_off, plain, modelled, difference, within))
                if not within:
                    failures.append(f"{port} {check} at {corner}: model {modelled:+.1f} ps against block "
                                    f"{plain:+.1f} ps")

    header = (f"{'Corner':<7} {'Interface':<14} {'Port':<18} {'Check':<6} {'Block':>9} "
              f"{'No CRPR':>9} {'Model':>9} {'Diff':>7}")
    lines = [header, "-" * len(header)]
    for corner, interface, port, check, signed_off, plain, modelled, difference, within in table:
        lines.append(f"{corner:<7} {interface:<14} {port:<18} {check:<6} {signed_off:>9.1f} {plain:>9.1f} "
                     f"{modelled:>9.1f} {difference:>+7.1f}{'' if within else '  beyond'}")
    (work / "table.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"MODEL FAIL {len(failures)} of {len(PORTS) * 2 * len(arguments.corners)} slacks, first: {failures[0]}")
        return 1
    worst = max(table, key=lambda row: abs(row[7]))
    print(f"MODEL PASS {len(table)} port slacks of the models within {TOLERANCE_PS:g} ps of the block, "
          f"largest {worst[7]:+.1f} ps ({worst[2]} {worst[3]} at {worst[0]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
