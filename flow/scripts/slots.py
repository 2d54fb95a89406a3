#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import sys

# REGISTER GROUPS
# West to east. Each rule gives a register bit its slice: bit b of an even
# entry sits in slice b and of an odd entry in slice 32 + b, a 64-bit word's
# bit b in slice b, and a wider or narrower bus is spread over its slices.
# Names are the flattened RTL register names that synthesis keeps.


def entry(match):
    return int(match["bit"]) + 32 * (int(match["entry"]) % 2)


def word(match):
    return int(match["bit"])


def spread(low, high, width):
    return lambda match: low + int(match["bit"]) * (high - low) // width


GROUPS = [
    ("chain in", [(r"in_data_q\[(?P<bit>\d+)\]", word)]),
    ("arriving bank", [(r"arrive_q\[(?P<entry>\d+)\]\[(?P<bit>\d+)\]", entry)]),
    ("antenna bank", [(r"ant_q\[(?P<entry>\d+)\]\[(?P<bit>\d+)\]", entry)]),
    ("lanes", [
        (r"opa_q\[(?P<bit>\d+)\]", word),
        (r"opb_q\[(?P<bit>\d+)\]", lambda match: 32 + int(match["bit"])),
        (r"prod_i_q\[(?P<bit>\d+)\]", spread(0, 32, 32)),
        (r"prod_q_q\[(?P<bit>\d+)\]", spread(32, 64, 32)),
        (r"acc_i_q\[(?P<bit>\d+)\]", spread(0, 32, 40)),
        (r"acc_q_q\[(?P<bit>\d+)\]", spread(32, 64, 40)),
    ]),
    ("departing bank", [(r"depart_q\[(?P<entry>\d+)\]\[(?P<bit>\d+)\]", entry)]),
    ("chain out", [(r"chain_out_data\[(?P<bit>\d+)\]", word)]),
]

# Flops take at most this share of the rows in their column, so the logic
# that feeds them can sit between them.
FILL = 0.5
SLICES = 64


def classify(name):
    bare = name.replace("\\", "")
    bare = re.sub(r"_reg$", "", bare)
    for column, (_, rules) in enumerate(GROUPS):
        for pattern, rule in rules:
            match = re.fullmatch(r"(?:.*\.)?" + pattern, bare)
            if match:
                return column, rule(match), [int(n) for n in re.findall(r"\d+", bare)]
    return None


def read_cells(path):
    rows, blocked, flops = [], collections.defaultdict(list), []
    for line in open(path):
        words = line.split()
        if words[0] == "dbu":
            dbu = int(words[1])
        elif words[0] == "row":
            rows.append((int(words[1]), words[2], int(words[3]), int(words[4]), int(words[5])))
        elif words[0] == "fixed":
            blocked[int(words[2])].append((int(words[1]), int(words[3])))
        elif words[0] == "flop":
            flops.append((words[1], int(words[2])))
    return dbu, rows, blocked, flops


