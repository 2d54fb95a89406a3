#!/usr/bin/env python3
"""Median input transitions of the tiles under the top, by pin group.

usage: runs/view_context.py CORNER=CSV ...

Each CSV comes from runs/view_context.tcl. The groups are those of the
Makefile's VIEW_SLEWS_*: clk, chain_in_*, rows_*, rst_n, scan_in*, scan_en.
Every signal input must fall in one group.
"""

import csv
import fnmatch
import statistics
import sys

SUPPLIES = {"VDD", "VSS"}
GROUPS = ["clk", "chain_in_*", "rows_*", "rst_n", "scan_in*", "scan_en"]


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__.strip().splitlines()[2])
    for argument in sys.argv[1:]:
        corner, path = argument.split("=", 1)
        slews = {group: [] for group in GROUPS}
        for row in csv.DictReader(open(path)):
            if row["direction"] != "input" or row["pin"] in SUPPLIES:
                continue
            groups = [group for group in GROUPS if fnmatch.fnmatchcase(row["pin"], group)]
            if len(groups) != 1:
                sys.exit(f"view_context: {row['pin']} falls in {len(groups)} groups")
            slews[groups[0]].append(float(row["slew_max"]))
        if not all(slews.values()):
            sys.exit(f"view_context: {path} lacks a group")
        print(f"VIEW_SLEWS_{corner} ?= " + " ".join(f"{group} {statistics.median(values):.1f}"
                                                     for group, values in slews.items()))


if __name__ == "__main__":
    main()
