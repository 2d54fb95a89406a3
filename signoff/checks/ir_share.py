#!/usr/bin/env python3
import argparse
import json
import math
import os
import sys
import tomllib

NAME = "ir_share"
TOTAL_PCT = 2.0


class CheckError(Exception):
    pass


def level_drop(path):
    """(level name, ir_drop_pct, its share from the level's locked limits) of one sign-off report."""
    if not os.path.isfile(path):
        raise CheckError(f"missing report {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except json.JSONDecodeError as error:
        raise CheckError(f"unreadable report {path}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict) or "name" not in report:
        raise CheckError(f"{path} has no name or figures")
    if report.get("early"):
        raise CheckError(f"{path} is from an early run, which measures no drop")
    name = report["name"]
    drop = report["figures"].get("ir_drop_pct")
    if not isinstance(drop, (int, float)) or isinstance(drop, bool) or not math.isfinite(drop):
        status = report.get("checks", {}).get("ir", {}).get("status", "not run")
        raise CheckError(f"{path} gives no ir_drop_pct (check ir: {status})")

    limits = f"signoff/{name}.limits.toml"
    if not os.path.isfile(limits):
        raise CheckError(f"missing {limits}, which states the share of {name}")
    with open(limits, "rb") as stream:
        share = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)):
        raise CheckError(f"{limits} states no ir_drop_pct")
    return name, float(drop), float(share)


def main():
    parser = argparse.ArgumentParser(
        description="Static IR drop of each level against its share, and of the levels together.",
        usage="signoff/checks/ir_share.py build/signoff/hqr_node/report.json build/signoff/hqr_top/report.json")
    parser.add_argument("reports", nargs="+", help="report.json of each level's sign-off run")
    args = parser.parse_args()

    levels = [level_drop(path) for path in args.reports]
    names = [name for name, _, _ in levels]
    if len(set(names)) != len(names):
        raise CheckError(f"a level is given twice: {', '.join(names)}")

    print(f"{'level':<12} {'drop_%':>8} {'share_%':>8}")
    failed = []
    for name, drop, share in levels:
        print(f"{name:<12} {drop:>8.3f} {share:>8.3f}")
        if drop > share:
            failed.append(f"{name} {drop:.3f}% over its {share:g}%")
    total = sum(drop for _, drop, _ in levels)
    print(f"{'sum':<12} {total:>8.3f} {TOTAL_PCT:>8.3f}")
    if total > TOTAL_PCT:
        failed.append(f"the levels together drop {total:.3f}%, over {TOTAL_PCT:g}%")
    if failed:
        print(f"{NAME}: {'; '.join(failed)}")
        print(f"{NAME} FAIL")
        return 1
    print(f"{NAME} PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"{NAME}: {error}")
        print(f"{NAME} FAIL")
        sys.exit(1)
