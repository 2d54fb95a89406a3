#!/usr/bin/env python3
import argparse
import json
import math
import re

ROW = 0.270
SITE = 0.054
M4_TRACK = (0.012, 0.048)
M5_TRACK = (0.012, 0.048)
EDGE_KEEPOUT = 1.08  # die edge to core, four rows: room for pins and the top's channel wiring
CORE = (135.054, 135.000)  # frozen with run node-4's outline: die 137.214 x 137.16 um
SLICES = 64
CHAIN_SIDEBAND = ["valid", "tag[0]", "tag[1]", "tag[2]", "tag[3]"]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
                macro = None
    return sizes


def netlist(path, top):
    text = open(path).read()
    body = re.search(r"module\s+\\?%s\b(.*?)endmodule" % re.escape(top), text, re.S).group(1)
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+?)\s*;", body, re.M):
        if msb:
            bits = range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)
            ports += [(f"{name}[{bit}]", direction) for bit in bits]
        else:
            ports.append((name, direction))
    cells = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", body, re.M)
    return ports, [cell for cell in cells if cell not in ("module", "input", "output", "wire", "assign")]


def snap(value, grid, offset=0.0, down=False):
    steps = (value - offset) / grid
    steps = math.floor(steps + 1e-9) if down else round(steps)
    return round(offset + steps * grid, 4)


