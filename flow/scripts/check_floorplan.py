#!/usr/bin/env python3
# Run under 'openroad -python', which provides odb.
import argparse
import json
import re
import sys

import odb

EDGES = {
    "hqr_node": [("west", r"chain_in_.*"), ("east", r"chain_out_.*"), ("north", r"scan_(in|out)\[\d+\]"),
                 ("south", r".*")],
    "hqr_top": [("west", r"chain_in_.*"), ("east", r"chain_out_.*"), ("south", r"rows_.*"), ("north", r".*")],
}
LAYERS = {"west": "M4", "east": "M4", "south": "M5", "north": "M5"}


def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


class Check:
    def __init__(self):
        self.failures = []

    def require(self, condition, text):
        print(f"check_floorplan: {'ok  ' if condition else 'FAIL'} {text}")
        if not condition:
            self.failures.append(text)


def pin_box(bterm):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            return box
    return None


def scan_loads(net, inverted=0):
    """SI pins and ports that a net reaches through buffers and inverters."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append((bterm.getName(), None, inverted))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if pin == "SI":
            found.append(("SI", inst, inverted))
        elif re.match(r"(BUF|HB)", master) and pin == "A":
            found += scan_loads(inst.findITerm("Y").getNet(), inverted)
        elif master.startswith("INV") and pin == "A":
            found += scan_loads(inst.findITerm("Y").getNet(), 1 - inverted)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--slots")
    parser.add_argument("--utilisation", type=float, default=58.0)
    parser.add_argument("--tolerance", type=float, default=2.0)
    args = parser.parse_args(sys.argv[1:])

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    config = settings(args.config)
    check = Check()

    die = block.getDieArea()
    core = block.getCoreArea()

    # UTILISATION
    # Cells, taps and macros over the core, as sign-off counts it.
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        cell_area += master.getWidth() * master.getHeight()
    utilisation = 100.0 * cell_area / (core.dx() * core.dy())
    if args.level == "hqr_node":
        # The tile is sized for 58% once the tree and its repair are in. Before
        # that, the growth still to come is taken off the target.
        target = args.utilisation
        if re.match(r"3_", args.odb.split("/")[-1]):
            target *= (1 + float(config["HQR_PLACE_GROWTH"])) / (1 + float(config["HQR_GROWTH"]))
        check.require(abs(utilisation - target) <= args.tolerance,
                      f"utilisation {utilisation:.1f}% against {target:.1f}% +/- {args.tolerance}")
    else:
        print(f"check_floorplan: utilisation {utilisation:.1f}%")

    # OUTLINE AND KEEP-OUTS
    if args.level == "hqr_node":
        check.require(die.dx() == die.dy() or abs(die.dx() - die.dy()) <= 0.3 * dbu,
                      f"tile is square: {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um")
        # The side follows the cell count, which utilisation already judges.
        print(f"check_floorplan: tile side {die.dx() / dbu:.2f} um")
    keepout = min(core.xMin() - die.xMin(), core.yMin() - die.yMin(),
                  die.xMax() - core.xMax(), die.yMax() - core.yMax()) / dbu
    check.require(keepout >= 1.0, f"edge keep-out {keepout:.2f} um, at least 1.0 um")
    outside = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().getType() != "BLOCK" and inst.isPlaced() and (
                box.xMin() < core.xMin() or box.yMin() < core.yMin()
                or box.xMax() > core.xMax() or box.yMax() > core.yMax()):
            outside.append(inst.getName())
    check.require(not outside, f"{len(outside)} cells outside the core {outside[:3]}")

    # PINS
    heights = {}
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm)
        if box is None:
            wrong.append(f"{name} unplaced")
            continue
        edge = next(side for side, pattern in EDGES[args.level] if re.fullmatch(pattern, name))
        layer = box.getTechLayer().getName()
        at = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
              "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}[edge]
        if not at or layer != LAYERS[edge]:
            wrong.append(f"{name} on {layer} at ({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f})")
        if edge in ("west", "east"):
            heights[name] = (box.yMin() + box.yMax()) / 2
    check.require(not wrong, f"pin sides and layers ({len(wrong)} wrong) {wrong[:4]}")
    track = tech.findLayer("M4").getPitch()
    pairs = [(name, name.replace("chain_in_", "chain_out_")) for name in heights if name.startswith("chain_in_")]
    uneven = [a for a, b in pairs if b not in heights or abs(heights[a] - heights[b]) > track]
    check.require(len(pairs) == 69 and not uneven,
                  f"{len(pairs)} chain pin pairs at equal heights within one M4 track ({len(uneven)} apart) {uneven[:4]}")
    if args.level == "hqr_node" and "chain_in_data[63]" in heights:
        pitch = (heights["chain_in_data[63]"] - heights["chain_in_data[0]"]) / 63
        off_pitch = [f"chain_in_data[{bit}]" for bit in range(64)
                     if abs(heights[f"chain_in_data[{bit}]"] - heights["chain_in_data[0]"] - bit * pitch) > track]
        check.require(pitch >= track and not off_pitch,
                      f"chain bits on one slice pitch of {pitch / dbu:.3f} um ({len(off_pitch)} off it) {off_pitch[:4]}")

    # MACROS
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    boxes = {inst.getName(): inst.getBBox() for inst in macros}
    for inst in macros:
        master = inst.getMaster().getName()
        if not master.startswith("fakeram"):
            continue
        # The SRAM's pins are on its left edge; the logic column they face
        # must hold no other macro.
        orient = inst.getOrient()
        box = inst.getBBox()
        facing_west = orient in ("R0", "MX")
        low, high = (box.xMin() - 10 * dbu, box.xMin()) if facing_west else (box.xMax(), box.xMax() + 10 * dbu)
        blocking = [name for name, other in boxes.items() if name != inst.getName()
                    and other.xMin() < high and other.xMax() > low
                    and other.yMin() < box.yMax() and other.yMax() > box.yMin()]
        check.require(orient in ("R0", "MX", "MY", "R180") and not blocking and core.xMin() <= low,
                      f"{inst.getName()} in {orient} faces a free logic column {blocking[:2]}")
    tiles = sorted((inst.getBBox() for inst in macros if inst.getMaster().getName() == "hqr_node"),
                   key=lambda box: box.xMin())
    if tiles:
        channels = [(right.xMin() - left.xMax()) / dbu for left, right in zip(tiles, tiles[1:])]
        rows = {box.yMin() for box in tiles}
        check.require(len(tiles) == 8 and len(rows) == 1 and all(0 <= c <= 12.0 for c in channels),
                      f"{len(tiles)} tiles in one row, channels {sorted(set(round(c, 2) for c in channels))} um, 12 at most")
        ratio = die.dx() / die.dy()
        check.require(2.7 <= ratio <= 3.3, f"die {die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um, {ratio:.2f}:1")

    # SCAN CHAINS
    chains = json.load(open(args.chains))["chains"]
    wanted = {"hqr_node": 4, "hqr_top": 6}[args.level]
    check.require(len(chains) == wanted, f"{len(chains)} scan chains, {wanted} wanted")
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    seen = set()
    for chain in chains:
        net = block.findBTerm(chain["scan_in"]).getNet()
        walked = []
        inversions = 0
        ends = []
        while net is not None:
            reached = scan_loads(net)
            ends = [found for found in reached if found[0] == chain["scan_out"]]
            following = [found for found in reached if found[0] == "SI" and found[1].getName() not in walked]
            if ends or len(following) != 1:
                break
            _, inst, inverted = following[0]
            walked.append(inst.getName())
            inversions += inverted + 1
            net = inst.findITerm("QN").getNet()
        if ends:
            inversions += ends[0][2]
        traced = walked == chain["cells"] and len(ends) == 1
        check.require(traced and inversions % 2 == chain["inverting"],
                      f"chain {chain['scan_in']} to {chain['scan_out']}: {len(walked)} flops traced, "
                      f"{chain['length']} listed, inverting {inversions % 2} ({chain['inverting']} listed)")
        seen.update(walked)
    check.require(seen == scan_flops, f"{len(scan_flops - seen)} scan flops in no chain")

    # ROUTING LAYERS
    top_layer = {"hqr_node": "M5", "hqr_top": "M7"}[args.level]
    check.require(config.get("MAX_ROUTING_LAYER") == top_layer,
                  f"MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')} is {top_layer}")
    routing_level = tech.findLayer(top_layer).getRoutingLevel()
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if operation == odb.dbWireDecoder.TECH_VIA:
                layer = decoder.getTechVia().getTopLayer()
            elif operation == odb.dbWireDecoder.VIA:
                layer = decoder.getVia().getTopLayer()
            else:
                layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > routing_level:
                high.add(net.getName())
                break
            operation = decoder.next()
    for bterm in block.getBTerms():
        box = pin_box(bterm)
        if bterm.getSigType() not in ("POWER", "GROUND") and box is not None \
                and box.getTechLayer().getRoutingLevel() > routing_level:
            high.add(bterm.getName())
    check.require(not high, f"no signal wire or pin above {top_layer} {sorted(high)[:4]}")
    supply_layer = {"hqr_node": "M5", "hqr_top": "M9"}[args.level]
    supply_pins = {box.getTechLayer().getName() for bterm in block.getBTerms()
                   if bterm.getSigType() in ("POWER", "GROUND")
                   for pin in bterm.getBPins() for box in pin.getBoxes()}
    check.require(supply_pins == {supply_layer}, f"supply pins on {sorted(supply_pins)}, {supply_layer} wanted")

    # SLOTS
    if args.slots:
        text = open(args.slots).read()
        share = float(re.search(r"slots_within_radius_pct (\S+)", text).group(1))
        check.require(share >= 95.0, f"{share:.1f}% of slotted registers within 2 um of their slots, 95% wanted")

    if check.failures:
        print(f"check_floorplan: {len(check.failures)} failed")
        sys.exit(1)
    print("check_floorplan: all passed")


if __name__ == "__main__":
    # openroad -python exits with 0 after an uncaught exception
    try:
        main()
    except Exception as error:
        print(f"check_floorplan: FAIL could not run: {error!r}")
        sys.exit(1)
