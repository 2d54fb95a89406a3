"""Usage: $PYTHON_EXE runs/picture.py DATABASE.odb OUTPUT.png

Draws a routed tile or top with its cells coloured by unit and its pins as
bands on the die edges.
"""
import collections
import math
import os
import re
import struct
import subprocess
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from slots import classify

# UNITS BY NAME
# First match wins. Both levels are synthesised flat, but registers and
# macros keep their hierarchical names.
UNITS = {
    "hqr_node": [
        ("chain ports", r"(in_|chain_out_)", "#404040"),
        ("R/z bank a", r"u_columns\.rz_bank_a", "#1f77b4"),
        ("antenna bank", r"u_columns\.ant_bank", "#2ca02c"),
        ("reflector", r"u_reflector", "#d62728"),
        ("lane 0", r"u_lanes\.g_lane\[0\]", "#ff7f0e"),
        ("lane 1", r"u_lanes\.g_lane\[1\]", "#9467bd"),
        ("accumulators", r"u_lanes\.acc", "#8c564b"),
        ("R/z bank b", r"u_columns\.rz_bank_b", "#17becf"),
        ("norm", r"u_norm", "#e377c2"),
        ("scale", r"u_scale", "#bcbd22"),
        ("sequencer", r"u_seq", "#000080"),
        ("rows input", r"rows_", "#7b4173"),
    ],
    "hqr_top": [
        ("chain ports", r"u_chain_", "#404040"),
        ("rows input", r"u_rows_in", "#7b4173"),
        ("feeders", r"g_feeder", "#e6550d"),
        ("reflector stores", r"g_store", "#31a354"),
        ("reflector port", r"u_refl_port", "#d62728"),
        ("register port", r"u_regport", "#1f77b4"),
        ("reset", r"u_reset_pipe", "#e377c2"),
    ],
}
MACROS = {
    "hqr_node": [],
    "hqr_top": [
        ("tiles", r"u_node_", "#c6dbef"),
        ("feeder SRAMs", r"g_feeder", "#fdd0a2"),
        ("reflector SRAMs", r"g_store", "#c7e9c0"),
    ],
}
CLOCK = r"(clkbuf|clkload|hqr_tap|hqr_trunk|hqr_column|hqr_clk|hqr_gate)|.*u_icg"
CLOCK_COLOUR = "#e0e0e0"
UNTRACED_COLOUR = "#a0a0a0"

PORTS = [
    ("chain", r"chain_", "#404040"),
    ("rows", r"rows_", "#7b4173"),
    ("reg port", r"reg_", "#1f77b4"),
    ("reflector", r"refl_", "#d62728"),
    ("scan", r"scan_", "#17becf"),
    ("other", r"", "#a0a0a0"),
]

# Pixels per micron: two pixels per 0.27 um row in the tile, which avoids
# moire between the rows and the pixels, and about 1000 pixels across the top.
SCALE = {"hqr_node": 2 / 0.27, "hqr_top": 0.8}
NOTE = {
    "hqr_node": "logic in a tint of the unit it feeds, registers dark and light by bit slice",
    "hqr_top": "logic in the colour of the unit it feeds, feeders and stores dark and light by index",
}

DUMP = """read_db {database}
set block [ord::get_db_block]
set out [open {text} w]
set die [$block getDieArea]
puts $out "design [$block getName] [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {{
  set type [[$inst getMaster] getType]
  if {{$type ne "CORE" && $type ne "BLOCK"}} continue
  set box [$inst getBBox]
  puts $out "cell [$inst getName] $type [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
foreach net [$block getNets] {{
  if {{[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32}} continue
  set driver -
  set loads {{}}
  foreach iterm [$net getITerms] {{
    if {{[$iterm isOutputSignal]}} {{
      set driver [[$iterm getInst] getName]
    }} else {{
      lappend loads [[$iterm getInst] getName]
    }}
  }}
  puts $out "net $driver $loads"
}}
foreach bterm [$block getBTerms] {{
  if {{[$bterm getSigType] ne "SIGNAL"}} continue
  set box [$bterm getBBox]
  puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
close $out
"""