def place(args):
    plan = json.load(open(args.plan))
    dbu, rows, blocked, flops = read_cells(args.cells)
    site = rows[0][4]
    height = round(0.27 * dbu)
    pitch = plan["slice_pitch"] * dbu
    centres = [level * dbu for level in plan["slices"]]

    # Rows of each slice: those whose middle lies within half a pitch of the slice
    slice_rows = collections.defaultdict(list)
    for row in rows:
        middle = row[0] + height / 2
        index = round((middle - centres[0]) / pitch)
        if 0 <= index < SLICES and abs(middle - centres[index]) <= pitch / 2:
            slice_rows[index].append(row)
    if len(slice_rows) != SLICES:
        sys.exit("slots: some slices have no rows")

    members = collections.defaultdict(list)
    unmatched = 0
    for name, width in flops:
        found = classify(name)
        if found is None:
            unmatched += 1
            continue
        column, index, key = found
        if not 0 <= index < SLICES:
            sys.exit(f"slots: {name} maps to slice {index}")
        members[column, index].append((key, name, width))

    # Column widths: each group gets room for its fullest slice at FILL, and
    # spare width is shared in proportion.
    x0, x1 = min(row[2] for row in rows), max(row[3] for row in rows)
    fewest_rows = min(len(r) for r in slice_rows.values())
    need = []
    for column in range(len(GROUPS)):
        widest = max((sum(w for _, _, w in members[column, index]) for index in range(SLICES)), default=0)
        need.append(widest / (fewest_rows * FILL))
    if sum(need) > x1 - x0:
        sys.exit(f"slots: the groups need {sum(need) / dbu:.1f} um of {(x1 - x0) / dbu:.1f} um")
    scale = (x1 - x0) / sum(need)
    edges = [x0]
    for width in need:
        edges.append(edges[-1] + width * scale)
    for column, (name, _) in enumerate(GROUPS):
        count = sum(len(members[column, index]) for index in range(SLICES))
        print(f"slots: {name:15s} {count:6d} flops, x {edges[column] / dbu:7.2f} to {edges[column + 1] / dbu:7.2f} um")

    # Spread each group evenly over its rows in the slice, then legalise row by row
    wanted = collections.defaultdict(list)
    for (column, index), cells in members.items():
        cells.sort()
        band = sorted(slice_rows[index])
        left, right = edges[column], edges[column + 1]
        span = right - left
        for order, (_, name, width) in enumerate(cells):
            along = (order + 0.5) * span * len(band) / len(cells)
            row = band[min(int(along // span), len(band) - 1)]
            x = left + along % span - width / 2
            wanted[row].append((x, name, width))

    slots = {}
    for row, cells in wanted.items():
        y, orient, start, end, _ = row
        taken = sorted(blocked[y])
        cursor = start
        for x, name, width in sorted(cells):
            x = max(cursor, start + math.ceil((x - start) / site) * site)
            moved = True
            while moved:
                moved = False
                for low, high in taken:
                    if x < high and x + width > low:
                        x = high
                        moved = True
            if x + width > end:
                sys.exit(f"slots: row at y = {y / dbu} is full")
            slots[name] = (x, y, orient)
            taken.append((x, x + width))
            cursor = x + width

    with open(args.out + ".txt", "w") as file:
        for name, (x, y, orient) in slots.items():
            file.write(f"{name} {x} {y} {orient}\n")
    print(f"slots: {len(slots)} registers placed in {SLICES} slices, {unmatched} other flops left to the placer")


def report(args):
    dbu = None
    slots = {}
    for line in open(args.slots):
        name, x, y, _ = line.split()
        slots[name] = (int(x), int(y))
    near = far = 0
    worst = []
    for line in open(args.cells):
        words = line.split()
        if words[0] == "dbu":
            dbu = int(words[1])
            continue
        name, x, y = words[1], int(words[2]), int(words[3])
        if name not in slots:
            continue
        distance = math.hypot(x - slots[name][0], y - slots[name][1]) / dbu
        if distance <= args.radius:
            near += 1
        else:
            far += 1
            worst.append((distance, name))
    total = near + far
    if total != len(slots):
        sys.exit(f"slots: {len(slots) - total} slotted registers are missing from the database")
    share = 100.0 * near / total if total else 0.0
    lines = [f"slots: {near} of {total} registers ({share:.1f}%) within {args.radius} um of their slots"]
    lines += [f"  {distance:6.2f} um  {name}" for distance, name in sorted(worst, reverse=True)[:20]]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(args.out, "w") as file:
        file.write(text)
        file.write(f"slots_within_radius_pct {share:.2f}\n")
    if share < args.target:
        print(f"slots: below the target of {args.target}%")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    placing = commands.add_parser("place")
    placing.add_argument("--plan", required=True)
    placing.add_argument("--cells", required=True)
    placing.add_argument("--out", required=True)
    reporting = commands.add_parser("report")
    reporting.add_argument("--slots", required=True)
    reporting.add_argument("--cells", required=True)
    reporting.add_argument("--out", required=True)
    reporting.add_argument("--radius", type=float, default=2.0)
    reporting.add_argument("--target", type=float, default=95.0)
    args = parser.parse_args()
    place(args) if args.command == "place" else report(args)


if __name__ == "__main__":
    main()
