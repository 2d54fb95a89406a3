"""Distance of every slotted register from its slot on a final tile database, by unit.

usage: openroad -no_splash -exit -python flow/scripts/handoff_slots.py --odb DB --slots SLOTS.txt --out REPORT
"""

import argparse
import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import slots  # noqa: E402

# UNITS
# The slot groups of slots.py, with the lane group split into its pipeline
# registers and the dot product accumulators.
UNITS = [
    ("chain in", "port registers"),
    ("R/z bank a", "column banks"),
    ("antenna bank", "column banks"),
    ("reflector", "reflector"),
    ("lane pipelines", "lane pipelines"),
    ("accumulators", "accumulators"),
    ("R/z bank b", "column banks"),
    ("chain out", "port registers"),
]


def group_of(name, column):
    group = slots.GROUPS[column][0]
    if group == "lanes":
        return "accumulators" if name.replace("\\", "").startswith("u_lanes.acc_") else "lane pipelines"
    return group


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--slots", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--radius", type=float, default=2.0)
    parser.add_argument("--target", type=float, default=95.0)
    args = parser.parse_args(sys.argv[1:])

    wanted = {}
    for line in open(args.slots):
        name, x, y, _ = line.split()
        wanted[name] = (int(x), int(y))
    classes = slots.classify(list(wanted))
    if len(classes) != len(wanted):
        sys.exit(f"handoff_slots: {len(wanted) - len(classes)} slotted names match no group of slots.py")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # DISTANCES
    found = {group: [] for group, _ in UNITS}
    missing = []
    for name, (x, y) in wanted.items():
        inst = block.findInst(name)
        if inst is None:
            missing.append(name)
            continue
        at_x, at_y = inst.getLocation()
        found[group_of(name, classes[name][0])].append((math.hypot(at_x - x, at_y - y) / dbu, name))

    def figures(distances, absent=0):
        total = len(distances) + absent
        near = sum(1 for distance, _ in distances if distance <= args.radius)
        still = sum(1 for distance, _ in distances if distance == 0)
        values = [distance for distance, _ in distances] or [0.0]
        return total, still, near, 100.0 * near / total if total else 0.0, sum(values) / len(values), max(values)

    header = f"{'unit':<16} {'group':<16} {'registers':>9} {'unmoved':>8} {'within':>8} {'share_%':>8} {'mean_um':>8} {'max_um':>8}"
    lines = [f"slots: {block.getName()} from {args.odb}, slots from {args.slots}, radius {args.radius} um", "", header]
    for group, unit in UNITS:
        total, still, near, share, mean, worst = figures(found[group])
        lines.append(f"{unit:<16} {group:<16} {total:>9} {still:>8} {near:>8} {share:>8.2f} {mean:>8.3f} {worst:>8.3f}")
    lines += ["", header.replace("group           ", "                ")]
    for unit in dict.fromkeys(unit for _, unit in UNITS):
        joined = [entry for group, owner in UNITS if owner == unit for entry in found[group]]
        total, still, near, share, mean, worst = figures(joined)
        lines.append(f"{unit:<16} {'':<16} {total:>9} {still:>8} {near:>8} {share:>8.2f} {mean:>8.3f} {worst:>8.3f}")
    everything = [entry for group in found.values() for entry in group]
    total, still, near, share, mean, worst = figures(everything, len(missing))
    lines.append(f"{'all':<16} {'':<16} {total:>9} {still:>8} {near:>8} {share:>8.2f} {mean:>8.3f} {worst:>8.3f}")
    lines.append("")
    if missing:
        lines.append(f"missing from the database, counted as moved: {len(missing)} ({', '.join(missing[:5])})")
    lines.append("farthest:")
    lines += [f"  {distance:7.3f} um  {name}" for distance, name in sorted(everything, reverse=True)[:20]]
    lines.append(f"slots_within_radius_pct {share:.2f}")
    verdict = "meets" if share >= args.target else "misses"
    lines.append(f"slots: {near} of {total} registers ({share:.2f}%) within {args.radius} um, {verdict} the target of {args.target}%")

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as stream:
        stream.write(text)
    print(text, end="")


if __name__ == "__main__":
    # openroad -python exits with 0 after an uncaught exception
    try:
        main()
    except Exception as error:
        print(f"handoff_slots: could not run: {error!r}")
        sys.exit(1)