def mix(colour, other, amount):
    channels = zip(*[[int(c[i:i + 2], 16) for i in (1, 3, 5)] for c in (colour, other)])
    return "#" + "".join(f"{round(a + (b - a) * amount):02x}" for a, b in channels)


# DUMP FROM THE DATABASE
database, picture = sys.argv[1], sys.argv[2]
os.makedirs("build/picture", exist_ok=True)
stem = os.path.join("build/picture", os.path.splitext(os.path.basename(picture))[0])
with open(stem + ".tcl", "w") as handle:
    handle.write(DUMP.format(database=os.path.abspath(database), text=stem + ".txt"))
subprocess.run(["openroad", "-no_splash", "-threads", "2", "-exit", stem + ".tcl"],
               check=True, stdout=subprocess.DEVNULL)

cells, nets, pins = {}, [], []
for line in open(stem + ".txt"):
    words = line.replace("\\", "").split()
    if words[0] == "design":
        design, dbu = words[1], int(words[2])
        die = db.Box(*map(int, words[3:7]))
    elif words[0] == "cell":
        cells[words[1]] = (words[2], db.Box(*map(int, words[3:7])))
    elif words[0] == "net":
        nets.append(words[1:])
    elif words[0] == "pin":
        pins.append((words[1], db.Box(*map(int, words[2:6]))))

# REGISTERS AND MACROS BY NAME
# A label is a unit and a tone, which alternates by bit slice in the tile and
# by feeder and store in the top.
units = UNITS[design]
named, clock = {}, set()
slices = classify(list(cells))
for name, (kind, box) in cells.items():
    unit = next((i for i, (_, pattern, _) in enumerate(units) if re.match(pattern, name)), None)
    index = re.search(r"\[(\d+)\]", name)
    if re.match(CLOCK, name):
        clock.add(name)
    elif unit is None:
        continue
    elif name in slices:
        named[name] = (unit, slices[name][1] % 2)
    elif design == "hqr_top" and index:
        named[name] = (unit, int(index[1]) % 2)
    else:
        named[name] = (unit, 0)

# LOGIC BY THE CELLS IT DRIVES
# Logic takes the label that most of the cells it drives carry, one level
# further back from the registers each round. Cells that reach no register
# forward, such as output port logic, then take the label of their drivers.
# An SRAM votes for its feeder or store, while a tile has no unit.
fanout = collections.defaultdict(list)
fanin = collections.defaultdict(list)
for driver, *loads in nets:
    fanout[driver] += loads
    for load in loads:
        fanin[load].append(driver)
labels = dict(named)
for neighbours in [fanout] * 30 + [fanin] * 10:
    votes = {}
    for name in cells:
        if name not in labels and name not in clock:
            counts = collections.Counter(labels[other] for other in neighbours[name] if other in labels)
            if counts:
                votes[name] = counts.most_common(1)[0][0]
    labels.update(votes)

# LAYERS
# Registers are drawn in their unit's colour or a darker tone of it. In the
# tile, logic is drawn in a light tint, so that the register columns and
# slices stand out; in the top the cells are too small for that.
layout = db.Layout()
layout.dbu = 1 / dbu
top = layout.create_cell(design)
styles = []


def layer(fill, frame=None):
    index = layout.layer(len(styles), 0)
    styles.append((fill, frame or fill))
    return top.shapes(index)


layer("#ffffff", "#000000").insert(die)
clock_shapes = layer(CLOCK_COLOUR)
untraced = layer(UNTRACED_COLOUR)
fills = {}
for unit, (_, _, colour) in enumerate(units):
    fills[unit, 0] = layer(colour)
    fills[unit, 1] = layer(mix(colour, "#000000", 0.35))
    fills[unit, "logic"] = layer(mix(colour, "#ffffff", 0.5))
macros = MACROS[design]
macro_shapes = [layer(colour, "#000000") for _, _, colour in macros]

# CELLS
for name, (kind, box) in cells.items():
    if kind == "BLOCK":
        macro = next(i for i, (_, pattern, _) in enumerate(macros) if re.match(pattern, name))
        macro_shapes[macro].insert(box)
    elif name in clock:
        clock_shapes.insert(box)
    elif name in named or (name in labels and design == "hqr_top"):
        fills[labels[name]].insert(box)
    elif name in labels:
        fills[labels[name][0], "logic"].insert(box)
    else:
        untraced.insert(box)

