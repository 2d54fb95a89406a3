#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import sys

# REGISTER GROUPS
# West to east. Each rule gives a register bit its slice: bit b of an even
# entry sits in slice b and of an odd entry in slice 32 + b, and a part of a
# complex value (real in bits 15:0 of an entry, imaginary in 31:16) is spread
# over the slices of that part whatever its width. Lane l works in the slices
# of entry parity l, and dot product accumulator t in those of parity t.
# Names are the flattened RTL register names that synthesis keeps.

LANE = r"u_lanes\.g_lane\[(?P<lane>\d)\]\.u_lane\."


def entry(match):
    return int(match["bit"]) + 32 * (int(match["entry"]) % 2)


def packed_entry(match):
    index = int(match["bit"])
    return index % 32 + 32 * (index // 32 % 2)


def word(match):
    return int(match["bit"])


def lane_word(match):
    return int(match["bit"]) + 32 * int(match["lane"])


def part(imaginary, owner="lane"):
    """Spread a part over its 16 slices; the width is known only once all bits are seen."""
    def rule(match, width):
        base = 32 * int(match[owner]) + 16 * imaginary
        return base + int(match["bit"]) * 16 // width
    rule.spread = True
    return rule


GROUPS = [
    ("chain in", [(r"in_data\[(?P<bit>\d+)\]", word)]),
    ("R/z bank a", [(r"u_columns\.rz_bank_a\[(?P<entry>\d+)\]\.entry\[(?P<bit>\d+)\]", entry)]),
    ("antenna bank", [(r"u_columns\.ant_bank\[(?P<entry>\d+)\]\.entry\[(?P<bit>\d+)\]", entry)]),
    ("reflector", [
        (r"u_reflector\.refl_v\[(?P<bit>\d+)\]", packed_entry),
        (r"u_reflector\.next_column\[(?P<entry>\d+)\]\[(?P<bit>\d+)\]", entry),
    ]),
    ("lanes", [
        (LANE + r"(op_b|op_entry|mul_entry)\[(?P<bit>\d+)\]", lane_word),
        (LANE + r"op_a_real\[(?P<bit>\d+)\]", part(0)),
        (LANE + r"op_a_imag\[(?P<bit>\d+)\]", part(1)),
        (LANE + r"mul_real_rows\[\d+\]\[(?P<bit>\d+)\]", part(0)),
        (LANE + r"mul_imag_rows\[\d+\]\[(?P<bit>\d+)\]", part(1)),
        (LANE + r"term_re\[(?P<bit>\d+)\]", part(0)),
        (LANE + r"term_im\[(?P<bit>\d+)\]", part(1)),
        (r"u_lanes\.acc_re\[(?P<tag>\d)\]\[(?P<bit>\d+)\]", part(0, "tag")),
        (r"u_lanes\.acc_im\[(?P<tag>\d)\]\[(?P<bit>\d+)\]", part(1, "tag")),
    ]),
    ("R/z bank b", [(r"u_columns\.rz_bank_b\[(?P<entry>\d+)\]\.entry\[(?P<bit>\d+)\]", entry)]),
    ("chain out", [(r"chain_out_data\[(?P<bit>\d+)\]", word)]),
]

# Flops take at most this share of the rows in their column, so the logic
# that feeds them can sit between them.
FILL = 0.5
SLICES = 64


def classify(names):
    """Column, slice and sort key of every slotted register."""
    matched = {}
    widths = {}
    for name in names:
        bare = re.sub(r"_reg$", "", name.replace("\\", ""))
        for column, (_, rules) in enumerate(GROUPS):
            for pattern, rule in rules:
                match = re.fullmatch(pattern, bare)
                if match:
                    family = re.sub(r"\[\d+\]$", "", bare)
                    widths[family] = max(widths.get(family, 0), int(match["bit"]) + 1)
                    matched[name] = (column, rule, match, family, bare)
                    break
            if name in matched:
                break
    placed = {}
    for name, (column, rule, match, family, bare) in matched.items():
        index = rule(match, widths[family]) if getattr(rule, "spread", False) else rule(match)
        placed[name] = (column, index, [int(n) for n in re.findall(r"\d+", bare)])
    return placed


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


def legalise(cells, start, end, taken, site):
    """Sites for cells in x order, nearest their wish, around the fixed cells."""
    def clear(x, width, step):
        moved = True
        while moved:
            moved = False
            for low, high in taken:
                if x < high and x + width > low:
                    x = high if step > 0 else low - width
                    x = start + (math.ceil if step > 0 else math.floor)((x - start) / site) * site
                    moved = True
        return x

    placed = []
    cursor = start
    for x, _, width in cells:
        x = max(cursor, start + round((x - start) / site) * site)
        x = clear(x, width, 1)
        placed.append(x)
        cursor = x + width
    limit = end
    for index in range(len(cells) - 1, -1, -1):
        width = cells[index][2]
        if placed[index] + width > limit:
            x = start + math.floor((limit - width - start) / site) * site
            placed[index] = clear(x, width, -1)
        limit = placed[index]
    if placed and placed[0] < start:
        return None
    return placed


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
    slotted = classify([name for name, _ in flops])
    unmatched = len(flops) - len(slotted)
    for name, width in flops:
        if name not in slotted:
            continue
        column, index, key = slotted[name]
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
        need.append(max(widest / (fewest_rows * FILL), 3.0 * dbu))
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
        placed = legalise(sorted(cells), start, end, taken, site)
        if placed is None:
            sys.exit(f"slots: row at y = {y / dbu} is full")
        for (_, name, _), x in zip(sorted(cells), placed):
            slots[name] = (x, y, orient)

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
