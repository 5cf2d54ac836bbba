#!/usr/bin/env python3
"""Print the RTL files of a module's hierarchy, package first, for synthesis.

Usage: rtl_files.py TOP [--stop MODULE ...] [--rtl DIR]

Each module lives in DIR/NAME.sv, so the hierarchy is followed by instance
statements whose module has a file. A module named by --stop is left out with
its hierarchy (a hardened block, whose Liberty view stands in for it). A
missing top is an error.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s*(?:#\s*\(.*?\))?\s*([A-Za-z_]\w*)\s*\(", re.MULTILINE | re.DOTALL)
PACKAGE = "mlg_pkg"


def children(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.DOTALL)
    return [match.group(1) for match in INSTANCE.finditer(text)]


def main():
    parser = argparse.ArgumentParser(description="RTL files of a hierarchy")
    parser.add_argument("top")
    parser.add_argument("--stop", nargs="*", default=[])
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()

    rtl = Path(args.rtl)
    if not (rtl / f"{args.top}.sv").is_file():
        sys.exit(f"rtl_files: no {rtl / args.top}.sv")

    order, pending = [], [args.top]
    while pending:
        name = pending.pop(0)
        if name in order or name in args.stop:
            continue
        order.append(name)
        for child in children(rtl / f"{name}.sv"):
            if child not in order and (rtl / f"{child}.sv").is_file():
                pending.append(child)

    files = [rtl / f"{PACKAGE}.sv"] + [rtl / f"{name}.sv" for name in order]
    print(" ".join(str(path.resolve()) for path in files))


if __name__ == "__main__":
    main()
