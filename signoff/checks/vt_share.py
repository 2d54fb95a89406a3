#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

NAME = "vt_share"
LIMIT_PCT = 32.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

MASTERS_TCL = """
read_db {odb}
foreach inst [[ord::get_db_block] getInsts] {{
  dict incr used [[$inst getMaster] getName]
}}
puts "TOP [[ord::get_db_block] getName]"
dict for {{master count}} $used {{
  puts "MASTER $master $count"
}}
"""


class CheckError(Exception):
    pass


def database_masters(path, work):
    """(top name, {master: count}) of an OpenROAD database."""
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "masters.tcl")
    with open(script, "w") as stream:
        stream.write(MASTERS_TCL.format(odb=path))
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                             capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad timed out reading {path}")
    top = re.findall(r"^TOP (\S+)$", run.stdout, re.M)
    masters = {name: int(count) for name, count in re.findall(r"^MASTER (\S+) (\d+)$", run.stdout, re.M)}
    if run.returncode or len(top) != 1 or not masters:
        last = (run.stderr or run.stdout).strip().splitlines()[-1:]
        raise CheckError(f"openroad could not list the cells of {path} (status {run.returncode}) {' '.join(last)}")
    return top[0], masters


def netlist_masters(path):
    """(top name, {master: count}) of a netlist, with lower modules expanded."""
    modules = netlist.read(path)
    top = netlist.top_module(modules)

    def expand(name):
        counts = collections.Counter()
        for cell, _, _ in modules[name].instances:
            if cell in modules:
                counts.update(expand(cell))
            else:
                counts[cell] += 1
        return counts

    return top, dict(expand(top))


def masters_of(path, work):
    if not os.path.isfile(path) or not os.path.getsize(path):
        raise CheckError(f"missing or empty file {path}")
    if path.endswith(".odb"):
        return database_masters(path, work)
    return netlist_masters(path)


def tally(masters):
    """{flavour: count} of the standard cells, and {macro: count} of the rest."""
    flavours = collections.Counter()
    macros = collections.Counter()
    for master, count in masters.items():
        match = netlist.STANDARD_CELL.search(master)
        if match:
            if not netlist.PHYSICAL_CELL.match(master):
                flavours[FLAVOURS[match.group(1)]] += count
        else:
            macros[master] += count
    return flavours, macros


def main():
    parser = argparse.ArgumentParser(
        description="Share of SLVT cells in each level and over the chip.",
        usage="signoff/checks/vt_share.py --top build/signoff/hqr_top/layout/final.v "
              "--block build/signoff/hqr_node/layout/final.v")
    parser.add_argument("--top", required=True, help="the top's netlist (.v) or database (.odb)")
    parser.add_argument("--block", action="append", default=[], help="a hardened block's netlist or database")
    args = parser.parse_args()
    work = "build/checks/vt_share"

    levels = []
    for path in args.block + [args.top]:
        name, masters = masters_of(path, work)
        flavours, macros = tally(masters)
        levels.append((name, flavours, macros))

    top_name, top_flavours, top_macros = levels[-1]
    chip = collections.Counter(top_flavours)
    for name, flavours, _ in levels[:-1]:
        copies = top_macros.get(name, 0)
        if not copies:
            raise CheckError(f"{top_name} holds no copy of {name}")
        for flavour, count in flavours.items():
            chip[flavour] += copies * count

    rows = [(name if name != top_name else f"{name} own", flavours) for name, flavours, _ in levels]
    rows.append(("chip", chip))
    print(f"{'level':<14} {'cells':>9} {'LVT':>9} {'RVT':>9} {'SLVT':>9} {'SLVT_%':>7}")
    failed = []
    for name, flavours in rows:
        total = sum(flavours.values())
        if not total:
            raise CheckError(f"{name} has no standard cell")
        share = 100.0 * flavours["SLVT"] / total
        print(f"{name:<14} {total:>9} {flavours['LVT']:>9} {flavours['RVT']:>9} {flavours['SLVT']:>9} {share:>7.2f}")
        if share > LIMIT_PCT:
            failed.append(f"{name} {share:.2f}%")
    for name, _, macros in levels:
        if macros:
            print(f"{NAME}: {name} also holds " + ", ".join(f"{count} {macro}" for macro, count in sorted(macros.items())))
    if failed:
        print(f"{NAME}: over the {LIMIT_PCT:g}% limit: {', '.join(failed)}")
        print(f"{NAME} FAIL")
        return 1
    print(f"{NAME} PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, netlist.NetlistError, OSError) as error:
        print(f"{NAME}: {error}")
        print(f"{NAME} FAIL")
        sys.exit(1)
