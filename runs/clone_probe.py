"""Usage: openroad -no_splash -exit -python runs/clone_probe.py DB.odb [DB.odb ...]

For every clock gate clone (an ICG whose name starts with clone_) in each
database: where it stands, the net on its clock pin, where its original
stands, and each register that it clocks with the nets on that register's
pins, the top's ports that those nets reach and, for a port buffer on the
register's output, the port behind it. Written to find why the top's gate
clones stood far from their leaf buffers (runs/top-13.rst).
"""
import sys

import odb


def port_behind(block, inst):
    """Ports on the output net of a one-output cell (a port buffer)."""
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return [b.getName() for b in iterm.getNet().getBTerms()]
    return []


def main(paths):
    if not paths:
        sys.exit(__doc__)
    for path in paths:
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock()
        dbu = block.getDbUnitsPerMicron()
        print(f"== {path}")
        clones = 0
        for inst in block.getInsts():
            name = inst.getName()
            if not name.startswith("clone_") or not inst.getMaster().getName().startswith("ICG"):
                continue
            clones += 1
            x, y = inst.getLocation()
            clock = inst.findITerm("CLK").getNet()
            original = block.findInst(name.split("_", 2)[2])
            where = "missing"
            if original is not None:
                ox, oy = original.getLocation()
                where = f"({ox / dbu:.1f}, {oy / dbu:.1f})"
            print(f"{name} at ({x / dbu:.1f}, {y / dbu:.1f}), CLK on "
                  f"{clock.getName() if clock else 'no net'}, original at {where}")
            gated = inst.findITerm("GCLK").getNet()
            for load in gated.getITerms() if gated else []:
                if not load.isInputSignal():
                    continue
                register = load.getInst()
                rx, ry = register.getLocation()
                print(f"  clocks {register.getName()} at ({rx / dbu:.1f}, {ry / dbu:.1f})")
                for pin in register.getITerms():
                    net = pin.getNet()
                    if net is None or pin.getSigType() in ("POWER", "GROUND"):
                        continue
                    ports = [b.getName() for b in net.getBTerms()]
                    for peer in net.getITerms():
                        if peer.getInst() != register and peer.isInputSignal() \
                                and peer.getInst().getName().startswith("output"):
                            ports += port_behind(block, peer.getInst())
                    print(f"    {pin.getMTerm().getName()} on {net.getName()}"
                          + (f", reaches {', '.join(ports)}" if ports else ""))
        print(f"{clones} clock gate clones")
        odb.dbDatabase.destroy(db)


if __name__ == "__main__":
    main(sys.argv[1:])
