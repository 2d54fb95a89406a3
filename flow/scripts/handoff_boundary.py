#!/usr/bin/env python3
"""Tile pins timed through the Liberty view against flat timing, by pin group.

usage: flow/scripts/handoff_boundary.py LIBERTY.csv FLAT.csv

Both files come from flow/scripts/handoff_boundary.tcl. A slack difference is
Liberty less flat, so a positive one means the Liberty view is optimistic; an
arrival difference is flat less Liberty. A clock pin has arrivals only.
"""

import csv
import statistics
import sys

GROUPS = ["chain_in", "chain_out", "south_in", "south_out", "clock"]
DATA = [("setup_slack_ps", "setup slack", 1), ("hold_slack_ps", "hold slack", 1), ("late_arrival_ps", "late arrival", -1)]
CLOCK = [("late_arrival_ps", "late arrival", -1), ("early_arrival_ps", "early arrival", -1)]


def read(path):
    rows = {}
    for row in csv.DictReader(open(path)):
        rows[row["copy"], row["pin"]] = row
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    liberty, flat = read(sys.argv[1]), read(sys.argv[2])
    if set(liberty) != set(flat):
        sys.exit(f"handoff_boundary: the views list different pins ({len(set(liberty) ^ set(flat))} apart)")

    print(f"{'group':<10} {'figure':<14} {'pins':>5} {'liberty_worst':>13} {'flat_worst':>10} "
          f"{'diff_mean':>9} {'diff_min':>9} {'diff_max':>9}")
    for group in GROUPS:
        keys = [key for key, row in liberty.items() if row["group"] == group]
        for field, label, sign in CLOCK if group == "clock" else DATA:
            pairs = [(float(liberty[key][field]), float(flat[key][field])) for key in keys
                     if liberty[key][field] and flat[key][field]]
            if not pairs:
                continue
            differences = [sign * (model - real) for model, real in pairs]
            pick = min if field.endswith("slack_ps") else max
            print(f"{group:<10} {label:<14} {len(pairs):>5} {pick(p[0] for p in pairs):>13.1f} "
                  f"{pick(p[1] for p in pairs):>10.1f} {statistics.mean(differences):>9.1f} "
                  f"{min(differences):>9.1f} {max(differences):>9.1f}")


if __name__ == "__main__":
    main()
