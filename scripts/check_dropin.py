#!/usr/bin/env python3
# ======================================================================
# check_dropin.py    Floorplan of one build against another's
# ======================================================================
#
# A build that drops in for another must fit the same abstract: the same
# die, rows, pins in the same order and shapes, supply wiring (straps,
# via stacks and rails) and macros in the same places and orientations.
# Standard cells and signal wiring may differ, but no banned cell may be
# used.

import argparse
import sys

from check_eco import Layout, read_classes


def main():
    parser = argparse.ArgumentParser(description="floorplan of a build against another's")
    parser.add_argument("reference", help="DEF of the build that is replaced")
    parser.add_argument("layout", help="DEF of the build that drops in")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' classes")
    parser.add_argument("--banned", help="ban list, one cell a line, of which no instance may be left")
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
