#!/usr/bin/env python3

import argparse
import hashlib
import pathlib
import re
import sys


def section(text, name):
    """Lines under the '# NAME' heading of a make fragment, up to the next heading."""
    kept = []
    inside = found = False
    for line in text.splitlines():
        heading = re.fullmatch(r"#\s*([A-Z][A-Z ]+)\s*", line)
        if heading:
            inside = heading.group(1).strip() == name
            found = found or inside
            continue
        if inside:
            kept.append(line)
    if not found:
        raise SystemExit(f"stamp: no section '# {name}'")
    return "\n".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--after", action="append", default=[], help="stamp of the stage before")
    parser.add_argument("--var", action="append", default=[], help="NAME=VALUE setting")
    parser.add_argument("files", nargs="*", help="FILE or FILE#SECTION")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for item in args.after + args.files:
        path, _, name = item.partition("#")
        file = pathlib.Path(path)
        if not file.is_file():
            sys.exit(f"stamp: missing input {path}")
        text = file.read_bytes()
        if name:
            text = section(text.decode(), name).encode()
        digest.update(item.encode() + b"\0" + text + b"\0")
    for setting in args.var:
        digest.update(setting.encode() + b"\0")

    # The stamp is rewritten only on a new hash, so make, which compares dates,
    # reruns a stage when its inputs' content changed and not when they were touched.
    stamp = pathlib.Path(args.stamp)
    new = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == new:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(new)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
