#!/usr/bin/env python3
"""The flow's KLayout deck on small windows of the top's power grid, from a database before detailed routing.

Usage: nice -n 5 $PYTHON_EXE flow/scripts/grid_probe.py ODB OUT [NAME=X,Y ...]
  X,Y is a window's lower-left corner in um (15 um squares); without windows, the five of runs/top-9-grid-probe.rst.
  HQR_NODE_GDS and HQR_NODE_VIEWS name the tile's stream and abstract as in flow/hqr_top/config.mk.
Prints markers per rule and window, and fails when the deck cannot run or a marker lies outside the known classes.
"""
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db
import klayout.rdb as rdb

FLOW = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW / "platforms/asap7"
DECK = PLATFORM / "drc/asap7.lydrc"
NODE_GDS = Path(os.environ.get("HQR_NODE_GDS", "build/orfs/results/asap7/hqr_node/base/6_final.gds"))
NODE_LEF = Path(os.environ.get("HQR_NODE_VIEWS", "build/views/hqr_node")) / "hqr_node.lef"
SRAM = "fakeram_256x64"
CUTS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}  # GDS layers

SIZE_UM = 15.0
MARGIN_UM = 3.0  # shapes this far round a window are copied too, so that its own markers see their neighbours
WHOLE_UM = 20.0  # instances up to this size are copied whole, never cut
THREADS = 3
DECK_LIMIT_S = 1800

# Lower-left corners (um) over the die of run top-9. Each holds one M8 and one M9 pair of straps.
WINDOWS = {
    "south": (400, 32),  # the south band's rows
    "tile": (528, 240),  # inside tile 3
    "sram": (490, 144),  # store 3's pin edge and its halo
    "spine": (608, 240),  # the channel between tiles 3 and 4
    "west": (16, 240),  # the west end column and tile 0's edge
}
REFERENCE = (90, 100)  # in the tile's own layout, which has no grid above M5


def stock_rules():
    """The rules that sign-off does not judge on ASAP7, since stock blocks break them too (signoff help decks)."""
    home = Path(os.path.realpath(shutil.which("signoff"))).parent.parent
    sys.path.insert(0, str(home))
    from signoff.asap7 import STOCK
    return set(STOCK)


def write_def(odb, out):
    path = out / "hqr_top.def"
    if not path.exists() or path.stat().st_mtime < odb.stat().st_mtime:
        environment = dict(os.environ, PROBE_ODB=str(odb), PROBE_DEF=str(path))
        with open(out / "def.log", "w") as log:
            subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(Path(__file__).with_suffix(".tcl"))],
                           env=environment, stdout=log, stderr=subprocess.STDOUT, check=True)
    return path


