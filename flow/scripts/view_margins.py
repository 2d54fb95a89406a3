#!/usr/bin/env python3
"""Writes the derated input margins of flow/scripts/signoff_views.tcl into a tile view.

usage: view_margins.py VIEW.lib MARGINS.csv OUT.lib [--keep PIN ...] [--tolerance PS]
                       [--arrivals ARRIVALS.csv --outputs latest|earliest]

Every setup_rising and hold_rising group of an input pin holds a scalar
rise_constraint and fall_constraint, which write_timing_model computes without
the SDC's derates. MARGINS.csv gives each input's margins twice, nominal and
derated, read from its port slacks in the same session. The nominal ones must
equal the view's own values within the tolerance, for every pin and edge,
which shows that both readings take the same paths; the derated ones then
replace them. A pin with checks and no row, a row with no pin, an edge that one
side has and the other lacks, or no pin at all fails. Pins under --keep keep
the model's margins.

With --arrivals, each clock-to-output arc's delay table, read at the pin's own
capacitance, must equal the output's latest arrival of ARRIVALS.csv for its
edge, as write_timing_model builds it. --outputs earliest then moves every
value of the arc by the earliest arrival less the latest, so that the arc
follows the output's fastest path; --outputs latest leaves the arcs.
"""

import argparse
import csv
import re
import sys

FIELDS = {("setup_rising", "rise_constraint"): "setup_rise", ("setup_rising", "fall_constraint"): "setup_fall",
          ("hold_rising", "rise_constraint"): "hold_rise", ("hold_rising", "fall_constraint"): "hold_fall"}


def fail(message):
    sys.exit(f"view_margins: {message}")


def read_margins(path):
    margins = {"nominal": {}, "derated": {}}
    with open(path) as file:
        for row in csv.DictReader(file):
            if row["kind"] not in margins:
                fail(f"unknown kind {row['kind']!r} in {path}")
            margins[row["kind"]][row["pin"]] = {field: (float(row[field]) if row[field] else None)
                                                for field in FIELDS.values()}
    if not margins["nominal"] or set(margins["nominal"]) != set(margins["derated"]):
        fail(f"{path} does not give the same pins nominal and derated")
    return margins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("margins")
    parser.add_argument("out")
    parser.add_argument("--keep", nargs="*", default=[])
    parser.add_argument("--tolerance", type=float, default=0.02, help="ps")
    parser.add_argument("--arrivals")
    parser.add_argument("--outputs", choices=["latest", "earliest"], default="latest")
    args = parser.parse_args()
    if args.outputs == "earliest" and not args.arrivals:
        fail("--outputs earliest needs --arrivals")

    margins = read_margins(args.margins)
    lines = open(args.view).read().splitlines()

    pin = timing_type = table = None
    seen = {}
    worst = 0.0
    shift = {}
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            timing_type = match.group(1)
            continue
        match = re.match(r"\s*(rise_constraint|fall_constraint)\s*\(\s*scalar\s*\)\s*\{", line)
        if match:
            table = match.group(1)
            continue
        match = re.match(r'(\s*values\s*\(\s*")([-0-9.eE+]+)("\s*\)\s*;.*)', line)
        if match and table and (timing_type, table) in FIELDS:
            field = FIELDS[timing_type, table]
            table = None
            if pin in args.keep:
                continue
            if pin not in margins["nominal"]:
                fail(f"{pin} has a {field} check and no margins")
            nominal = margins["nominal"][pin][field]
            derated = margins["derated"][pin][field]
            if nominal is None or derated is None:
                fail(f"{pin} has a {field} check that the margins lack")
            model = float(match.group(2))
            if abs(model - nominal) > args.tolerance:
                fail(f"{pin} {field}: the view gives {model:.5f} ps, the nominal reading {nominal:.5f} ps")
            worst = max(worst, abs(model - nominal))
            lines[number] = f"{match.group(1)}{derated:.5f}{match.group(3)}"
            seen.setdefault(pin, set()).add(field)
            shift.setdefault(field, []).append(derated - model)

    for name, values in margins["nominal"].items():
        if name in args.keep:
            continue
        given = {field for field, value in values.items() if value is not None}
        if given != seen.get(name, set()):
            fail(f"{name}: the margins give {sorted(given)}, the view's checks {sorted(seen.get(name, set()))}")
    if not seen:
        fail(f"no input check in {args.view}")

    outputs = move_outputs(lines, read_arrivals(args.arrivals), args) if args.arrivals else ""

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    summary = ", ".join(f"{field} {min(values):+.1f} to {max(values):+.1f} ps"
                        for field, values in sorted(shift.items()))
    print(f"view_margins: {len(seen)} pins' derated margins in {args.out} "
          f"(nominal readings within {worst:.3f} ps of the view; shift {summary}){outputs}")



