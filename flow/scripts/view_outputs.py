#!/usr/bin/env python3
"""Writes a copy of a tile Liberty view whose output pins have no capacitance.

usage: view_outputs.py VIEW.lib OUT.lib

write_timing_model gives every port the load that the tile's own netlist puts
on it, outputs too. An output's arcs are already computed with that internal
net behind the tile's driver, and indexed on the load outside the tile only;
a top that reads the view adds the pin's capacitance to its own net as well,
so each clock-to-output arc is taken at about 16 fF too much. On top-13 that
made u_node_1/refl_data[10] 18 ps late at FF, and hold into the store SRAMs
read +8.0 ps through the view against -15.5 ps on flat timing. With the
output capacitance at zero the same path read 419.0 ps of arrival through the
view and 419.6 ps flat. Input pins keep their capacitance, which is the load
that the top's driver sees.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.view) as file:
        text = file.read()

    # A pin's header runs from its group line to its first inner group, and
    # holds its direction and capacitance in either order.
    lines = []
    header = None
    written = 0
    for line in text.splitlines():
        group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            if header is not None:
                written += flush(header, lines)
                header = None
            if group.group(1) == "pin":
                header = [line]
                continue
        elif header is not None:
            if line.strip() == "}":
                written += flush(header, lines)
                header = None
            else:
                header.append(line)
                continue
        lines.append(line)
    if header is not None:
        written += flush(header, lines)

    if not written:
        sys.exit(f"view_outputs: no output pin with a capacitance in {args.view}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"view_outputs: capacitance 0 on {written} output pins of {args.view} in {args.out}")


def flush(header, lines):
    """Appends a pin header, with an output's capacitance set to zero."""
    output = any(re.match(r"\s*direction\s*:\s*output\s*;", line) for line in header)
    written = 0
    for line in header:
        capacitance = re.match(r"(\s*)capacitance\s*:\s*[0-9.eE+-]+\s*;", line)
        if output and capacitance:
            line = f"{capacitance.group(1)}capacitance : 0.0000;"
            written = 1
        lines.append(line)
    return written


if __name__ == "__main__":
    main()