# PORTS
# Pins are drawn as ticks outside the die edge, so that each interface
# shows as a band.
scale = SCALE[design]
pixel = round(dbu / scale)
tick = 14 * pixel
port_shapes = [layer(colour) for _, _, colour in PORTS]
used_ports = set()
for name, box in pins:
    group = next(i for i, (_, pattern, _) in enumerate(PORTS) if re.match(pattern, name))
    used_ports.add(group)
    centre = box.center()
    half = max(box.width(), box.height(), pixel) // 2
    gaps = {"west": box.left - die.left, "east": die.right - box.right,
            "south": box.bottom - die.bottom, "north": die.top - box.top}
    side = min(gaps, key=gaps.get)
    if side in ("west", "east"):
        x = die.left - tick if side == "west" else die.right
        port_shapes[group].insert(db.Box(x, centre.y - half, x + tick, centre.y + half))
    else:
        y = die.bottom - tick if side == "south" else die.top
        port_shapes[group].insert(db.Box(centre.x - half, y, centre.x + half, y + tick))

# LEGEND AND TILE NAMES
entries = [(name, colour) for name, _, colour in macros]
entries += [(name, colour) for unit, (name, _, colour) in enumerate(units)
           if any(label[0] == unit for label in labels.values())]
entries += [("clock tree", CLOCK_COLOUR), ("not traced", UNTRACED_COLOUR)]
entries += [(f"{PORTS[group][0]} pins", PORTS[group][2]) for group in sorted(used_ports)]
text_height = 13 * pixel
ink = layer("#000000")


def text(string):
    """Polygons of a string in capitals, 0.7 um high at unit magnification."""
    return db.TextGenerator.default_generator().text(string.upper(), layout.dbu, text_height * layout.dbu / 0.7)


words = [text(name) for name, _ in entries]
column_width = max(word.bbox().width() for word in words) + 3 * text_height
columns = max(1, (die.width() + 2 * tick) // column_width)
for number, ((name, colour), word) in enumerate(zip(entries, words)):
    x = die.left - tick + number % columns * column_width
    y = die.bottom - 2 * tick - (number // columns + 1) * 2 * text_height
    layer(colour).insert(db.Box(x, y, x + text_height, y + text_height))
    ink.insert(word.moved(x + 2 * text_height, y))
ink.insert(text(NOTE[design]).moved(die.left - tick, y - 2 * text_height))
if design == "hqr_top":
    for name, (kind, box) in cells.items():
        if name.startswith("u_node_"):
            word = text(f"node {name[7:]}")
            ink.insert(word.moved(box.center() - word.bbox().center()))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for number, (fill, frame) in enumerate(styles):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# Frame the drawing on whole rows from the die origin.
bounds = top.bbox().enlarged(2 * pixel, 2 * pixel)
row = round(0.27 * dbu)
bottom = die.bottom - math.ceil((die.bottom - bounds.bottom) / row) * row
width, height = math.ceil(bounds.width() / pixel), math.ceil((bounds.top - bottom) / pixel)
window = db.Box(bounds.left, bottom, bounds.left + width * pixel, bottom + height * pixel)
image = view.get_pixels_with_options(width, height, 0, 1, 0, window.to_dtype(layout.dbu))

# PALETTE PNG
# The drawing has a few dozen flat colours, so an indexed PNG is about half
# the size of the RGB one that klayout writes.
colours, data = {}, bytearray()
for y in range(height):
    data.append(0)
    for x in range(width):
        data.append(colours.setdefault(image.pixel(x, y) & 0xffffff, len(colours)))


def chunk(kind, payload):
    return struct.pack(">I", len(payload)) + kind + payload + struct.pack(">I", zlib.crc32(kind + payload))


with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    handle.write(chunk(b"PLTE", b"".join(colour.to_bytes(3, "big") for colour in colours)))
    handle.write(chunk(b"IDAT", zlib.compress(bytes(data), 9)))
    handle.write(chunk(b"IEND", b""))