def stream(def_path):
    """DEF to layout as the flow's def2stream.py merges it. LEF paths are absolute, since a .lyt counts them
    from the DEF's folder and a missed technology LEF drops the vias with only a warning."""
    tech = db.Technology()
    tech.load(str(PLATFORM / "KLayout/asap7.lyt"))
    options = tech.load_layout_options
    lefs = [PLATFORM / "lef/asap7_tech_1x_201209.lef", *sorted(PLATFORM.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef")),
            NODE_LEF, PLATFORM / f"lef/{SRAM}.lef"]
    options.lefdef_config.lef_files = [str(lef.resolve()) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1  # LEF geometry despite FOREIGN, for the SRAM's pins
    layout = db.Layout()
    layout.read(str(def_path), options)
    top = layout.top_cell()

    # The SRAM has no stream: it keeps its LEF pins, as sign-off draws a black box.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and cell.name != SRAM:
            cell.clear()
    for gds in [*sorted(PLATFORM.glob("gds/asap7sc7p5t_28_*.gds")), NODE_GDS]:
        layout.read(str(gds))
    empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
    if empty:
        sys.exit(f"cells without layout after the merge: {' '.join(empty[:5])}")
    return layout, top


def count_cuts(layout, top):
    cuts = {}
    for cell in layout.each_cell():
        if not cell.name.startswith("VIA_"):
            continue
        placed = sum(1 for each in cell.each_parent_inst() if each.parent_cell_index() == top.cell_index())
        for index in layout.layer_indexes():
            name = layout.get_info(index).name
            if re.fullmatch(r"V\d", name) and cell.shapes(index).size():
                cuts[name] = cuts.get(name, 0) + placed * cell.shapes(index).size()
    return cuts


def deck_layers(text):
    """Drawn layers that the deck reads, and the pin layers of metal and cuts, which count as drawn."""
    numbers = {int(number) for number in re.findall(r"input\((\d+), *0\)", text)}
    return {number: [(number, 0)] + [(number, 251)] * (number >= 18) for number in numbers}


def cut(layout, cell, window, layers, path):
    """Writes every shape near the window, flat, with small instances whole."""
    part = db.Layout()
    part.dbu = layout.dbu
    into = part.create_cell(cell.name)
    wanted = {kind for kinds in layers.values() for kind in kinds}
    targets = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in wanted:
            targets[index] = part.layer(info.layer, 0)
    zone = window.enlarged(MARGIN_UM, MARGIN_UM).to_itype(layout.dbu)
    whole = WHOLE_UM / layout.dbu

    def copy(source, trans):
        local = trans.inverted() * zone
        for index, target in targets.items():
            for shape in source.shapes(index).each_touching(local):
                if not shape.is_text():
                    into.shapes(target).insert(shape.polygon.transformed(trans))
        for instance in source.each_touching_inst(local):
            child = layout.cell(instance.cell_index)
            for member in instance.cell_inst.each_cplx_trans():
                place = trans * member
                outline = child.bbox().transformed(place)
                if not outline.touches(zone):
                    continue
                if outline.width() <= whole and outline.height() <= whole:
                    for index, target in targets.items():
                        into.shapes(target).insert(db.Region(child.begin_shapes_rec(index)).transformed(place))
                else:
                    copy(child, place)

    copy(cell, db.ICplxTrans())

    # The latch-up rule looks 30 um for a tap, twice the window: the nearest tap comes along.
    search = db.RecursiveInstanceIterator(layout, cell, window.enlarged(30, 30).to_itype(layout.dbu))
    search.targets = "TAPCELL*"
    taps = [(found.trans() * found.inst_trans(), found.inst_cell()) for found in search.each()]
    if taps:
        middle = window.center().to_itype(layout.dbu)
        place, tap = min(taps, key=lambda each: (each[1].bbox().transformed(each[0]).center() - middle).length())
        for index, target in targets.items():
            into.shapes(target).insert(db.Region(tap.begin_shapes_rec(index)).transformed(db.ICplxTrans(place)))
    part.write(str(path))

    inside = window.to_itype(layout.dbu)
    return {name: sum(1 for _ in into.shapes(part.layer(number, 0)).each_touching(inside)) for name, number in CUTS.items()}


def sram_pins(layout, top, window):
    """Per SRAM over the window, the box of its pins on each layer (such as M4)."""
    zone = window.to_itype(layout.dbu)
    sram = layout.cell(SRAM)
    found = []
    for instance in top.each_touching_inst(zone):
        if instance.cell_index != sram.cell_index():
            continue
        boxes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype == 251 and sram.shapes(index).size():
                boxes[info.name.split(".")[0]] = sram.bbox_per_layer(index).transformed(instance.cplx_trans).to_dtype(layout.dbu)
        found.append(boxes)
    return found


def run_deck(deck, gds):
    # The deck counts relative paths from its own folder.
    gds = gds.resolve()
    report = gds.with_suffix(".lyrdb")
    report.unlink(missing_ok=True)
    started = time.time()
    with open(gds.with_suffix(".log"), "w") as log:
        try:
            subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                           stdout=log, stderr=subprocess.STDOUT, timeout=DECK_LIMIT_S, check=True)
        except (subprocess.TimeoutExpired, subprocess.CalledProcessError) as failure:
            sys.exit(f"deck on {gds.name} did not finish: {failure}")
    if not report.exists():
        sys.exit(f"deck on {gds.name} wrote no report")
    return report, time.time() - started


def rule_name(category):
    """One of the deck's names is blank, and one runs into its text (V6.AUX.1)."""
    name = category.name().split(" :")[0].strip() or category.description.split(" :")[0].strip()
    half = len(name) // 2
    return name[:half] if name == name[:half] * 2 else name


def markers(report):
    database = rdb.ReportDatabase("")
    database.load(str(report))
    names = {category.rdb_id(): rule_name(category) for category in database.each_category()}
    found = []
    for item in database.each_item():
        box = db.DBox()
        for value in item.each_value():
            for kind in ("box", "polygon", "edge_pair", "edge", "path"):
                if getattr(value, f"is_{kind}")():
                    shape = getattr(value, kind)()
                    box += shape if kind == "box" else shape.bbox()
        found.append((names[item.category_id()], box))
    return found


def classify(rule, box, window, srams, stock):
    if not box.touches(window):
        return "edge"
    layer = rule.split(".")[0]
    if any(layer in pins and box.inside(pins[layer]) for pins in srams):
        return "abstract"
    return "stock" if rule in stock else "other"


def main(odb, out, requested):
    out.mkdir(parents=True, exist_ok=True)
    stock = stock_rules()
    windows = {name: db.DBox(x, y, x + SIZE_UM, y + SIZE_UM) for name, (x, y) in requested.items()}

    # STREAM
    layout, top = stream(write_def(odb, out))
    cuts = count_cuts(layout, top)
    print("cuts placed by the top:", ", ".join(f"{name} {count}" for name, count in sorted(cuts.items())))
    if missing := [name for name in CUTS if not cuts.get(name)]:
        sys.exit(f"the stream has no {' '.join(missing)} cuts: the technology LEF was not read")

    # DECK
    text = ElementTree.parse(DECK).findtext("text")
    deck = out / "deck.drc"
    deck.write_text(re.sub(r"^threads\(\d+\)", f"threads({THREADS})", text, flags=re.M))
    layers = deck_layers(text)
    jobs = [(name, top, box) for name, box in windows.items()]
    jobs.append(("reference", layout.cell("hqr_node"), db.DBox(*REFERENCE, REFERENCE[0] + SIZE_UM, REFERENCE[1] + SIZE_UM)))
    table, listing, beyond = {}, [], 0
    for name, cell, window in jobs:
        gds = out / f"{name}.gds"
        cuts = cut(layout, cell, window, layers, gds)
        report, seconds = run_deck(deck, gds)
        srams = sram_pins(layout, top, window) if cell is top else []
        found = markers(report)
        print(f"{name}: {window} um, {len(found)} markers, {seconds:.0f} s; cuts",
              " ".join(f"{layer} {count}" for layer, count in cuts.items()))
        for rule, box in found:
            kind = classify(rule, box, window, srams, stock)
            table.setdefault(rule, {}).setdefault(name, {}).setdefault(kind, 0)
            table[rule][name][kind] += 1
            listing.append(f"{name} {rule} {kind} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
            beyond += kind == "other" and cell is top
    (out / "markers.txt").write_text("".join(listing))

    # TABLE
    # Each cell is the window's markers by class: s stock, a abstract, o other, e at the edge (outside the window).
    names = [name for name, _, _ in jobs]
    print(f"{'rule':22s}" + "".join(f"{name:>14s}" for name in names) + "  stock")
    for rule in sorted(table):
        cells = []
        for name in names:
            kinds = table[rule].get(name, {})
            cells.append(" ".join(f"{count}{kind[0]}" for kind, count in sorted(kinds.items())) or "-")
        print(f"{rule:22s}" + "".join(f"{each:>14s}" for each in cells) + ("  yes" if rule in stock else "  no"))
    print(f"markers of the top's windows beyond the stock rules, inside the window and outside abstracts: {beyond}")
    return 1 if beyond else 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    chosen = {name: tuple(map(float, place.split(","))) for name, place in (each.split("=") for each in sys.argv[3:])}
    sys.exit(main(Path(sys.argv[1]), Path(sys.argv[2]), chosen or WINDOWS))
