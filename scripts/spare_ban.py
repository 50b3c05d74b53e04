#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_ban.py    Kit cells barred from a spare-cell synthesis
# ----------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import re
import sys

# The clock gate that the RTL instantiates, and the tie cells of constants
KEPT = ["ICGx1_ASAP7_75t_L",
        "TIELOx1_ASAP7_75t_L", "TIEHIx1_ASAP7_75t_L"]


def spare_masters(path):
    """Spare masters and their synthesis twins from the mix table."""
    names = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                raise ValueError(f"{path}: unreadable line: {line.strip()}")
            names.append(words[0])
            if words[1] != "-":
                names.append(words[1])
    return names


def kit_cells(lib_dir):
    cells = set()
    paths = glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_LVT_SS_*.lib*"))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+_ASAP7_75t_L)\"?\s*\)", handle.read(), re.M))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mix")
    parser.add_argument("lib_dir")
    args = parser.parse_args()

    try:
        allowed = set(spare_masters(args.mix)) | set(KEPT)
    except ValueError as error:
        print(f"spare_ban: {error}", file=sys.stderr)
        return 1
    cells = kit_cells(args.lib_dir)
    missing = sorted(name for name in allowed if name not in cells)
    if not cells or missing:
        print(f"spare_ban: not in the kit: {', '.join(missing) or 'no cell read'}", file=sys.stderr)
        return 1
    for name in sorted(cells - allowed):
        print(name)
    print(f"spare_ban: {len(cells - allowed)} of {len(cells)} LVT cells barred", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
