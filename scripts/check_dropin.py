#!/usr/bin/env python3
# ======================================================================
# check_dropin.py    Floorplan of one build against another's
# ======================================================================
#
# A build that drops in for another must fit the same abstract: the same
# die, rows, pins in the same order and shapes, supply wiring (straps,
# via stacks and rails) and macros in the same places and orientations.
# Standard cells and signal wiring may differ, but no banned cell may be
# used. A build with a supply grid of its own (--own-grid) keeps the
# signal pins only, and its grid is judged by scripts/check_grid.py.

import argparse
import re
import sys

from check_eco import Layout, read_classes


def signal_pins(build):
    """PINS records in order, without those of supply nets."""
    records = re.split(r"\n(?=\s*- )", "\n" + build.pins)
    kept = []
    for record in records:
        if not record.strip():
            continue
        if not record.strip().startswith("- "):
            sys.exit("check_dropin: %s: unreadable PINS record %r" % (build.path, record[:60]))
        if re.search(r"\+\s+USE\s+(POWER|GROUND)\b", record):
            continue
        kept.append(record.strip())
    return kept


def main():
    parser = argparse.ArgumentParser(description="floorplan of a build against another's")
    parser.add_argument("reference", help="DEF of the build that is replaced")
    parser.add_argument("layout", help="DEF of the build that drops in")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' classes")
    parser.add_argument("--banned", help="ban list, one cell a line, of which no instance may be left")
    parser.add_argument("--own-grid", action="store_true",
                        help="compare signal pins only and leave the supply nets out")
    args = parser.parse_args()

    classes = read_classes(args.lef)
    reference = Layout(args.reference)
    layout = Layout(args.layout)
    failures = []

    def check(ok, text):
        print("%-5s %s" % ("ok" if ok else "FAIL", text))
        if not ok:
            failures.append(text)

    def macros(build):
        found = {}
        for name, component in build.components.items():
            cell_class = classes.get(component[0])
            if cell_class is None:
                sys.exit("check_dropin: no LEF class for %s" % component[0])
            if cell_class.startswith("BLOCK"):
                found[name] = component
        return found

    check(reference.die == layout.die, "die %s" % " ".join(layout.die))
    check(reference.rows == layout.rows and len(layout.rows) > 0,
          "%d rows as in the reference" % len(layout.rows))
    if args.own_grid:
        pins = [signal_pins(build) for build in (reference, layout)]
        check(pins[0] == pins[1] and len(pins[1]) > 0,
              "%d signal pins, their shapes, layers and order as in the reference" % len(pins[1]))
        print("      supply pins and nets not compared: the layout has a grid of its own")
    else:
        check(reference.pins == layout.pins, "pins, their shapes, layers and order as in the reference")
        check(reference.special == layout.special,
              "supply nets as in the reference (M8 and M9 straps, via stacks and rails)")
    before = macros(reference)
    after = macros(layout)
    check(before == after and len(before) > 0,
          "%d macros in the reference's places and orientations, %d in the layout"
          % (len(before), len(after)))

    if args.banned:
        with open(args.banned) as handle:
            banned = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
        if not banned:
            sys.exit("check_dropin: the ban list %s is empty" % args.banned)
        used = sorted(n for n, c in layout.components.items() if c[0] in banned)
        print("FIGURE banned_instances %d" % len(used))
        for name in used[:10]:
            print("      banned: %s %s" % (name, layout.components[name][0]))
        check(not used, "%d instances of banned cells" % len(used))

    if failures:
        print("check_dropin: FAIL, %d failures" % len(failures))
        sys.exit(1)
    print("check_dropin: PASS")


if __name__ == "__main__":
    main()
