"""Pin order of a level's final database, as CSV for chip integration.

usage: openroad -no_splash -exit -python flow/scripts/handoff_pins.py --odb DB --out CSV
"""

import argparse
import csv
import sys

import odb

SIDES = ("west", "north", "east", "south")


def side_of(box, die):
    touching = [side for side, at in (
        ("west", box.xMin() <= die.xMin()), ("east", box.xMax() >= die.xMax()),
        ("south", box.yMin() <= die.yMin()), ("north", box.yMax() >= die.yMax())) if at]
    return touching[0] if len(touching) == 1 else "interior"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(sys.argv[1:])

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # ONE ROW A SHAPE
    # A signal pin has one shape on the edge; a supply pin has one for each strap.
    rows = []
    unplaced = []
    for bterm in block.getBTerms():
        shapes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not shapes:
            unplaced.append(bterm.getName())
            continue
        for box in shapes:
            rows.append({
                "pin": bterm.getName(),
                "direction": bterm.getIoType().lower(),
                "use": bterm.getSigType().lower(),
                "side": side_of(box, die),
                "layer": box.getTechLayer().getName(),
                "x_um": (box.xMin() + box.xMax()) / 2 / dbu,
                "y_um": (box.yMin() + box.yMax()) / 2 / dbu,
                "width_um": (box.xMax() - box.xMin()) / dbu,
                "height_um": (box.yMax() - box.yMin()) / dbu,
            })
    if unplaced:
        sys.exit(f"handoff_pins: {len(unplaced)} pins without a shape ({', '.join(unplaced[:5])})")

    # ORDER ALONG EACH SIDE
    # West and east count from the south end, north and south from the west end.
    counts = {}
    for side in SIDES + ("interior",):
        along = [row for row in rows if row["side"] == side]
        key = (lambda row: (row["y_um"], row["x_um"])) if side in ("west", "east") else (lambda row: (row["x_um"], row["y_um"]))
        for order, row in enumerate(sorted(along, key=key), start=1):
            row["order"] = order
        counts[side] = len(along)
    rows.sort(key=lambda row: ((SIDES + ("interior",)).index(row["side"]), row["order"]))

    fields = ["side", "order", "pin", "direction", "use", "layer", "x_um", "y_um", "width_um", "height_um"]
    with open(args.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value for key, value in row.items()})
    print(f"handoff_pins: {block.getName()} {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, "
          + ", ".join(f"{side} {counts[side]}" for side in counts) + f" shapes, in {args.out}")


if __name__ == "__main__":
    # openroad -python exits with 0 after an uncaught exception
    try:
        main()
    except Exception as error:
        print(f"handoff_pins: could not run: {error!r}")
        sys.exit(1)