def scan_twin(cell, scan_cell):
    match = re.match(r"DFFHQNx(\d)_(ASAP7_75t_\w+)", cell)
    if not match:
        return None
    return scan_cell.replace("x1_", f"x{match.group(1)}_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilisation", type=float, required=True)
    parser.add_argument("--growth", type=float, required=True)
    parser.add_argument("--scan-cell", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    ports, cells = netlist(args.netlist, args.top)

    # AREA
    synthesised = sum(sizes[cell] for cell in cells)
    flops = [cell for cell in cells if scan_twin(cell, args.scan_cell)]
    scan_delta = sum(sizes[scan_twin(cell, args.scan_cell)] - sizes[cell] for cell in flops)
    scanned = synthesised + scan_delta
    placed = scanned * (1 + args.growth)
    core_w, core_h = CORE
    die_w = round(core_w + 2 * EDGE_KEEPOUT, 3)
    die_h = round(core_h + 2 * EDGE_KEEPOUT, 3)
    core = [EDGE_KEEPOUT, EDGE_KEEPOUT, EDGE_KEEPOUT + core_w, EDGE_KEEPOUT + core_h]
    print(f"tile_plan: {len(cells)} cells, {synthesised:.0f} um2 synthesised, "
          f"{len(flops)} flops to scan (+{scan_delta:.0f} um2), {scanned:.0f} um2 scanned")
    utilisation = placed / (core_w * core_h)
    print(f"tile_plan: +{args.growth:.0%} growth gives {placed:.0f} um2 placed, {utilisation:.1%} of the "
          f"{core_w:.3f} x {core_h:.3f} um core (planned {args.utilisation:.0%}), die {die_w} x {die_h} um")

    # CHAIN PINS AND SLICES
    heights = SLICES + len(CHAIN_SIDEBAND)
    pitch = snap(core_h / heights, M4_TRACK[1], 0.0, down=True)
    first = core[1] + (core_h - pitch * heights) / 2 + pitch / 2
    levels = [snap(first + index * pitch, M4_TRACK[1], M4_TRACK[0]) for index in range(heights)]
    print(f"tile_plan: {SLICES} slices at a pitch of {pitch} um from y = {levels[0]}")
    names = [f"data[{bit}]" for bit in range(SLICES)] + CHAIN_SIDEBAND
    pins = []
    for level, name in zip(levels, names):
        pins.append({"name": f"chain_in_{name}", "edge": "west", "layer": "M4", "x": 0.0, "y": level})
        pins.append({"name": f"chain_out_{name}", "edge": "east", "layer": "M4", "x": die_w, "y": level})

    # SOUTH PINS
    # Rows in the western half, reflectors and status in the eastern half, clock and reset at the centre.
    port_names = [name for name, _ in ports]
    south = [name for name in port_names if not name.startswith("chain_")]

    def pick(*patterns):
        chosen = []
        for pattern in patterns:
            chosen += [name for name in south if re.fullmatch(pattern, name) and name not in chosen]
        return chosen

    def bit_order(names):
        return sorted(names, key=lambda name: (re.sub(r"\[\d+\]", "", name),
                                               int((re.findall(r"\[(\d+)\]", name) or ["0"])[0])))

    # NORTH PINS
    # The chains' ports face the top's north edge, where the top's scan ports
    # stand over each tile. On the south edge they were 290 um of top wire
    # from those ports, and missed the shift path's input budget at 1 GHz by
    # 41.5 ps (run top-9, global route).
    north = bit_order([name for name in port_names if re.fullmatch(r"scan_in\[\d+\]", name)]) + \
        bit_order([name for name in port_names if re.fullmatch(r"scan_out\[\d+\]", name)])
    north_pitch = 0.96
    start = die_w / 2 - (len(north) - 1) / 2 * north_pitch
    for index, name in enumerate(north):
        x = snap(start + index * north_pitch, M5_TRACK[1], M5_TRACK[0])
        pins.append({"name": name, "edge": "north", "layer": "M5", "x": x, "y": die_h})
    south = [name for name in south if name not in north]

    west_group = pick("scan_en") + pick("rows_start") + \
        bit_order(pick(r"rows_tag\[\d+\]")) + pick("rows_valid") + bit_order(pick(r"rows_data\[\d+\]"))
    centre = pick("clk", "rst_n")
    east_group = pick("refl_valid") + bit_order(pick(r"refl_data\[\d+\]")) + pick(r"stat_.*")
    unplaced = set(south) - set(west_group + centre + east_group)
    if unplaced:
        raise SystemExit(f"tile_plan: no edge for ports {sorted(unplaced)}")

    middle = die_w / 2
    gap = 2.0
    west_span = (core[0], middle - gap)
    east_span = (middle + gap, core[2])
    for group, (start, end) in ((west_group, west_span), (east_group, east_span)):
        step = (end - start) / len(group)
        for index, name in enumerate(group):
            x = snap(start + (index + 0.5) * step, M5_TRACK[1], M5_TRACK[0])
            pins.append({"name": name, "edge": "south", "layer": "M5", "x": x, "y": 0.0})
    for offset, name in zip((-0.48, 0.48), centre):
        pins.append({"name": name, "edge": "south", "layer": "M5",
                     "x": snap(middle + offset, M5_TRACK[1], M5_TRACK[0]), "y": 0.0})

    missing = set(port_names) - {pin["name"] for pin in pins}
    if missing:
        raise SystemExit(f"tile_plan: ports without a pin {sorted(missing)}")

    plan = {
        "die": [0.0, 0.0, die_w, die_h],
        "core": core,
        "utilisation": args.utilisation,
        "growth": args.growth,
        "scanned_area_um2": round(scanned, 1),
        "slice_pitch": pitch,
        "slices": levels[:SLICES],
        "pins": pins,
    }
    with open(args.out + ".json", "w") as file:
        json.dump(plan, file, indent=1)
    with open(args.out + ".tcl", "w") as file:
        file.write(f"set ::env(DIE_AREA) {{{' '.join(map(str, plan['die']))}}}\n")
        file.write(f"set ::env(CORE_AREA) {{{' '.join(map(str, core))}}}\n")
        file.write("set ::hqr_pins {\n")
        for pin in pins:
            file.write(f"  {{{pin['name']} {pin['edge']} {pin['layer']} {pin['x']} {pin['y']}}}\n")
        file.write("}\n")


if __name__ == "__main__":
    main()
