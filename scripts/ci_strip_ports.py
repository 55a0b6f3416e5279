#!/usr/bin/env python3
# ============================================================================
# ci_strip_ports.py
# Copy of a flat netlist without some output ports
# ============================================================================

import argparse
import re
import sys


def strip(text, top, ports):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"module {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The port becomes an inner net, declared once, so whatever drove it stays.
    for port in ports:
        name = re.escape(port)
        declared_wire = re.search(rf"^\s*wire\s+(\[[^\]]+\]\s*)?{name}\s*;", text, re.M)
        output = re.compile(rf"^(\s*)output\s+(\[[^\]]+\]\s*)?{name}\s*;\s*\n", re.M)
        if not output.search(text):
            raise ValueError(f"no output declaration of {port}")
        if declared_wire:
            text = output.sub("", text, count=1)
        else:
            text = output.sub(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};\n",
                              text, count=1)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.input) as source:
        text = source.read()
    try:
        text = strip(text, args.top, args.port)
    except ValueError as error:
        sys.exit(f"ci_strip_ports.py: {args.input}: {error}")
    with open(args.output, "w") as target:
        target.write(text)
    print(f"ci_strip_ports.py: {args.output} without {' '.join(args.port)}")


if __name__ == "__main__":
    main()
