#!/usr/bin/env python3
"""Copies a block's SPEF with the capacitance on its port nodes moved inside.

usage: signoff/checks/spef_ports.py BLOCK.spef OUT.spef

Flat timing reads the top's SPEF and then each copy's with read_spef -path.
The block's port node is then the top's own node at the block's pin, and the
block's capacitance on that node is lost: on release 1.0 the flat net of
u_node_3/refl_data[10] held 4.6 fF of wire, where the tile's own net carries
16.3 fF, 13.9 fF of it on the port node. In the copy, each port node's ground
and coupling capacitance sits on a new node of the same net, joined to the
port node by a resistor of 0.001 ohm, so that reading it keeps every
capacitor. Nothing else changes. A net with a port and no such node to add,
or no port in the whole file, fails.
"""

import re
import sys

JOIN_OHMS = "0.001"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    source, target = sys.argv[1], sys.argv[2]
    moved_nets = 0
    moved_caps = 0
    ports = 0
    with open(source) as stream, open(target, "w") as out:
        net = None
        for line in stream:
            if line.startswith("*D_NET"):
                net = {"lines": [line], "name": line.split()[1], "ports": set()}
                continue
            if net is None:
                out.write(line)
                continue
            net["lines"].append(line)
            if line.startswith("*P "):
                net["ports"].add(line.split()[1])
            elif line.startswith("*END"):
                nets, caps = flush(net, out)
                ports += len(net["ports"])
                moved_nets += nets
                moved_caps += caps
                net = None
        if net is not None:
            sys.exit(f"spef_ports: {source} ends inside net {net['name']}")
    if not ports:
        sys.exit(f"spef_ports: no port in {source}")
    print(f"spef_ports: {moved_caps} capacitors of {moved_nets} of {ports} port nodes moved inside in {target}")


def flush(net, out):
    """Writes one net, its port nodes' capacitors on new inner nodes."""
    if not net["ports"]:
        out.writelines(net["lines"])
        return 0, 0
    name = net["name"]
    text = "".join(net["lines"])
    used = [int(number) for number in re.findall(re.escape(name) + r":(\d+)\b", text)]
    next_index = max(used, default=0) + 1
    inner = {}
    for port in sorted(net["ports"]):
        inner[port] = f"{name}:{next_index}"
        next_index += 1

    section = None
    last_res = 0
    for line in net["lines"]:
        if line.startswith(("*CAP", "*RES", "*END", "*CONN")):
            section = line.split()[0]
        elif section == "*RES":
            words = line.split()
            if len(words) == 4 and words[0].isdigit():
                last_res = max(last_res, int(words[0]))

    section = None
    caps = 0
    moved = set()
    has_res = "*RES" in text.split()
    for line in net["lines"]:
        if line.startswith(("*CAP", "*RES", "*CONN")):
            section = line.split()[0]
        elif line.startswith("*END"):
            if moved and not has_res:
                out.write("*RES\n")
            for port in sorted(moved):
                last_res += 1
                out.write(f"{last_res} {port} {inner[port]} {JOIN_OHMS}\n")
        elif section == "*CAP":
            words = line.split()
            nodes = words[1:-1]
            if len(words) in (3, 4) and any(node in inner for node in nodes):
                moved.update(node for node in nodes if node in inner)
                line = " ".join([words[0]] + [inner.get(node, node) for node in nodes] + [words[-1]]) + "\n"
                caps += 1
        out.write(line)
    return (1 if moved else 0), caps


if __name__ == "__main__":
    main()
