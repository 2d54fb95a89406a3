#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

M4_TRACK = (0.012, 0.048)
M5_TRACK = (0.012, 0.048)
NODES = 8
CHANNEL_MAX = 12.0  # between tiles
CHANNEL_MIN = 11.0
CORE = (1229.04, 409.86)  # run top-7's core: die 1231.2 x 412.02 um
END_COLUMN = 24.0  # chain port registers and the chain input logic
LOGIC_COLUMN = 20.0  # west of each SRAM, facing its pins
SRAM_GAP = 2.16  # between the macro rows: the SRAMs' halo
BAND = 20.0  # least height of the north and south bands
EDGE_KEEPOUT = 1.08
ROWS_PITCH = 0.96


def lef_macro(path, name):
    text = open(path).read()
    body = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (re.escape(name), re.escape(name)), text, re.S).group(1)
    width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups())
    pins = {}
    for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\S+", body, re.S):
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin_body)
        if rect:
            x0, y0, x1, y1 = map(float, rect.groups())
            pins[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return width, height, pins


def ports(path, top):
    text = open(path).read()
    body = re.search(r"module\s+\\?%s\b(.*?)endmodule" % re.escape(top), text, re.S).group(1)
    found = []
    for msb, lsb, name in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+?)\s*;", body, re.M):
        if msb:
            found += [f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
        else:
            found.append(name)
    return found


def snap(value, grid, offset=0.0):
    return round(offset + round((value - offset) / grid) * grid, 4)


def bit(name):
    found = re.findall(r"\[(\d+)\]", name)
    return int(found[0]) if found else -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tile_w, tile_h, tile_pins = lef_macro(args.tile_lef, "hqr_node")
    sram_w, sram_h, _ = lef_macro(args.sram_lef, "fakeram_256x64")
    names = ports(args.netlist, args.top)

    # OUTLINE
    # West to east: end column, 8 tiles with 7 channels, end column. North to
    # south: north band, tiles, reflector stores, feeder SRAMs, south band.
    # The outline is frozen (the specification's die area goal), so a wider
    # tile narrows the channels.
    core_w, core_h = CORE
    channel = (core_w - 2 * END_COLUMN - NODES * tile_w) / (NODES - 1)
    if not CHANNEL_MIN <= channel <= CHANNEL_MAX:
        sys.exit(f"top_plan: a {tile_w} um tile leaves channels of {channel:.3f} um, "
                 f"outside {CHANNEL_MIN} to {CHANNEL_MAX} um")
    rows_h = tile_h + 2 * sram_h + 3 * SRAM_GAP
    if core_h < rows_h + 2 * BAND:
        sys.exit(f"top_plan: a {tile_h} um tile leaves bands under {BAND} um")
    band = (core_h - rows_h) / 2
    die = [0.0, 0.0, round(core_w + 2 * EDGE_KEEPOUT, 3), round(core_h + 2 * EDGE_KEEPOUT, 3)]
    core = [EDGE_KEEPOUT, EDGE_KEEPOUT, EDGE_KEEPOUT + core_w, EDGE_KEEPOUT + core_h]
    print(f"top_plan: tile {tile_w} x {tile_h} um, die {die[2]} x {die[3]} um "
          f"({die[2] / die[3]:.2f}:1), bands {band:.1f} um")

    # MACROS
    macros = []
    feeder_y = core[1] + band + SRAM_GAP
    store_y = feeder_y + sram_h + SRAM_GAP
    # Macro origins sit on the 48 nm routing grid in both directions, so that
    # the tile's and the SRAMs' pins, drawn on their own tracks, stay on the
    # top's tracks. Off it by 6 nm, every tile's chain_in_data[0] had no
    # access point in detailed routing (DRT-0073, run top-5).
    grid = M4_TRACK[1]
    tile_y = snap(store_y + sram_h + SRAM_GAP, grid)
    for node in range(NODES):
        tile_x = round(math.floor((core[0] + END_COLUMN + node * (tile_w + channel)) / grid) * grid, 4)
        sram_x = snap(tile_x + LOGIC_COLUMN, grid)
        macros.append({"name": f"u_node_{node}", "x": tile_x, "y": tile_y, "orient": "R0"})
        macros.append({"name": f"g_store[{node}].u_store.u_sram.u_ram", "x": sram_x,
                       "y": snap(store_y, grid), "orient": "R0"})
        macros.append({"name": f"g_feeder[{node}].u_feeder.u_sram.u_ram", "x": sram_x,
                       "y": snap(feeder_y, grid), "orient": "R0"})

    # PINS
    pins = []
    west = [name for name in names if name.startswith("chain_in_")]
    east = [name for name in names if name.startswith("chain_out_")]
    for name in west:
        y = snap(tile_y + tile_pins[name][1], M4_TRACK[1], M4_TRACK[0])
        pins.append({"name": name, "edge": "west", "layer": "M4", "x": 0.0, "y": y})
    for name in east:
        y = snap(tile_y + tile_pins[name][1], M4_TRACK[1], M4_TRACK[0])
        pins.append({"name": name, "edge": "east", "layer": "M4", "x": die[2], "y": y})

    def spread(group, start, end, edge):
        step = (end - start) / max(len(group), 1)
        for index, name in enumerate(group):
            x = snap(start + (index + 0.5) * step, M5_TRACK[1], M5_TRACK[0])
            pins.append({"name": name, "edge": edge, "layer": "M5", "x": x,
                         "y": 0.0 if edge == "south" else die[3]})

    # South: the rows port in one group at the middle, beside the rows input
    # logic. Spread over the whole edge, rows_tready's register sat 977 um
    # from rst_n, which it samples in the same cycle (run top-6: -302 ps).
    south = sorted((name for name in names if name.startswith("rows_")), key=lambda n: (n.split("[")[0], bit(n)))
    half_span = len(south) * ROWS_PITCH / 2
    spread(south, die[2] / 2 - half_span, die[2] / 2 + half_span, "south")

    # North: the register port, scan_en and the reg_clk chain west of the clock,
    # the reflector port east of it, each tile's chains over that tile, and
    # each of the top's five clk chains over the fifth of the die that the
    # stitcher gives it.
    middle = die[2] / 2
    register = sorted((n for n in names if n.startswith("reg_")), key=lambda n: (n.split("[")[0], bit(n)))
    reflector = sorted((n for n in names if n.startswith("refl_")), key=lambda n: (n.split("[")[0], bit(n)))
    spread(register + ["scan_en", "scan_in[37]", "scan_out[37]"], core[0] + END_COLUMN / 2, middle - 4.0, "north")
    spread(reflector, middle + 4.0, core[2] - END_COLUMN / 2, "north")
    for offset, name in zip((-0.96, 0.96), ("clk", "rst_n")):
        pins.append({"name": name, "edge": "north", "layer": "M5",
                     "x": snap(middle + offset, M5_TRACK[1], M5_TRACK[0]), "y": die[3]})
    groups = []
    for node in range(NODES):
        centre = core[0] + END_COLUMN + node * (tile_w + channel) + tile_w / 2
        groups.append((centre, [f"scan_in[{4 * node + c}]" for c in range(4)]
                       + [f"scan_out[{4 * node + c}]" for c in range(4)]))
    for chain in range(5):
        centre = core[0] + (chain + 0.5) * core_w / 5
        groups.append((centre, [f"scan_in[{32 + chain}]", f"scan_out[{32 + chain}]"]))
    taken = {pin["x"] for pin in pins if pin["edge"] == "north"}
    for centre, group in groups:
        x = snap(centre - len(group) / 2 * 0.48, M5_TRACK[1], M5_TRACK[0])
        for name in group:
            while any(abs(x - other) < 0.2 for other in taken):
                x = round(x + M5_TRACK[1], 4)
            pins.append({"name": name, "edge": "north", "layer": "M5", "x": x, "y": die[3]})
            taken.add(x)
            x = round(x + 0.48, 4)

    missing = set(names) - {pin["name"] for pin in pins}
    if missing:
        raise SystemExit(f"top_plan: ports without a pin {sorted(missing)}")

    plan = {"die": die, "core": core, "tile": [tile_w, tile_h], "band": band, "macros": macros, "pins": pins}
    with open(args.out + ".json", "w") as file:
        json.dump(plan, file, indent=1)
    with open(args.out + ".tcl", "w") as file:
        file.write(f"set ::env(DIE_AREA) {{{' '.join(map(str, die))}}}\n")
        file.write(f"set ::env(CORE_AREA) {{{' '.join(map(str, core))}}}\n")
        file.write("set ::hqr_macros {\n")
        for macro in macros:
            file.write(f"  {{{macro['name']} {macro['x']} {macro['y']} {macro['orient']}}}\n")
        file.write("}\nset ::hqr_pins {\n")
        for pin in pins:
            file.write(f"  {{{pin['name']} {pin['edge']} {pin['layer']} {pin['x']} {pin['y']}}}\n")
        file.write("}\n")


if __name__ == "__main__":
    main()
