#!/usr/bin/env python3
"""Compare each net's capacitance and resistance between two SPEF files.

Usage: rc_compare.py ESTIMATE.spef EXTRACTED.spef
The estimate is the flow's (estimate_parasitics -spef_file), the other the
sign-off extraction of the same netlist. Prints the ratios, extracted over
estimated, over all nets and by the estimate's net capacitance, and fails
when fewer than 1,000 nets are found in both.
"""
import statistics
import sys


def read(path):
    names, nets = {}, {}
    cap_scale, res_scale = 1.0, 1.0
    section, current = None, None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif line.startswith("*D_NET"):
                fields = line.split()
                current = names.get(fields[1], fields[1]).replace("\\", "")
                nets[current] = [float(fields[2]) * cap_scale, 0.0]
                section = None
            elif current and line.startswith("*RES"):
                section = "res"
            elif current and line.startswith(("*CAP", "*CONN")):
                section = None
            elif current and line.startswith("*END"):
                current, section = None, None
            elif current and section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"rc_compare: unparsed resistance line in {path}: {line.strip()}")
                nets[current][1] += float(fields[3]) * res_scale
    return nets


def summary(label, pairs):
    caps = [extracted[0] / estimate[0] for estimate, extracted in pairs if estimate[0] > 0]
    ress = [extracted[1] / estimate[1] for estimate, extracted in pairs if estimate[1] > 0]
    cap_sum = sum(extracted[0] for _, extracted in pairs) / max(sum(estimate[0] for estimate, _ in pairs), 1e-12)
    res_sum = sum(extracted[1] for _, extracted in pairs) / max(sum(estimate[1] for estimate, _ in pairs), 1e-12)
    print(f"{label:24s} {len(pairs):7d} nets  C: sum {cap_sum:5.3f} median {statistics.median(caps):5.3f}"
          f"  R: sum {res_sum:5.3f} median {statistics.median(ress) if ress else 0:5.3f}")


def main(estimate_path, extracted_path):
    estimate = read(estimate_path)
    extracted = read(extracted_path)
    common = [name for name in estimate if name in extracted]
    if len(common) < 1000:
        sys.exit(f"rc_compare: only {len(common)} nets in both files")
    pairs = [(estimate[name], extracted[name]) for name in common]
    summary("all nets", pairs)
    for low, high in ((0, 1), (1, 3), (3, 10), (10, 30), (30, 1e9)):
        band = [pair for pair in pairs if low <= pair[0][0] < high]
        if band:
            summary(f"estimate {low}-{high:g} fF", band)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