def read_arrivals(path):
    arrivals = {}
    with open(path) as file:
        for row in csv.DictReader(file):
            arrivals[row["pin"]] = {field: (float(value) if value else None)
                                    for field, value in row.items() if field != "pin"}
    if not arrivals:
        fail(f"no output in {path}")
    return arrivals


def numbers(line):
    match = re.search(r'\(\s*"([^"]*)"\s*\)', line)
    return [float(value) for value in match.group(1).split(",")]


def at(index, values, load):
    """The table at one load, linear between and beyond its points."""
    for number in range(1, len(index) - 1):
        if load < index[number]:
            break
    else:
        number = len(index) - 1
    low, high = number - 1, number
    return values[low] + (values[high] - values[low]) * (load - index[low]) / (index[high] - index[low])


def move_outputs(lines, arrivals, args):
    """Checks each clock-to-output arc against the latest arrivals, and moves it to the earliest."""
    pin = direction = capacitance = timing_type = related = table = index = None
    checked = {}
    worst = 0.0
    moves = []
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if match:
            pin, direction, capacitance, timing_type, related = match.group(1), None, None, None, None
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if match:
            direction = match.group(1)
            continue
        match = re.match(r"\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;", line)
        if match:
            capacitance = float(match.group(1))
            continue
        match = re.match(r'\s*related_pin\s*:\s*"?(\w+)"?\s*;', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            timing_type = match.group(1)
            continue
        match = re.match(r"\s*(cell_rise|cell_fall)\s*\(", line)
        if match:
            table = match.group(1)
            index = None
            continue
        if table and re.match(r"\s*index_1\s*\(", line):
            index = numbers(line)
            continue
        if table and re.match(r"\s*values\s*\(", line):
            edge = {"cell_rise": "rise", "cell_fall": "fall"}[table]
            table = None
            if direction == "input" and timing_type in ("max_clock_tree_path", "min_clock_tree_path"):
                continue
            if direction != "output" or timing_type != "rising_edge" or related != "clk":
                fail(f"{pin}: a {edge} delay table outside a clock-to-output arc")
            if pin not in arrivals or arrivals[pin][f"max_{edge}"] is None or arrivals[pin][f"min_{edge}"] is None:
                fail(f"{pin} has a {edge} arc and no arrivals")
            if index is None or capacitance is None:
                fail(f"{pin}: {edge} table without its load index or the pin without its capacitance")
            values = numbers(line)
            latest, earliest = arrivals[pin][f"max_{edge}"], arrivals[pin][f"min_{edge}"]
            model = at(index, values, capacitance)
            if abs(model - latest) > args.tolerance:
                fail(f"{pin} {edge}: the arc gives {model:.5f} ps at the pin's {capacitance} fF, "
                     f"the latest arrival {latest:.5f} ps")
            worst = max(worst, abs(model - latest))
            checked.setdefault(pin, set()).add(edge)
            if args.outputs == "earliest":
                move = earliest - latest
                moves.append(move)
                text = ",".join(f"{value + move:.5f}" for value in values)
                lines[number] = re.sub(r'\(\s*"[^"]*"\s*\)', f'("{text}")', line, count=1)
    for name, fields in arrivals.items():
        edges = {edge for edge in ("rise", "fall") if fields[f"max_{edge}"] is not None}
        if edges != checked.get(name, set()):
            fail(f"{name}: arrivals for {sorted(edges)}, arcs for {sorted(checked.get(name, set()))}")
    text = f"; {len(checked)} outputs' arcs within {worst:.3f} ps of their latest arrivals"
    if moves:
        text += f", moved to their earliest by {min(moves):+.1f} to {max(moves):+.1f} ps"
    return text


if __name__ == "__main__":
    main()
