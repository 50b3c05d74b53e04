#!/usr/bin/env python3
# ======================================================================
# check_eco.py    ECO layout against its start database
# ======================================================================

import argparse
import re
import sys

CHANGE_LIMIT = 0.10


# ----------------------------------------------------------------------
# LEF classes
# ----------------------------------------------------------------------

def read_classes(lef_files):
    classes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "CLASS" and name and name not in classes:
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
    return classes


# ----------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.die = self.statement(text, "DIEAREA")
        self.rows = re.findall(r"^ROW .*?;", text, re.M)
        self.pins = self.section(text, "PINS")
        self.special = self.section(text, "SPECIALNETS")
        self.components = {}
        components = self.section(text, "COMPONENTS")
        if components is None or self.die is None or self.pins is None or self.special is None:
            sys.exit("check_eco: %s lacks DIEAREA, COMPONENTS, PINS or SPECIALNETS" % path)
        for record in components.split(";"):
            record = record.strip()
            if not record.startswith("-"):
                continue
            words = record.split()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
            if place is None:
                sys.exit("check_eco: %s: component %s is not placed" % (path, words[1]))
            self.components[words[1]] = (words[2], place.group(1),
                                         int(place.group(2)), int(place.group(3)), place.group(4))

    @staticmethod
    def statement(text, keyword):
        match = re.search(r"^%s\s+(.*?);" % keyword, text, re.M)
        return match.group(1).split() if match else None

    @staticmethod
    def section(text, keyword):
        match = re.search(r"^%s\s+\d+\s*;\s*\n(.*?)^END %s" % (keyword, keyword), text, re.M | re.S)
        return match.group(1) if match else None


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="ECO layout against its start")
    parser.add_argument("start", help="DEF of the start database")
    parser.add_argument("final", help="DEF of the ECO")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' classes")
    parser.add_argument("--banned", required=True, help="ban list, one cell a line")
    parser.add_argument("--changes", help="file that gets the change count")
    args = parser.parse_args()

    classes = read_classes(args.lef)
    with open(args.banned) as handle:
        banned = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    if not banned:
        sys.exit("check_eco: the ban list %s is empty" % args.banned)
    start = Layout(args.start)
    final = Layout(args.final)

    failures = []

    def check(ok, text):
        print("%-5s %s" % ("ok" if ok else "FAIL", text))
        if not ok:
            failures.append(text)

    def kind(master):
        cell_class = classes.get(master)
        if cell_class is None:
            sys.exit("check_eco: no LEF class for %s" % master)
        if cell_class.startswith("BLOCK"):
            return "macro"
        if cell_class in ("CORE SPACER", "CORE WELLTAP"):
            return cell_class.split()[1].lower()
        if cell_class.startswith("CORE"):
            return "cell"
        sys.exit("check_eco: %s has class %s" % (master, cell_class))

    # Outline, pins and supply wiring
    check(start.die == final.die, "die %s" % " ".join(final.die))
    check(start.rows == final.rows, "%d rows unchanged" % len(final.rows))
    check(start.pins == final.pins, "pins, their shapes, layers and order unchanged")
    check(start.special == final.special,
          "supply nets unchanged (M8 and M9 straps, via stacks and rails)")

    # Macros in place
    start_macros = {n: c for n, c in start.components.items() if kind(c[0]) == "macro"}
    final_macros = {n: c for n, c in final.components.items() if kind(c[0]) == "macro"}
    check(start_macros == final_macros and len(start_macros) > 0,
          "%d macros in place, %d in the ECO" % (len(start_macros), len(final_macros)))

    # Standard cells, each counted once
    counted = {"cell", "welltap"}
    before = {n: c for n, c in start.components.items() if kind(c[0]) in counted}
    after = {n: c for n, c in final.components.items() if kind(c[0]) in counted}
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = []
    moved = []
    for name in set(before) & set(after):
        if before[name][0] != after[name][0]:
            resized.append(name)
        elif before[name][1:] != after[name][1:]:
            moved.append(name)
    base = sum(1 for c in before.values() if kind(c[0]) == "cell")
    taps = sum(1 for c in before.values() if kind(c[0]) == "welltap")
    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = changed / base
    tap_changes = [n for n in added + removed + resized + moved
                   if kind((after.get(n) or before.get(n))[0]) == "welltap"]

    print("FIGURE start_std_cells %d" % base)
    print("FIGURE start_tap_cells %d" % taps)
    print("FIGURE cells_added %d" % len(added))
    print("FIGURE cells_removed %d" % len(removed))
    print("FIGURE cells_resized %d" % len(resized))
    print("FIGURE cells_moved %d" % len(moved))
    print("FIGURE cells_changed %d" % changed)
    print("FIGURE changed_pct %.2f" % (100 * share))
    check(not tap_changes, "%d tap cells changed" % len(tap_changes))
    check(share <= CHANGE_LIMIT,
          "%d of %d standard cells changed (%.2f%%), limit %.0f%%"
          % (changed, base, 100 * share, 100 * CHANGE_LIMIT))

    # No banned cell left
    banned_instances = sorted(n for n, c in final.components.items() if c[0] in banned)
    print("FIGURE banned_instances %d" % len(banned_instances))
    for name in banned_instances[:10]:
        print("      banned: %s %s" % (name, final.components[name][0]))
    check(not banned_instances, "%d instances of banned cells" % len(banned_instances))

    if args.changes:
        with open(args.changes, "w") as out:
            out.write("start_std_cells %d\ncells_added %d\ncells_removed %d\n"
                      "cells_resized %d\ncells_moved %d\ncells_changed %d\n"
                      "changed_pct %.2f\nbanned_instances %d\n"
                      % (base, len(added), len(removed), len(resized), len(moved),
                         changed, 100 * share, len(banned_instances)))

    if failures:
        print("check_eco: FAIL, %d failures" % len(failures))
        sys.exit(1)
    print("check_eco: PASS")


if __name__ == "__main__":
    main()
