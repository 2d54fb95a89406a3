#!/usr/bin/env python3
"""Writes a slew limit (max_transition) into every signal input pin of a Liberty view.

usage: view_limits.py VIEW.lib --max-transition-ps 320 [--supplies VDD VSS]

The limit is given in ps and written in the view's own time_unit. A pin that
already has a max_transition gets the new value.
"""

import argparse
import re
import sys

UNITS_PS = {"ps": 1.0, "ns": 1000.0}


def time_unit_ps(text):
    match = re.search(r'time_unit\s*:\s*"?(\d+)\s*(ps|ns)"?\s*;', text)
    if not match:
        sys.exit("view_limits: the view has no time_unit")
    return float(match.group(1)) * UNITS_PS[match.group(2)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("--max-transition-ps", type=float, required=True)
    parser.add_argument("--supplies", nargs="*", default=["VDD", "VSS"])
    args = parser.parse_args()

    with open(args.view) as file:
        text = file.read()
    limit = args.max_transition_ps / time_unit_ps(text)

    # A pin's header runs from its group line to its first inner group; the
    # limit goes right after the direction there.
    lines = []
    pin = None
    written = 0
    for line in text.splitlines():
        group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            pin = group.group(2) if group.group(1) == "pin" else None
        elif pin is not None and re.match(r"\s*max_transition\s*:", line):
            continue
        lines.append(line)
        direction = re.match(r"(\s*)direction\s*:\s*input\s*;", line)
        if pin is not None and direction and pin not in args.supplies:
            lines.append(f"{direction.group(1)}max_transition : {limit:.4f};")
            written += 1

    if not written:
        sys.exit(f"view_limits: no input pin in {args.view}")
    with open(args.view, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"view_limits: max_transition {limit:.4f} on {written} input pins of {args.view}")


if __name__ == "__main__":
    main()
