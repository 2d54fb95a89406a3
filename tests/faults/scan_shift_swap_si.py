#!/usr/bin/env python3
# deliberate test bug: swaps the scan-in connections of two neighbouring flops of one chain in a copy of a netlist, so scan_shift must fail
import argparse
import json
import re
import sys


def instance_span(text, name):
    """(start, end) of the statement that instantiates name, written plain or escaped."""
    pattern = re.compile(r"^\s*\S+\s+(?:" + re.escape("\\" + name) + r"\s|" + re.escape(name) + r"\s*\()", re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"scan_shift_swap_si: {len(found)} instances named {name}")
    start = found[0].start()
    return start, text.index(";", start) + 1


def main():
    parser = argparse.ArgumentParser(
        usage="tests/faults/scan_shift_swap_si.py --netlist IN.v --chains scan_chains.json --out OUT.v [--chain 0 --position 10]")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=10)
    args = parser.parse_args()

    with open(args.chains) as stream:
        cells = json.load(stream)["chains"][args.chain]["cells"]
    first, second = (name.replace("\\", "") for name in cells[args.position:args.position + 2])
    with open(args.netlist) as stream:
        text = stream.read()

    spans = sorted([instance_span(text, first), instance_span(text, second)])
    statements = [text[start:end] for start, end in spans]
    inputs = []
    for statement in statements:
        match = re.search(r"\.SI\(([^()]*)\)", statement)
        if not match:
            sys.exit("scan_shift_swap_si: a flop without an SI connection")
        inputs.append(match.group(1))
    swapped = [statement.replace(f".SI({old})", f".SI({new})")
               for statement, old, new in zip(statements, inputs, reversed(inputs))]

    (start1, end1), (start2, end2) = spans
    text = text[:start1] + swapped[0] + text[end1:start2] + swapped[1] + text[end2:]
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"scan_shift_swap_si: {first} and {second} of chain {args.chain} swap their scan inputs in {args.out}")


if __name__ == "__main__":
    main()
